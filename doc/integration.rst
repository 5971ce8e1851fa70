Integration notes
=================

Fescue-RDP is delivered as one hard macro, ``fescue_rdp``, for the southwest
corner of the SoC beside the RF front end and decimator. This note lists what
the chip needs to know to place it, connect it, clock it and time it.

The figures come from run rel15-14, ``make views`` and ``make signoff``
from a clean checkout: the flow of commit 0535311, the views and sign-off
of commit 20a071b, release 1.5, whose views stand at tag ``v1.5``
(``runs/release_1.5.rst``), except where a figure names another run. The
block is signed off: SIGNOFF PASS and every own check passing
(``README.rst``). The clock insertion and port timing tables are generated
from ``views/`` by ``doc/gen_integration_tables.py``.

Hand-off views
--------------

``make views`` builds them from the flow's ``final.odb`` and ``final.gds``
under ``$(FLOW_BUILD)/views`` (``build/flow/views`` by default);
``make views VIEWS_ONLY=1 FLOW_BUILD=DIR`` takes a database folder as it
stands, without the flow's stage rules. ``make views-check`` runs the own
check of the views and ``make views-commit`` copies the LEF and the Liberty
files to ``views/``, which sign-off's ``[[rebuilt]]`` compares with the built
ones.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - file in ``$(FLOW_BUILD)/views``
     - contents
   * - ``fescue_rdp.gds``
     - copy of the final, filled GDS
   * - ``fescue_rdp.lef``
     - abstract: outline, every pin with its layer and rectangle, antenna
       areas of the pins, VDD and VSS on the TopMetal1 straps, obstructions
       on Metal1 to Metal5 and TopMetal1 over the whole die less the pin
       shapes; TopMetal2 free. Also in ``views/``
   * - ``fescue_rdp_slow_1p08V_125C.lib``, ``..._typ_1p20V_25C.lib``,
       ``..._fast_1p32V_m40C.lib``
     - timing models, each from a session with that corner's libraries
       alone, on the views' parasitics; also in ``views/``
   * - ``fescue_rdp.v``, ``fescue_rdp_pg.v``
     - final netlist without and with supply pins
   * - ``fescue_rdp_slow_1p08V_125C.spef`` and the typ and fast ones
     - parasitics as sign-off extracts them: the platform's rules, with
       capacitance scaled by 1.12 at slow, 1.0 at typ, 0.88 at fast
   * - ``fescue_rdp_func.sdc``, ``fescue_rdp_shift.sdc``
     - the block's SDC of each mode
   * - ``fescue_rdp_interface.sdc``
     - port budgets and clocks the block was closed against, generated from
       the functional SDC, with the block's mean clock arrivals
   * - ``fescue_rdp_pins.txt``
     - every pin with edge, layer, position and rectangle, read from the
       database
   * - ``fescue_rdp_scan_chains.txt``
     - each chain's ports, length and clock

The Liberty arcs leave out the SDC's clock uncertainty and its 5% on-chip
variation derates: the chip applies its own to them. They were written from
the functional SDC without ``set_driving_cell`` and ``set_load``, which
``write_timing_model`` would count into every arc. The views check compares
them with STA on the routed database to under 1 ps (``runs/views.rst``).

Placement and orientation
-------------------------

