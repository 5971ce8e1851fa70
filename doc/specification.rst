Fescue-RDP specification
========================

Fescue-RDP is the range-Doppler processor of an OFDM joint radar and
communication receiver. It takes the decimated receive samples of a frame of
32 OFDM symbols, divides out the transmitted 16-QAM points and produces a
range-Doppler map of 64 range bins by 32 Doppler bins, which a detector turns
into a periodogram. The method is the periodogram estimate of *Ellora:
Exploring Low-Power OFDM-based Radar Processors using Approximate Computing*,
section Methodology, in the exact fixed-point arithmetic given below.

The block is one flat hard macro, ``fescue_rdp``, on IHP SG13G2 at 120 MHz. It
holds about 49,000 standard cells as the flow maps them (section Size) and
eight single-port 512x32 SRAMs
(``RM_IHPSG13_1P_512x32_c2_bm_bist``) and sits in the southwest corner of the
SoC beside the RF front end and decimator. What is seen at its ports and
registers is defined in the Fescue-RDP interface note.

Data flow
---------

For each symbol of 80 samples, the cyclic-prefix strip drops the first 16 and
writes the other 64 into the input FIFO. The engine then runs one range job
per symbol:

#. load the 64 samples into the register file, four words a cycle,
#. 64-point FFT in six radix-2 stages,
#. reciprocal pass, which multiplies subcarrier ``k`` by the reciprocal of its
   transmitted 16-QAM point,
#. 64-point IFFT in six stages, whose last stage writes the range row to the
   corner-turn banks.

When all 32 rows of a frame are in the banks, 32 Doppler jobs become due on
them. Each takes two adjacent range bins, reads their 32 symbols from the
banks in transposed order, runs a 32-point FFT on each and writes the result
back in place. The map stream reads the finished cells from the banks and
sends them to the detector, range bin by range bin.

Every transform is radix-2 decimation in time, in place in the register file.
Every register file port reaches every entry, so the bit-reversed order costs
nothing. It is applied by the address generators and data is never moved for
it.

Register file
-------------

The 64 entries are split into four classes by two parities of the address,
``class = {^a[4:0], a[5] ^ (^a[4:1])}``, and each class has one storage read
port and one storage write port. Every lane port reaches every class through
a 4:1 select, so every port still reaches every entry, but the four reads and
the four writes of one cycle must each fall in four different classes.

The class is linear in the address bits. Flipping bit 0 moves the class by
``10``, any of bits 4:1 by ``11`` and bit 5 by ``01``. The two words of a
butterfly differ in the stage bit ``x``, and the second lane's butterfly
differs from the first lane's in a bit ``y``, so a cycle touches ``T``,
``T^x``, ``T^y`` and ``T^x^y``. These lie in four classes exactly when ``x``
and ``y`` are not both among bits 4:1. The engine keeps to that with this
pairing and layout:

* In a range stage, lane 0 takes butterfly ``2n`` and lane 1 butterfly
  ``2n+1``, so ``y`` is bit 0, or bit 1 in stage 1 where ``x`` is bit 0.
* The forward FFT works on bit-reversed entries, so ``x`` and ``y`` are
  reversed too and the rule still holds. The reciprocal pass takes
  subcarriers ``2n`` and ``2n+1`` together.
* A Doppler job keeps bin ``2p + l`` in entries ``32l`` to ``32l + 31`` and
  gives it to lane ``l``, so ``y`` is bit 5.
* In the last IFFT stage lane 0 takes the even bin, which puts the four bank
  writes in four banks as well as the four reads in four classes.
* The load writes samples ``4m`` to ``4m+3`` of the symbol in cycle ``m``,
  into entries that differ in bits 1:0. Symbols start at FIFO words that are
  multiples of 16, because a dropped partial symbol rewinds the write
  pointer, so each group of four is aligned.

The register file asserts the rule in every simulation cycle, and the bank
crossbar asserts that no two lane accesses meet in one bank. The classes cut
the read selects to about 29% and the write selects to about 6% of those of a
fully ported file. Because each class has one read and one write port, the
register file serves exactly two lanes.

The sequencer gives the register file its read and write addresses one cycle
ahead of the access. The register file decodes them into registered selects:

