Own checks on bad inputs
========================

Each of the project's own checks was run once on an input made to fail, to
show that it catches the fault and does not pass by default.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - check
     - bad input
     - result
   * - ``checks/xprop.sh``
     - the synthesized netlist of the first placement run with the reset pin
       of all 160 flops of ``rdp_map_stream`` tied high, so they start
       unknown
     - ``XPROP FAIL 447 unknown values after reset``, exit 1
   * - ``checks/regfile_distance.tcl``
     - ``checks/regfile_distance_bad.sh`` on the placed database of the
       new floorplan and on a compacted copy of it that passes: the first
       select cell behind storage flop ``g_entry[0].entry_q[0]`` moved
       800 um along x; a second storage flop's output cut from its net;
       ``DISTANCE_PATH_LIMIT=1000``; no database
     - ``DISTANCE FAIL 1063.6 um over 600 um`` (951.0 um on the copy), the
       moved cell on the worst path and its 4 paths the only storage paths
       over the limit; ``2047 storage flops reach an operand register, not
       2048``; ``enumeration stopped at its limit of 1000 paths``; ``no file
       at DISTANCE_ODB=...``; each exit 1 (2 from make)
   * - ``flow/check_floorplan.tcl``
     - the placed database with bank B5 mirrored (MX) in the north row
     - ``FAIL bank_rows`` and ``FAIL bank_halos``, exit 1. A missing database
       gives ``FAIL check could not run``
   * - ``model/test_rdp_model.py``
     - the model's rounding replaced by floor
     - the R1 cases, the tie cases and a halving tie fail
   * - ``tb/unit`` benches
     - a wrong expected ID value in ``rdp_csr_tb``
     - ``rdp_csr_tb: FAIL``, exit 2
   * - ``tb/fescue_rdp_tb.sv``
     - a port-only stub of ``fescue_rdp``, and one changed expected map word
     - every run ends in ``BENCH FAIL``, and ``single`` fails on exactly the
       changed word
   * - ``checks/clock_tree.tcl``
     - the routed database before the ECO round of eco-3
       (``build/flow_run3/route.odb``), which passes, with the capacitance of
       every clock net times 3 in its three corner SPEF files
     - ``CLOCK TREE FAIL slow_1p08V_125C insertion 3.286 ns over 2.7``, and
       skew 0.934 ns at slow and 0.625 ns at typical; exit 2 from make
   * - ``checks/clock_tree.tcl``
     - the same database and files with ``CLOCK_INSERTION_LIMIT=1.5`` on
       make's command line
     - ``insertion 2.117 ns over 1.5``, exit 2
   * - ``checks/clock_tree.tcl``
     - ``CLOCK_SKEW_LIMIT=0.7``, looser than the specification; no fast
       corner file; one capacitance of the typical file made unreadable;
       sign-off's SPEF of the final database read on the database before
       the round; no database; the ``core_clk`` port cut from its net
     - ``is not a limit above 0 and at most the specification's 0.6 ns``;
       ``fast_1p32V_m40C: no .../fast_1p32V_m40C.spef``; ``STA-1670 ...
       line 270295, syntax error``; ``2544 SPEF lines not read``; ``no
       database in CLOCK_ODB``; ``no core_clk register clock pins found``;
       each exit 1 or 2
   * - ``checks/cell_count.py``
     - the synthesized netlist of signoff-1 cut at 4 MB; the same with one
       line replaced by text that is not Verilog; with ``sg13g2_nand2_1``
       renamed to an unknown cell; a missing file
     - ``CELL COUNT FAIL ... module rdp_lane$fescue_rdp.g_lane[1].u_lane has
       no endmodule``, exit 1 (exit 2 from ``make cell-count``);
       ``statement not understood``; ``cells of no known family:
       sg13g2_nand2_9x``; ``no netlist at ...``

On the good inputs, ``xprop`` passed on the netlist of commit 42560c3 with
447 checks, and the distance script of that time, which measured between
the end registers only, gave 567.6 um on run place-int.