* The outline is 2,237.28 x 1,500.66 um (3.357 mm2), fixed at RTL freeze
  (the specification's floorplan section); the LEF's SIZE equals the GDS top
  cell's box. Origin at the southwest corner, class BLOCK.
* The block is drawn for orientation R0 (N). Its west edge carries
  ``core_clk``, ``core_rst_n``, the sample port and the scan ports and is to
  face the decimator and the clock generator beside the RF front end. Its
  north edge carries ``ctrl_clk``, ``ctrl_rst_n``, the register port and the
  transmit index port, towards the control bus and the modem mapper. Its
  east edge carries the map stream, towards the detector. The south edge has
  no pins and can face the chip's corner.
* The eight SRAMs sit at the east end of the north and south edges
  (``doc/images/routed.png``); they have no pins of their own at the block's
  edge.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 12 14 62

   * - edge
     - layer
     - pitch
     - pins, position along the edge (um from its south or west end)
   * - west
     - Metal3
     - 1.68 um
     - 76 pins from 40.32 (``core_clk``) to 179.76: ``core_clk``,
       ``core_rst_n``, ``smp_*``, ``scan_en``, ``scan_mode``, ``scan_in``,
       ``scan_out``
   * - north
     - Metal2
     - 2.40 um
     - 128 pins from 40.32 (``ctrl_clk``) to 359.52: ``ctrl_clk``,
       ``ctrl_rst_n``, ``reg_*``, ``txp_*``
   * - east
     - Metal3
     - 1.68 um
     - 36 pins from 700.14 to 758.94: ``map_*``
   * - south
     - \-
     - \-
     - none

Each pin is a 1.0 x 0.2 um rectangle at the die's edge. The exact positions
are in ``fescue_rdp_pins.txt`` (read from the database, not from the flow's
``pin_order.cfg``). Every signal port but ``scan_mode`` drives one cell of
its own behind the pin: a buffer, or on 36 inputs a hold delay cell
(``sg13g2_dlygate4sd3_1``). ``scan_mode``, which the functional SDC holds
constant, reaches two ``sg13g2_nand2_2`` and two ``sg13g2_inv_2`` of the reset
bypass. The LEF gives each pin's antenna gate or diffusion area from those
cells, so the chip's antenna check sees the gates behind the edge.

Supplies and power grid
-----------------------

* ``VDD`` and ``VSS`` are the block's vertical TopMetal1 straps: 29 VDD and
  30 VSS straps, 2.2 um wide, alternating every 37.8 um (75.6 um between two
  of the same net) from x = 22.58 um to 2,217.18 um, each from y = 11.12 um to
  1,489.54 um. They are the LEF's supply pins.
* The chip joins them from its horizontal TopMetal2 grid with TopVia2 arrays
  where its stripes cross the straps. TopMetal2 is free over the whole
  block; the block's TopMetal1 straps are the only TopMetal1 shapes, and the
  LEF obstructs TopMetal1 between them.
* The static drop limit inside the block is 3% on each rail; the chip's own
  drop to the straps comes on top of it. Sign-off measured 0.10% on VDD and
  0.09% on VSS in release-1.5 (run rel15-14) with every strap as a source, so the block
  uses about a twenty-fifth of its share. With the chip's real feed
  points, only through the TopMetal2 crossings, the block's drop will be
  somewhat higher; that was not analysed here.
* Workload power 47.2 mW at the typical corner (sign-off's power check,
  release-1.5; 17.5 mW of it in the clock network by the check's own
  split). Of release-1.0's 46.8 mW, the clock buffers and clock gates
  took 17.2 mW, the registers 19.6 mW, the SRAMs 0.22 mW and leakage
  0.02 mW (summed by cell from the check's instance list); that split was
  not summed again since.

Clocks
------

.. include:: integration_tables.inc
   :end-before: .. port-timing

The core clock's mean register arrival, to which the port budgets count, from
the views of release-1.5 (``fescue_rdp_interface.sdc``): 1.845 ns at slow, 1.213 ns at typ and 0.854 ns at fast (``ctrl_clk``: 0.385, 0.252 and 0.179 ns).

The minimum includes the SRAM clock pins, which the tree clocks ahead of the
registers on purpose (specification, Memories). The own clock check gave
2.403 ns insertion and 0.586 ns skew at slow on release-1.5's database,
against the caps of 2.7 ns and 0.6 ns (release 1.4: 2.477 ns and 0.744 ns,
which missed the skew cap).

* ``core_clk``, 120 MHz (8.33 ns), from the clock generator beside the front
  end. The sample port has 40% of the period, 3.332 ns, counted from the
  block's mean register clock arrival: a sample may reach the ``smp_*`` pins
  up to 3.332 ns after the block's registers are clocked, and the block takes
  the other 60% (constraints, "sample port"; specification, Clocks). The
  chip's tree should therefore clock the decimator's launch flops at the
  block's mean register arrival, the chip's latency to the ``core_clk`` pin
  plus the mean arrival above at each corner; the
  decimator's clock-to-output, logic and wire to the pins must then fit in
  3.332 ns less the chip's uncertainty. Balancing the tree only to the
  ``core_clk`` pin clocks those flops about 1.8 ns early at slow: setup gains,
  but the hold arcs of the sample port (up to 1.103 ns at slow and
  0.551 ns at fast after the clock at the pin) must then be met by the
  decimator's own
  clock-to-output and wire. Give the chip's tree builder the Liberty's
  insertion for the block's clock pin, or balance the decimator's leaves by
  hand to the mean arrival.
* The sample port's setup needs the data at the pin 2.025 ns (slow)
  before the clock edge at the ``core_clk`` pin, before uncertainty and
  derates: from the mean arrival that leaves 8.33 - 2.025 - 1.827 =
  4.478 ns, against the 3.332 ns budget.
* ``ctrl_clk``, 50 MHz (20 ns), north edge, asynchronous to ``core_clk``;
  the register port's budgets are 45% of its period each way. Its tree is
  short (0.37 ns at slow).
* In shift both clocks run at 40 ns (25 MHz) (``fescue_rdp_shift.sdc``).
* The transmit and map streams have 50% of the core period each way, the
  scan ports 50% of their clock's period; ``fescue_rdp_interface.sdc`` states
  every budget, clock, uncertainty, drive (``sg13g2_buf_2``, clocks
  ``sg13g2_buf_8``) and load (20 fF) the block was closed with.

Port timing in the Liberty views
--------------------------------

.. include:: integration_tables.inc
   :start-after: .. port-timing

A negative hold means the data may change before the clock edge.

``scan_en`` and ``scan_mode`` are held by case analysis in the functional
SDC, so their arcs come from the same session with that case analysis taken
off (``flow/views_lib.py``): ``scan_en`` reaches every scan flop and clock
gate and needs 5.7 ns of setup at slow, which 25 MHz shift easily gives.

Resets
------

* ``core_rst_n`` and ``ctrl_rst_n`` are active low, asserted
  asynchronously and released through a two-stage synchronizer on their own
  clock; ``scan_mode`` bypasses the synchronizers. Each can be asserted alone
  at any time: ``core_rst_n`` returns every core register to reset and keeps
  ``txp_ready`` and ``map_tvalid`` low, ``ctrl_rst_n`` holds ``reg_ack`` low
  and ``reg_rdata`` at 0 while the core runs on. The interface note,
  "Reset of one domain", gives the outcome, accesses in flight included.
* The Liberty gives each reset a recovery (setup) arc against its own clock
  at the synchronizer; the SDC makes the hold side false, since the release
  is synchronized, so there is no removal arc. The chip should still release
  each reset cleanly with respect to its clock, or leave it to the
  synchronizer.

Port rules the block relies on
------------------------------

The interface note defines them; the chip must keep to them:

* ``smp_sof`` and ``smp_frame`` from the decimator, and ``txp_sof`` and
  ``txp_frame`` from the modem mapper, numbered from one frame counter of
  the SoC modulo 65,536 ("Samples", "Transmit points"). A counter that
  restarts on one side alone makes the block drop or mispair frames, and
  nothing in the block can tell. The streams may drift apart by up to
  32,767 frames (4.2 s).
* The sample port has no back-pressure; ``txp_valid`` / ``txp_ready`` is a
  valid/ready stream and the mapper should send at full rate while
  ``txp_ready`` is high.
* The map stream is AXI4-Stream, with ``map_tuser`` on word 0 and
  ``map_tlast`` on word 2,047 of each map ("Map output"); the detector should
  keep ``map_tready`` high.
* The register port is a four-phase handshake on ``ctrl_clk``; the request
  fields must be stable from ``reg_req`` rising until ``reg_ack`` rises
  ("Register port").
* ``scan_en`` and ``scan_mode`` must be low in functional operation.

Scan
----

Eleven chains, 9,061 flops, shifted with ``scan_en`` and ``scan_mode`` high
and both clocks at 40 ns (25 MHz), each on the rising edge of its clock
(``fescue_rdp_scan_chains.txt``, from the stitch stage of release-1.5):

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - chains
     - clock
     - ports
     - length
   * - 0 to 9
     - ``core_clk``
     - ``scan_in[k]`` to ``scan_out[k]``
     - 897 (chain 0) or 898 flops
   * - 10
     - ``ctrl_clk``
     - ``scan_in[10]`` to ``scan_out[10]``
     - 82 flops

Every chain shifted on the final netlist of release-1.5 (own scan shift
check).
The scan ports are on the west edge beside ``core_clk``.

Keep-outs and routing layers
----------------------------

* The block routes its signals on Metal2 to Metal5 and its supply straps on
  TopMetal1; Metal1 carries the cells' rails. The LEF obstructs Metal1 to
  Metal5 and TopMetal1 over the whole die, less the pin shapes. The chip may
  route over the block on TopMetal2 only, where its grid runs.
* The pins lie on the die's edge, so the chip reaches them from outside on
  their own layer; leave a routing channel along the west (76 pins, Metal3)
  and north edges (128 pins, Metal2) and the east pin group. No width for it
  was derived here.
* The block needs no placement halo of its own: the flow's halos around the
  SRAMs and the core margin of 10.08 um (x) and 11.34 um (y) lie inside the
  outline.

What was not checked at block level
-----------------------------------

* Flat timing with the chip: the block is timed by its Liberty views only,
  which have no on-chip variation or uncertainty in them and cover the
  block's ports, not paths inside it. Crosstalk from chip wires on TopMetal2
  over the block was not analysed.
* The chip's clock tree against the block's insertion, and the decimator's
  launch against the 40% budget: only the block's side is closed.
* Static drop with the chip's real feed points on TopMetal2 (sign-off fed
  every strap), dynamic drop, and electromigration at the straps' vias.
* Antennas on chip wires into the block's pins beyond the pins' gate areas
  in the LEF; DRC and LVS of the block inside the chip.
* ``views/`` holds the views of release 1.5: any later database needs
  ``make views``, ``make views-commit`` and the table generator again.