* one read select per entry, one-hot within each class,
* the entry index of each class's write, four bits,
* a read and a write select per port and class, which route each port to its
  class.

A read is then a 16:1 AND-OR within the class, and the port's 4:1 class
select sits in the lane, where it forms one AND-OR with the bank return in
front of the operand register. A write is a 4:1 select of the class write
data. Each entry's clock gate is enabled from its class's write index and
write selects, which have the whole cycle to settle. The write index is kept
in binary to save 48 scan flops against the 900-flop chain limit.

Arithmetic
----------

Samples, register file words, bank words and map words carry 16-bit I in bits
15:0 and 16-bit Q in bits 31:16, in two's complement. ``rne(x / 2^n)`` rounds
an exact integer quotient half to even, and ``sat16`` clamps to -32768 and
32767. Every output is rounded exactly once:

.. code-block:: none

   butterfly product   tr = sat16(rne((Br*Wr - Bi*Wi) / 2^15))
                       ti = sat16(rne((Br*Wi + Bi*Wr) / 2^15))
   butterfly outputs   Ya = sat16(rne((A + t) / 2))
                       Yb = sat16(rne((A - t) / 2))     A + t and A - t exact
   reciprocal pass     Yr = sat16(rne((Xr*Rr - Xi*Ri) / 2^12))
                       Yi = sat16(rne((Xr*Ri + Xi*Rr) / 2^12))

The IFFT uses the conjugate twiddle in the same formula, so ``tr`` becomes
``Br*Wr + Bi*Wi`` and ``ti`` becomes ``Bi*Wr - Br*Wi``, with no separate
rounding of the conjugate. The twiddle table holds the 32 values
``W[m] = exp(-2 pi j m / 64)`` in Q1.15:

.. code-block:: none

   Wr[m] = min(32767, rne(32768 cos(2 pi m / 64)))
   Wi[m] = rne(-32768 sin(2 pi m / 64))

so ``W[0]`` is stored as 0x7FFF and the first stage does not pass its data
through unchanged. The 32-point Doppler FFT uses ``W[2m]``. Reciprocals are
Q4.12, and their reset values are listed in the interface note.

Each stage scales by one half, so the forward FFT gives ``X/64``, the IFFT
carries its own ``1/64`` and the Doppler FFT gives ``X/32``.

Transform order
---------------

An ``N``-point transform (``N`` = 64 or 32) reads its input in bit-reversed
order and runs ``log2 N`` stages. In stage ``s`` (1 to ``log2 N``) with
``h = 2^(s-1)``, each group start ``g`` (a multiple of ``2h``) and each
``j < h`` form one butterfly. Its inputs are ``A = x[g+j]`` and
``B = x[g+j+h]``, its twiddle is ``W[j * 64 / (2h)]``, and it writes
``Ya`` to ``g+j`` and ``Yb`` to ``g+j+h``. The output is in natural order.
The butterflies of a stage may run in any order, and the result is the same
bit for bit.

The reference model in ``model/`` defines every operation bit for bit, and
the RTL must match it exactly.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - unit
     - module
     - contents
   * - cyclic-prefix strip
     - ``rdp_cp_strip``
     - sample, symbol and frame counters, frame start and drop
   * - input FIFO
     - ``rdp_input_fifo``
     - 80 words of 32 bits in flops, four interleaved banks, four words a
       cycle to the load, symbol tags
   * - butterfly lanes
     - ``rdp_lane`` (x ``LANES``)
     - class selects and operand registers, complex multiplier, rounding and
       saturation, add and subtract with halving
   * - prefix adders
     - ``rdp_prefix_adder``, ``rdp_prefix_increment``
     - Kogge-Stone adder and Sklansky incrementer for the lane's
       carry-propagate adds
   * - register file
     - ``rdp_regfile``
     - 64 x 32 bits in flops in four address classes, two read and two write
       ports per lane, registered selects, one clock gate per entry
   * - twiddle table
     - ``rdp_twiddle_rom``
     - 32 Q1.15 cosine and sine pairs, one read port per lane
   * - reciprocal table
     - ``rdp_recip_table``
     - 16 staging and 16 active Q4.12 entries, commit, one read port per lane
   * - transmit index buffer
     - ``rdp_txp_buffer``
     - two tagged index sets of 64 four-bit indices, tag compare and discard
   * - bank skew and crossbar
     - ``rdp_bank_xbar``
     - address skew, registered crossbar between lanes and banks, bank
       arbitration
   * - SRAM bank
     - ``rdp_sram_bank`` (x 8)
     - SRAM wrapper with registers at its pins
   * - sequencer
     - ``rdp_sequencer``
     - job schedule, due Doppler count, region state, stage barriers, address
       generation
   * - map stream
     - ``rdp_map_stream``
     - bank reads in map order, skid buffer, AXI4-Stream
   * - register port
     - ``rdp_reg_port``
     - four-phase handshake and crossing
   * - control registers
     - ``rdp_csr``
     - control, status, counters, table access
   * - wrappers
     - ``rdp_clock_gate``, ``rdp_sync``, ``rdp_reset_sync``
     - ``sg13g2_slgcp_1``, two-flop synchronizer, reset synchronizer with scan
       bypass