``checks/clock_tree_bad.sh ODB SPEF_DIR`` makes the clock check's bad inputs
from a database and its corner SPEF files and expects each run to fail with
its own message. It was run on ``build/flow_run3/route.odb`` with the SPEF
files that the check had written for it (7 of 7 caught, 4 min 55 s). The cell
count's bad inputs were made by hand with ``head -c`` and ``sed`` under
``build/checks/cell_count_bad``.

Register file distance over every path
--------------------------------------

The distance check used to take the Manhattan distance from the Q pins of
the storage flops to the D pins of the operand registers, and so missed the
select cells between them, which may lie outside the span of the two ends.
It now measures every timing path of the functional mode (the functional
SDC, ``scan_en`` and ``scan_mode`` held at 0) from any flop of the register
file to the D pin of an operand register, as the Manhattan extent of all
its pins: the start flop's clock and output pins, each input and output pin
of the cells between, and the D pin. OpenSTA enumerates the paths with the
slow corner's Liberty files, and the check counts each sequence of pins
once, since the enumeration repeats a sequence for its transitions. Scan
data and scan enable pins end no path in this mode.

The check fails whenever it cannot show that it saw every path: the
enumeration reaching its limit of 1,000,000 paths, an operand register whose
enumerated pin sequences differ in number from those that a count over the
timing graph finds (wire and combinational edges that the SDC's constants
leave on), other than 2048 storage flops or 128 operand registers taking
part, a connected cell without a Liberty model, an unplaced cell on a path,
a missing input file, or a command that fails. ``DISTANCE_PATH_LIMIT`` may
lower the limit for a trial. The register file and lane instances come from
the synthesized netlist beside the database (``DISTANCE_NETLIST`` names
another).

On the placed database of the new floorplan (``build/flow/place.odb``),
2048 storage flops, 64 ``read_select`` and 16 ``read_route`` flops reach
the operand registers, 132 paths into each; the 32 ``write_select`` and
class writer flops reach none. Worst extents in um, with 4 threads:

.. list-table::
   :header-rows: 1
   :widths: 34 16 10 12 10 18

   * - database
     - paths (enumerated)
     - storage
     - ``read_select``
     - ``read_route``
     - result, time
   * - placed database
     - 16,896 (78,930)
     - 540.7
     - 871.6
     - 350.5
     - FAIL, 26 s
   * - the same floorplan placed beside the flow by global and detailed
       placement alone, without buffering or timing
     - 16,896 (73,580)
     - 548.2
     - 890.5
     - 332.9
     - FAIL, 24 s
   * - the placed database compacted by
       ``checks/regfile_distance_compact.tcl``
     - 16,896 (78,930)
     - 404.5
     - 403.0
     - 399.2
     - PASS, 25 s

Every storage path of the placed database is within the limit, but 519
paths from 43 of the 64 ``read_select`` flops are not. The worst runs from
``read_select[42]`` at (1394, 645) through three buffers to the
inverter ``u_regfile/_5878_`` at (1724, 565), which synthesis shares
between select cells on both sides of the fence, back west through three
wire buffers to the select cell ``u_regfile/_6148_`` at (1084, 652), and on
to ``g_lane[0].u_lane/operand_b[5]``. The old check gave 564.4 um and a
pass on the same database. The release figures up to release-1.4 (577.6 um)
are of the old check.

``checks/regfile_distance_compact.tcl`` makes the good input: every cell
that is not fixed goes to a random point within 100 um of the core's
centre. ``checks/regfile_distance_bad.sh ODB NETLIST`` (``make
distance-bad``) makes the bad inputs of the first table and expects each to
fail with its own message. On the compacted copy and on the placed database
it caught 4 of 4, in 62 s and 59 s. The count over the timing graph was
seen to fail once by hand, on the compacted copy with a tree whose
functional SDC held a false path through the output of the select cell
that the script moves (``u_regfile/_7498_``): ``4 operand registers whose
enumerated paths differ from the timing graph's count``, exit 1. A false
path between these flops would fail the check in the same way.