The top is ``fescue_rdp`` in ``rtl/fescue_rdp.sv``. ``LANES`` is 2.

Lane pipeline
-------------

A lane does one butterfly or one reciprocal product a cycle. From register
file read to write-back it takes at most 7 cycles, because each stage of a
transform waits for the results of the previous one. It takes six:

#. register file read through the read selects into the operand registers,
   twiddle lookup and Booth recoding of the coefficient
#. partial products and the carry-save tree
#. carry-propagate adds of the complex product
#. rounding and saturation of the product, add and subtract
#. halving, rounding and saturation
#. write-back through the write ports, or the crossbar towards the banks

The reciprocal pass takes the Q4.12 product with its own shift and skips the
add and subtract.

In stage 4 the sums with the rounded product and with both saturated values
are formed side by side, and the saturation flags only select among them.
Every carry-propagate add of stages 3 to 5 is a ``rdp_prefix_adder`` or, for
an increment, a ``rdp_prefix_increment``. The output of each prefix cell
is kept as a net through synthesis, because technology mapping sees no wire
delay and would otherwise fold the tree into a ripple chain.

Schedule and throughput
-----------------------

Samples arrive at one per six cycles at most, so a symbol takes 480 cycles. A
range job is ready when its symbol is complete in the FIFO, its index set is
in the buffer and, for symbol 0, the region to fill is free. The sequencer
keeps a count of due Doppler jobs and runs one whenever the lanes are idle and
no range job is ready. Range jobs go first but never preempt, so a range job
waits for at most one Doppler job. A range job whose symbol completes within
one cycle of the lanes going idle may run before or after one Doppler job. In steady state one symbol period carries
one range job and one Doppler job. The plan allowed the lane 7 cycles and the
built lane takes 6, so a stage ends 5 cycles after its last issue:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - step
     - planned cycles
     - built cycles
   * - load 64 words from the FIFO, four a cycle
     - 17
     - 16
   * - FFT, 6 stages of 16 issues
     - 6 x (16 + 7) = 138
     - 6 x (16 + 5) = 126
   * - reciprocal pass
     - 32 + 7 = 39
     - 32 + 5 = 37
   * - IFFT, the last stage draining to the banks
     - 5 x (16 + 7) + 16 = 131
     - 6 x (16 + 5) = 126
   * - Doppler job, first stage from the banks (3 cycles more), last stage
       to them
     - 26 + 3 x 23 + 16 = 111
     - 24 + 3 x 21 + 21 = 108
   * - total for one symbol period, with job starts
     - 436 of 480
     - 413 of 480, from ``BUSY_CYCLES`` in the workload run

The plan counted a stage as 16 + 7 for a lane of 7 cycles, and let the last
stage of a job drain under the next job. The built engine waits for every
stage to drain, the last one too, so a Doppler job never reads a region while
the previous range job still writes to it. The cycles left cover control and
the map stream's bank accesses. A frame takes
32 x 480 = 15,360 cycles, which is 20 MS/s at 120 MHz. At that rate the
FIFO's 16 spare words and the 96 cycles of the next cyclic prefix absorb 192
cycles of delay before it overflows, more than the 109 + 17 cycles that a
range job can wait. A burst faster than one sample per six cycles shortens
that margin. The Doppler jobs need no following frame, so those of the last
frame before the input stops end within 32 x 109 = 3,488 cycles after its last
range job. The map stream then reads the remaining words four in every five
cycles, so with ``map_tready`` high the last word leaves at most
2,048 x 5 / 4 + 5 = 2,565 cycles after the last Doppler job ends. In the
workload run it left 163 cycles after.

With three lanes, six accesses a cycle would meet four banks per region, so
the throughput becomes bank-limited, and the register file's classes serve
exactly two lanes. ``LANES`` is therefore 2.

Frames, regions and tables
--------------------------

Frames alternate between two regions of the banks, B0 to B3 (south row) and
B4 to B7 (north row). A region is free once its previous frame's Doppler jobs
are done and its map has been sent. Regions alternate only on complete
frames, so a dropped or abandoned frame's region is filled by the next frame.
Region 0 is filled first after reset.

The active reciprocal table is loaded from the staging copy when the range job
of a frame's symbol 0 starts, if software has committed a new table. All
range jobs of the previous frame have finished their reciprocal pass by then,
because range jobs run in order, so every frame uses one complete table.

Transmit index sets are paired with symbols by a 16-bit frame number and the
symbol, as the interface note states. This holds the pairing through resets,
overflows, abandoned frames and late sets, which a count alone cannot do. The
set of a range job stays wanted from the start of its load until its
reciprocal pass ends, about 190 cycles later.

Memories
--------

Within a region, symbol ``s`` and range bin ``k`` are stored in

.. code-block:: none

   bank    = (k + s + 2*floor(k/32) + 2*floor(s/16)) mod 4
   address = 16*s + floor(k/4)

Every cell gets its own bank and address, and the four accesses that two
lanes make in a cycle fall in four different banks for the last IFFT stage
(bins ``k`` and ``k+32``, lane 1 one bin after lane 0), the first Doppler
stage (symbols ``s`` and ``s+16`` of bins ``k`` and ``k+1``) and the last
Doppler stage (Doppler bins ``d`` and ``d+16``, stored at symbol positions).
The map stream has the lowest priority and takes bank cycles that the lanes
leave free.

The SRAM's clock-to-output is about 6.4 ns at the slow corner against an
8.33 ns period. Each bank's read data is therefore captured by a register row
at the macro's pin edge, and its address, data and enables are driven from
registers there too. The SRAM inputs need about 0.9 ns of hold at the slow
corner and 0.4 ns at the fast one, more than a register's clock-to-output.
Each SRAM clock pin is therefore placed at the early end of the skew window,
and the rest is repaired with delay cells, of which we budget about 350. The
wrapper ties ``A_BIST_EN`` low and ``A_DLY`` high, and holds ``A_MEN`` low
while ``scan_en`` is high.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 15 35 15 35

   * - clock
     - port
     - period
     - domain
   * - ``core_clk``
     - ``core_clk``, west edge at the southwest corner
     - 8.33 ns
     - everything but the register port's control side
   * - ``ctrl_clk``
     - ``ctrl_clk``, north edge
     - 20 ns
     - register port handshake and its port registers

Each domain has its own reset, ``core_rst_n`` and ``ctrl_rst_n``, asserted
asynchronously and released through a two-stage reset synchronizer. The modes
are ``func`` and ``shift``. In ``shift`` both clocks run at 40 ns. The design
is fully scanned with ten chains on ``core_clk`` and one on ``ctrl_clk``, none
longer than 900 flops, and no chain ends on a synchronizer's first stage. In
test, ``scan_mode`` bypasses the reset synchronizers and ``scan_en`` opens
every clock gate. Clock gates are instantiated through ``rdp_clock_gate`` on
register file entries, FIFO entries, table entries and idle lane stages.

The register port crosses by its own protocol. The control side registers
the request fields, holds a request level across a two-flop synchronizer into
the core domain and waits for the core's acknowledge through a second
synchronizer. The core performs an access each time it sees the request high
with its acknowledge low. Once the control side sees the acknowledge, it
drops the request and holds ``reg_ack`` until ``reg_req`` falls. The
acknowledge is carried by two synchronizers. The one that completes an access
is cleared by the core reset, so a core reset removes an acknowledge in flight
at once. The one that allows a new access to start resets to 1 with the
control reset, so after its own reset the control side waits until it has
seen the core's real acknowledge low, which happens once the core sees the
request low. The request fields and the core's read data
register have no reset and load only when an access starts. The outcome of a
reset of either domain in mid-access is given in the interface note.