The extent is that of the pins, not of the routed wires, whose trees may
reach past them. The completeness count reads the same timing graph as the
enumeration, so an arc that a Liberty cell lacks is missed by both. Paths
of the shift mode into scan data pins are not measured.

Commands:

.. code-block:: none

   make distance DISTANCE_ODB=build/flow/place.odb
   COMPACT_ODB=build/flow/place.odb COMPACT_OUT=build/checks/regfile_distance_good/compact.odb \
       openroad -no_init -no_splash -exit checks/regfile_distance_compact.tcl
   make distance DISTANCE_ODB=build/checks/regfile_distance_good/compact.odb \
       DISTANCE_NETLIST=build/flow/results/ihp-sg13g2/fescue_rdp/base/1_2_yosys.v
   make distance-bad DISTANCE_ODB=build/checks/regfile_distance_good/compact.odb \
       DISTANCE_NETLIST=build/flow/results/ihp-sg13g2/fescue_rdp/base/1_2_yosys.v
   checks/regfile_distance_bad.sh build/flow/place.odb \
       build/flow/results/ihp-sg13g2/fescue_rdp/base/1_2_yosys.v build/checks/regfile_distance_bad_place

Clock tree check on sign-off's parasitics
-----------------------------------------

The clock tree check used to extract with the platform's nominal rules, while
sign-off scales their capacitance by 1.12 at the slow corner and by 0.88 at
the fast one, so its 0.592 ns of skew at slow on the final database of eco-3
did not show that the 0.6 ns cap holds. The check now measures each corner on
the parasitics that sign-off uses. It extracts with
``$FLOW_HOME/platforms/ihp-sg13g2/rcx_patterns.rules`` (the same file as the
kit's ``IHP_rcx_patterns.rules`` that sign-off reads) and writes one SPEF
file a corner, with coupling and ground capacitance times 1.12, 1.0 and 0.88
(``adjust_rc``), or it reads sign-off's own files when ``CLOCK_SPEF_DIR``
names their folder. It checks that the capacitance of each corner's file
against the typical one's is its factor, within 0.1% over the first 200
nets, and times each corner in an openroad session of its own with only that
corner's Liberty loaded. It fails on a missing database or SPEF file, a
corner without a result, a session line it cannot parse, a SPEF line that
the reader rejects or that names something the database does not have, no
clock sinks, and a clock net (from the register clock pins up through the
buffers and clock gates to the port) that the SPEF leaves without parasitics
or with part of them. ``CLOCK_INSERTION_LIMIT`` and ``CLOCK_SKEW_LIMIT`` may
tighten the specification's limits for a trial, and a looser value is
refused. Besides insertion, skew over every register and SRAM clock pin and
the SRAM lead, it now also reports the skew over the registers alone, which
it does not judge.

``adjust_rc`` scales the extracted values, not those of its last call: a
second call with 0.88 / 1.12 gives 0.786 of nominal, not 0.88. The check
therefore gives each corner its own factor and compares the files it wrote.
``flow/extract.tcl`` makes the second call, so the fast SPEF of the ECO round
(``build/flow_run3/route.fast.spef``, ``final.fast.spef``) has 0.786 of the
nominal capacitance, 10.7% under sign-off's.

Commands, each on 4 threads or fewer:

.. code-block:: none

   make clock-tree CLOCK_ODB=build/flow_run3/final.odb CLOCK_WORK=build/checks/clock_tree_run3
   make clock-tree CLOCK_ODB=build/flow_run3/final.odb \
       CLOCK_WORK=build/checks/clock_tree_run3_signoff CLOCK_SPEF_DIR=build/signoff_eco3/parasitics
   make clock-tree CLOCK_ODB=build/flow_run2/final.odb CLOCK_WORK=build/checks/clock_tree_run2
   make clock-tree CLOCK_ODB=build/flow_run2/final.odb \
       CLOCK_WORK=build/checks/clock_tree_run2_signoff CLOCK_SPEF_DIR=build/signoff_full/parasitics
   make clock-tree CLOCK_ODB=build/flow_run3/route.odb CLOCK_WORK=build/checks/clock_tree_route

``build/flow_run3/final.odb`` is the final database of eco-3, checked by
signoff-2 (SPEF in ``build/signoff_eco3``), ``build/flow_run2/final.odb``
that of signoff-1 (SPEF in ``build/signoff_full``), and
``build/flow_run3/route.odb`` the routed database before the ECO round, the
same file as ``build/flow_run2/route.odb``. Insertion and skew in ns, late
arrivals with the SDC's derates:

.. list-table::
   :header-rows: 1
   :widths: 22 14 13 13 13 13 12

   * - database, parasitics
     - slow ins. / skew
     - typ ins. / skew
     - fast ins. / skew
     - register skew, slow
     - SRAM lead, slow
     - result
   * - eco-3 final, nominal (the old check)
     - 1.818 / 0.592
     - 1.230 / 0.441
     - 0.904 / 0.352
     - \-
     - 0.219 to 0.386
     - PASS
   * - eco-3 final, extracted and scaled
     - 1.870 / 0.623
     - 1.230 / 0.441
     - 0.877 / 0.333
     - 0.552
     - 0.219 to 0.399
     - FAIL
   * - eco-3 final, sign-off's SPEF
     - 1.870 / 0.623
     - 1.230 / 0.441
     - 0.877 / 0.333
     - 0.552
     - 0.219 to 0.399
     - FAIL
   * - signoff-1 final, extracted and scaled
     - 1.871 / 0.627
     - 1.231 / 0.443
     - 0.877 / 0.334
     - 0.556
     - 0.220 to 0.402
     - FAIL
   * - signoff-1 final, sign-off's SPEF
     - 1.871 / 0.627
     - 1.231 / 0.443
     - 0.877 / 0.334
     - 0.556
     - 0.220 to 0.402
     - FAIL
   * - before the ECO round, extracted and scaled
     - 2.117 / 0.493
     - 1.389 / 0.336
     - 0.983 / 0.251
     - 0.423
     - 0.238 to 0.334
     - PASS

The check's own extraction and sign-off's files give the same figures to the
picosecond on both final databases, and the typical corner equals the old
nominal one. Sign-off's own clock arrivals agree too: the latest ``core_clk``
register latency in its ``timing/func/*/sta.tsv`` of signoff-2 is 1.781,
1.172 and 0.835 ns, which with the SDC's late derate of 1.05 is the
insertion above, and its register window of 0.526 ns at slow is the
0.552 ns above without the derate.

Both final databases fail. At slow their skew is 0.623 and 0.627 ns, over
the 0.6 ns cap, and the early end of that window is an SRAM clock pin, which
leads the register mean by up to 0.40 ns; the registers alone span 0.55 ns.
Both also fail at every corner on the seven clock trunk nets that the ECO
round leaves open (``core_clk``, ``clknet_0_core_clk``,
``clknet_0_core_clk_regs``, ``clknet_1_0_0_core_clk_regs``,
``clknet_2_1_0_core_clk``, ``clknet_2_3_0_core_clk`` and ``net27356``),
which have only part of their parasitics, in the check's extraction as in
sign-off's. Their figures are therefore not those of the tree. The routed
database before the round, whose clock nets are whole and whose tree the
round holds, passes at every corner with 0.58 ns of insertion and 0.11 ns of
skew to spare at slow. Its insertion is 0.25 ns later than that of the final
databases, most likely because part of the open trunk's wire is missing from
their parasitics. The check on the final database decides once the trunk
nets are closed.

On ``build/flow_run3/final.odb`` a run took 1 min 17 s with sign-off's files
and 1 min 41 s with the extraction, on one thread.