Size
----

We planned the block at about 32,000 standard cells. We count the flow's
synthesized netlist of the frozen RTL (run signoff-1) with ``make
cell-count`` (``checks/cell_count.py``) as that estimate counts: standard
cells without the buffers that synthesis adds. Every ``sg13g2_buf_*`` in the
netlist is a synthesis buffer, since the RTL instantiates no buffer, and the
floorplan stage removes all 3,921 of them.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - cells
     - synthesized
     - after the floorplan stage
   * - logic gates and inverters
     - 40,168
     - 40,168
   * - flops
     - 9,060
     - 9,060
   * - clock gates
     - 186
     - 186
   * - tie cells
     - 32
     - 8,200
   * - standard cells without buffers
     - 49,446
     - 57,614
   * - buffers
     - 3,921
     - 0
   * - SRAMs
     - 8
     - 8

At two lanes the block has 49,446 standard cells, 55% over the estimate. The
design is neither padded nor cut, because the difference lies in the
mapping. The estimate was met by plain Yosys with its default ABC script
(31,933 cells in run synth-1, before the timing changes of commit 42560c3). A
script of that kind (``synth -flatten``, ``dfflibmap`` and ``abc -D 8330``
against the slow Liberty) maps the frozen RTL to 35,909 cells without buffers:
26,755 logic cells, 8,968 flops and the 186 clock gates. The flow's synthesis
keeps the hierarchy and maps with the ORFS area script (``ABC_AREA = 1``),
which gives 1.5 times the logic cells for the same logic, mostly two-input
NAND gates and inverters where the plain mapping uses AND-OR-invert cells and
muxes. The floorplan stage then gives every tied pin a tie cell of its own,
7,237 on the reset pins of flops without a reset and 888 on SRAM inputs, most
of them the unused BIST port, which brings the block to 57,614 standard cells
before placement. Scan replacement changes no count.

We therefore plan the block at about 49,000 standard cells as the flow maps
it, and about 57,600 with the floorplan stage's tie cells. The outline does
not change, because it was set at the RTL freeze from the cell area of the
scanned netlist (1.00 mm2, against the estimate's 0.95 mm2).

Floorplan
---------

The areas that set the outline are:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - item
     - area
   * - eight SRAMs, 416.64 x 191.34 um each
     - 0.638 mm2
   * - standard cells with scan, estimate before synthesis
     - 0.95 mm2
   * - core at 50% starting utilization
     - 3.18 mm2
   * - core at 1.5:1, wide east-west
     - 2,190 x 1,460 um

The outline is recomputed from the first synthesis and fixed at RTL freeze.

RTL freeze
----------

The RTL is frozen at commit 3ed4e51. Later changes to ``rtl/`` are made as
ECOs on the frozen database. At the freeze the outline is set by 50% starting
utilization:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - item
     - value
   * - standard cells with scan (57,614 cells after scan replacement)
     - 1,000,814 um2
   * - eight SRAMs
     - 637,759 um2
   * - core area at 50%
     - 3,277,146 um2
   * - core at 1.5:1 on the site grid (4,619 sites of 0.48 um, 391 rows of
       3.78 um)
     - 2,217.12 x 1,477.98 um, 3,276,859 um2
   * - die, with 10.08 um and 11.34 um from core to die edge
     - 2,237.28 x 1,500.66 um, 3,357,397 um2

The cell area is that of the netlist after scan replacement and before
placement repair, from run flow-freeze. This outline stays fixed from now on.
The trial placement runs before the freeze used a core of 2,189.76 x
1,459.08 um.

* Four banks stand in a row along the north edge (R0, pins facing south) and
  four along the south edge (MX, pins facing north), both at the east end.
  The rows are 4 x 416.64 = 1,667 um long, which leaves a column about
  510 um wide at the west edge after the macro halos.
* The west column holds the cyclic-prefix strip and the input FIFO in its
  south part, next to the sample pins and the clock entry. Its north part
  holds the register port, the control registers and the transmit index
  buffer under the ``reg_`` and ``txp_`` pins. The north edge has room for
  pins only above this column, because the banks block Metal1 to Metal4
  elsewhere.
* The band between the bank rows is 1,477.98 - 2 x 191.34 = 1,095.3 um
  high, or 1,009.26 um between the bank register rows. Its centre holds the register file,
  with lane 0 to its west and lane 1 to its east.
* The 128 operand registers of both lanes are scan flops of 63.5 um2, 8,128
  um2 in all. They sit alone in one rectangle of 111.36 x 98.28 um
  (10,944 um2) at the centre of the band, whose corners lie 104.8 um from the
  centre.
* The selects in front of them, each lane's class select and bank OR and the
  crossbar's choice of the returning bank (1,620 cells, 14,813 um2 in both boxes), sit in a
  box of 110.4 x 128.52 um on each side of the operand registers, bits 0 to
  15 of both lanes to the west and bits 16 to 31 to the east. Each class word
  and each bank's read data bit then reaches one box, and only the select
  lines of the read routes and of the crossbar reach both.
* The register file holds, in each quadrant about the centre, the bits of
  that side's select box for the two classes of that half: classes 0 and 1
  to the north and 2 and 3 to the south, bits 0 to 15 to the west and 16 to
  31 to the east. No class word therefore crosses the centre. Each bit of a
  class's 16 entries sits in one rectangle with its 16:1 read select and its
  write data select, and the bits go to the rectangles in proportion to
  their area. The read selects and routes of a half sit in a box of
  111.36 x 75.6 um on the centre line, between the operand registers and the
  fence, with the inverters that synthesis puts behind them and shares
  between both sides. Their address decode sits in a box of 111.36 x
  60.48 um beyond them on the centre line, so its outputs run straight in.
  The write selects and routes and the entries' clock gates of classes 0
  and 2 sit in the second rectangle of the west quadrant of their half, and
  those of classes 1 and 3 in that of the east quadrant. That rectangle
  takes its share of bits for its area less 3,000 um2.
* The register file distance is the Manhattan extent of the pins of a timing
  path in mode ``func`` from a register file flop to an operand register,
  from the launching flop's clock pin to the operand register's data input,
  every cell on the path included: the larger x less the smaller x, plus the
  larger y less the smaller y. A read path runs through the 16:1 select, a
  lane select and the operand register. For a quadrant's rectangle with its
  far corner at (x, y) from the centre, such a path spans at most
  max(x, 166.08) + max(y, 124.74) + 55.68 + 64.26 um. The terms are the
  select box's far edge, the select register box's top, the operand
  registers' half width and the select box's half height. Each quadrant is
  cut into a box beside the select box, 64.26 um high, and bands of 16 rows
  above it. Each ends where that sum reaches 594 um, with x rounded down to
  the site grid, which leaves 6 um of the 600 um limit for cells that the
  flow adds on these paths. The bands stop where the select box's term
  alone leaves no room. Rectangle 2 starts beside the decode box. The
  centre lies at (1,393.92, 752.22) um in die coordinates, on the row and
  site grid, and every edge is a whole number of rows from it. The placer keeps a region's cells only within its bounding
  box, which is why the fence is made of rectangles.

  .. list-table:: Rectangles of one quadrant, offsets from the centre
     :header-rows: 1
     :widths: 16 24 24 18 18

     * - rectangle
       - x (um)
       - y (um)
       - area (um2)
       - class bits
     * - 0, beside the select box
       - 166.08 to 348.96
       - 0 to 64.26
       - 11,752
       - 6
     * - 1
       - 55.68 to 348.96
       - 64.26 to 124.74
       - 17,738
       - 7
     * - 2
       - 55.68 to 288.48
       - 124.74 to 185.22
       - 14,080
       - 7
     * - 3
       - 0 to 228.00
       - 185.22 to 245.70
       - 13,789
       - 7
     * - 4
       - 0 to 167.52
       - 245.70 to 306.18
       - 10,132
       - 5

  A class bit is one bit of one class's 16 entries, and a quadrant holds 32
  of them, taken in order of bit and then class, 67,490 um2 in all.
  Rectangle 1 counts its area less 3,000 um2 when the bits are shared out. The fence's regions are
  inclusive and the operand registers' region is exclusive.
* Each net that carries a read select line to its 16:1 selects, from the
  register or from an inverter beside it, is buffered once for each
  rectangle that it reaches (122 nets, so a line with an inverted copy has
  two). In the select register box the net gets a buffer for each side
  that holds its loads and each group of up to three of that side's
  rectangles with loads (389 buffers), and that buffer drives one buffer in
  each rectangle of its group, which drives the loads there. The net
  between the two is held from repair, which cannot buffer it, so its
  fanout of at most three rectangle buffers and a diode at each stays
  within the Liberty limit of 8. A read select path has no cell
  outside the select register box and the load's rectangle until its class
  word, and each tree that repair builds later serves one rectangle. Left to
  repair, a tree over several rectangles put buffers beside another
  rectangle's loads, and a read path through them spanned 682.7 um at
  global route (trial t1, run records of the register file floorplan).
* A guard runs after the repairs at placement, after the tree's setup
  repair and after the repair at global route. It finds any buffer behind a read
  select or route register whose path from its register to one of its end
  loads would span more than 594 um, with the lane select at the select
  box's far corner, and moves it towards the point of its end loads'
  bounding box nearest the centre, deepest first, and only as far as brings
  its paths within 594 um. A buffer whose target lies on the operand
  registers goes beside them instead, into the select register box of its
  loads' half. At placement a moved buffer joins the region it lands in. Moving hundreds
  of buffers this way crowded the centre until global route did not
  converge, so the buffering above keeps the guard's count near zero.
* The regions end with placement, before the scan chains are stitched, so
  the cells that the tree, hold repair and the ECO rounds add are held by no
  fence and the legaliser puts them at the nearest free site. The distance
  check on the routed database covers them.
* The class words' nets, with any buffers that placement put on them, are
  held from the repairs of the tree stage and of global route. Their
  drivers (``nand4_1`` and ``nand3_1``) have no larger size in the library,
  so the class words stay as placement left them. A buffer that repair added on a class word at
  global route was legalised 225 um from its driver and loads, where no
  site near the select box was free, and a read path through it spanned
  640.1 um (run rel15-11, run records of the register file floorplan). The
  ECO rounds find them released.
* Each lane's datapath sits in a rectangle of 307.2 x 690.48 um beside the
  widest part of the fence, lane 0 to the west and lane 1 to the east.
* The crossbar's choice of the bank that returns to the map stream sits in a
  strip 80 um wide at the east edge beside the ``map_`` pins, east of lane 1.
* The input FIFO and the cyclic-prefix strip keep to a rectangle of 210 rows
  in the southwest, west of the first south bank and its halo, beside the
  sample pins.
* Each bank's registers sit in a strip of six rows beside its pin edge, just
  outside the 20 um halo, so the data outputs drive short wires. The rest of
  the crossbar runs between the lanes and the two rows, and the map stream
  sits at the east end of the band beside the ``map_`` pins.

The power grid uses Metal1 rails, Metal5 horizontal straps, also across the
banks to reach their Metal4 supply pins, and TopMetal1 vertical straps, which
are the block's supply pins for the chip's TopMetal2 grid. Signals are routed
on Metal2 to Metal5 and clock nets on Metal4 and Metal5, whose lower
resistance keeps the tree's delay predictable. The static drop limit is 3% on
each rail.

Clock tree
----------

The core clock enters at the southwest corner. Its trunk runs on Metal4 and
Metal5 with a non-default rule to a distribution point at the centre of the
band, and from there a balanced tree covers the register file, the lanes and
both bank register rows. The farthest sinks are the northeast bank registers,
about 3.6 mm of route from the pin, so the insertion delay of at most 2.7 ns
and the skew of at most 0.6 ns are planned in from the first tree. Each SRAM
clock pin is balanced with its own register rows, because its read path has
under 1 ns of slack. ``ctrl_clk`` has its own small tree in the northwest.

Sign-off
--------

The level is ``fescue_rdp``, configured in ``signoff/fescue_rdp.toml`` with the
specification's limits, in the modes ``func`` and ``shift`` at the kit's
corners slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C. The block is one
level, so no flat timing across a hierarchy is needed. The project's own
scripts cover the scan shift simulation, the four-state simulation after
reset, clock insertion and skew, the 600 um register file distance on the
routed database, and utilization.
