Closure of the register file read path (runs place-t1 to place-t6)
==================================================================

Sign-off run signoff-2 missed setup by 2.926 ns on the register file read
path, and the routed database read 3.76 ns short on sign-off's parasitics
where global route had read 0.18 ns. Run corr-1 (``correlation.rst``) fitted
the flow's estimate to the extraction first. Every figure below uses that
estimate, at the slow corner in mode ``func``. The trials ran the flow's
stage scripts by hand on 8 threads (6 where two ran side by side), on the
synthesized netlist of the frozen RTL, from the working tree ahead of commit
05946b2 (place-t1 to place-t7) and at commit 590b465 (place-t8).

Cause
-----

The worst path of signoff-2 ran from a select register through one class's
16:1 AND-OR and the lane's 4:1 class select into an operand register:

::

   u_regfile/read_select[18]/Q      213 fF   0.781
   u_regfile/_5471_ a221oi_1          80 fF   1.306
   u_regfile/_5476_ nand4_1          114 fF   2.378
   g_lane[1].u_lane/_07557_ a221oi_1 137 fF   2.871
   g_lane[1].u_lane/_07560_ nand3_1   76 fF   2.020
   slack                                     -2.926

Entries went to the fence's tiers by index, so each class's 16 entries lay
in all five tiers and every 16:1 select gathered from the full 960 um of the
fence, while its cells floated. The lane's select sat outside the full
operand region, pulled between the class words and the bank return.

Fixes
-----

* Each class takes one quadrant of the fence, and within a quadrant each
  bit of its 16 entries goes, with its read and write selects, to one
  rectangle. Only the class word leaves the rectangle (place-t1).
* The lanes' datapaths sit in rectangles beside the fence (place-t1).
* Each bank's registers sit in a strip beside its pin face (place-t2). The
  SRAM data outputs of signoff-2 drove a long-wire buffer up to 560 um away,
  which is why they saw 69.9 fF against the 64 fF limit at the fast corner.
* The operand registers sit alone at the centre, and the lanes' selects with
  the crossbar's select of the returning bank sit in a box beside them
  (place-t3). On place-t1 that select, left free, hopped across the fence
  between the bank rows four times, and one of its 756 um nets global-routed
  over 2.3 mm (0.446 pF), which gave -3.74 ns.
* The crossbar's select of the bank that returns to the map stream sits by
  the map pins (place-t4), and the register file's address decode sits with
  its select registers (place-t5).
* The select boxes are wide and low (place-t6), because bank data comes in
  from the north and south and the tall boxes of place-t3 overflowed.
* The selects are split by bit rather than by lane, bits 0 to 15 of both
  lanes to the west box and 16 to 31 to the east (place-t7). Split by lane,
  every class word and bank bit had to reach both boxes across the centre,
  and place-t6's global route still overflowed there after 30 rounds. A
  region adjustment meant to give Metal2 and Metal3 more tracks within
  200 um of the centre took tracks away instead (Metal2 fell from 241,082 to
  234,383 resources), because it adds to the layer adjustment. It was
  dropped after place-t8.
* The input FIFO keeps to the southwest (place-t8). On place-t7 it had
  spread east under the fence to the south bank row, and global route's
  overflow moved there (x 1,200 to 1,500 um, y 100 to 400 um, nets of the
  FIFO and its clock gates). Repair cells that stand inside a region join
  it, because the legaliser found no site for 268 of them outside the large
  region within reach (DPL-0036), and a 20 um channel along the west edge
  stays free for the sample port buffers.
* Timing repair after global route ran its incremental rerouting with the
  overflow rounds after every move, and made no progress in 20 minutes on
  the 57 congested edges of place-t8. The select boxes are now 128.52 um
  high (52% full, from 64%), and with any overflow left the stage skips its
  repair, which the ECO round then does on extracted parasitics.
* Timing-driven placement stopped with RSZ-2008 (wire step options empty)
  on nets that fan out across the fence's rectangles and on a box 43 um
  wide. Such nets are held from the placer's rebuffering, and no box is
  narrower than 100 um.
* Every port gets a buffer at placement instead of in the ECO round, and
  placement repair buffers wires over 250 um.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - placed WNS / TNS (ns)
     - after the tree WNS / TNS (ns)
     - global route
   * - flow-tier
     - five-tier fence by entry
     - -0.795 (platform values)
     - -0.47
     - -0.18 after repair, platform values
   * - place-t1
     - class quadrants, bit rectangles, lane rectangles
     - -0.010 / -0.015
     - -0.06 / -0.30
     - -3.74 before repair
   * - place-t2
     - bank register strips
     - -0.265 / -0.265
     - -0.04
     - -2.32 before repair
   * - place-t3
     - operand registers alone, select boxes, fence of 493 um
     - -0.956 / -14.99
     - -1.20 / -18.30
     - overflow after 30 rounds, stopped
   * - place-t4
     - map return by the map pins
     - -0.886 / -2.04
     - -0.54 / -2.49
     - not run
   * - place-t5
     - address decode with its registers
     - -0.031 / -0.122
     - -0.19 / -1.24
     - overflow after 2 rounds at the centre
   * - place-t6
     - wide, low select boxes
     - -0.007 / -0.008
     - -0.09 / -0.46
     - overflow after 30 rounds, stopped
   * - place-t7
     - selects split by bit, more tracks at the centre
     - -0.334 / -0.896
     - -0.49 / -1.57
     - overflow at the south bank row, stopped at round 24
   * - place-t8
     - input FIFO in the southwest
     - -0.033 / -0.124
     - -0.00 / -0.00
     - 57 overflow edges at the select boxes, -1.07 before repair
   * - signoff-3
     - select boxes at 52% (commit 6faf8a6)
     - -0.082 / -0.099
     - 0.00 / 0.00
     - no overflow; -0.37 before repair, -0.04 after

Place-t5's global route, stopped after two rounds, put its overflow at the
centre (x 1,300 to 1,500 um, y 600 to 900 um), mostly horizontal, and at
the south bank strips near x 1,400 um.

Place-t8 was the flow of commit a0dd070 from a clean checkout, with Metal2
and Metal3 at global-route adjustments of 0.5 and 0.35. Its overflow, 57
edges, lay at the two select boxes, which held 64% of their sites, and
global route read -1.07 ns before repair.

Signoff-3 is ``make signoff`` from a clean checkout of commit 6faf8a6 with
an empty build folder and an empty ``HOME``, on 8 threads. Its placement
read -0.082 ns on 3 endpoints, all of them the control path from the
sequencer's phase register through the input FIFO's status into
``u_txp_buffer/txp_ready``, 27 cells deep, not a long wire. Global route
had no overflow after 16 of its 30 rounds and took 2 minutes:

::

   Layer    Resource  Demand   Usage
   Metal2     344756  184856  53.62%
   Metal3     563216  247873  44.01%
   Metal4     596682  114235  19.15%
   Metal5     686781   88572  12.90%

It read -0.366 ns on 37 endpoints before its repair and -0.030 ns on one
endpoint after it (``u_txp_buffer/txp_ready``, the same control path), with
hold at -0.013 ns on the fitted estimate. That meets the bar for detailed
routing: no overflow and better than -0.10 ns.

ECO round (signoff-3 to signoff-6)
----------------------------------

Every run below starts from the routed database of signoff-3 (``route.odb``,
which passed detailed routing with no violation after two antenna rounds).
Signoff-4 to signoff-6 ran ``make signoff`` at their commits in a build
folder copied from signoff-3's, whose stage stamps matched, so only the ECO
round and the stages after it ran again (``eco.hash: inputs changed`` and no
other stamp).

On the extraction of that database, before any round, setup read -0.112 ns
at slow on 4 endpoints and hold -0.070 ns at fast on 3. The worst setup path
is a control path whose one-size ``sg13g2_xor2_1`` drives 211 fF across the
register file with a slew of 2.70 ns, which is also the worst of the 8 slew
misses:

::

   pin                               cell       load   slew  delay  arrival (ns)
   u_sequencer/tag_phase_q[3][2]/Q   sdfrbpq_1  41 fF  0.272  0.509  2.456
   u_regfile/_4965_/Y                xnor2_1     9 fF  0.165  0.206  5.327
   u_regfile/_4966_/X                xor2_1    211 fF  2.698  2.115  7.442
   u_regfile/_4967_/Y                xnor2_1    28 fF  0.863  1.231  8.673
   u_regfile/write_select[8]/D                                      9.761
   slack                                                           -0.112

The second (-0.077 ns, ``g_lane[0].u_lane/carry_q[52]``) passes three
``sg13g2_buf_1`` fanout buffers that drive 69 to 100 fF each. The hold misses
are scan shift hops into ``SCD`` pins, the worst from
``g_lane[0].u_lane/sum_q[45]`` to ``u_regfile/g_entry[25].entry_q[5]``.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - round
     - outcome
   * - signoff-3
     - 6faf8a6
     - setup repair with buffering, on the fitted estimate
     - stopped with RSZ-0074: a buffering move built its tree from the
       incremental global route and found a route to one of a net's two
       pins. No final database, no sign-off.
   * - signoff-4
     - a6a49b7
     - sizing and pin swaps to 0.1 ns on the fitted estimate
     - the estimate read -0.025 ns and then +0.134 ns; 14 cells changed.
       The extraction after the round still read -0.11 ns and -0.07 ns,
       and sign-off gave the same (below).
   * - signoff-5
     - 966f55b
     - sizing and pin swaps to 0.05 ns on the extraction, hold repair
     - the repair judged each changed net on a wire load model (EST-0027):
       setup read +0.154 ns after one resize and two swaps, hold -0.269 ns
       after one buffer. The extraction after the round read +0.08 ns and
       -0.01 ns.
   * - signoff-6
     - e621bc3
     - edits read off the extraction, then made without judging them:
       9 slow drivers buffered, 8 weak buffers sized up, 33 delay cells,
       15 port buffers
     - the extraction after the round read +0.16 ns of setup and +0.04 ns
       of hold; 65 cells changed, and detailed routing ended with no
       violation after two antenna rounds

Signoff-4 found, besides setup and hold, 8 slew misses at slow (worst
2.704 ns at ``u_regfile/_4967_/B`` for 2.507) and 12 ports that meet logic
with no buffer: the scan ports, which scan stitching connects after the
placement's port buffers went in. Capacitance and parasitics passed there,
so their pending rows failed as stale.

Sign-off of signoff-4
---------------------

``make signoff`` at commit a6a49b7 ran the ECO round, GDS, the views and the
sign-off command on signoff-3's routed database. The command's lines:

::

   FAIL  rebuilt      0 of 4 items passed    views/ still held eco-3's views
   FAIL  parasitics   3 of 4 items passed    stale pending row only
   FAIL  electrical   16 of 20 items passed  port_buffers, slew (8 pins), stale capacitance row
   FAIL  slack        34 of 39 items passed  setup -0.112 ns slow, hold -0.070 ns fast, -0.012 ns typ
   FAIL  lvs          10 of 11 items passed  stale pending row only
   FAIL  routing      6 of 7 items passed    stale pending row only
   FAIL  rtl          5 of 6 items passed    3,901 of 9,060 registers unmatched
   FAIL  drc          3 of 4 items passed    stale pending row only
   FAIL  record       14 of 19 items passed  runs/signoff.csv holds signoff-1's figures
   PASS  lock, design, size, structure, equiv, antenna, placement, crossings, bench, grid,
         macros, corners, exceptions, constrained, clocks, sdc, power, coverage, ir, gatesim, mutants

The rtl check found no partner in the final netlist for 92 registers of the
RTL (among them ``u_cp_strip.flush_frame_q``, ``wr_frame``, the lanes'
``second_digit_q`` and the top ``quotient`` bits), and every unmatched
register is fed through them. Synthesis merges registers that hold equal
values and removes constant ones, so they are listed under ``[[retimed]]``.
With that entry, ``signoff run --only rtl`` on the same database (run rtl-1)
passed 6 of 6 items in 166 s. ``make views-commit`` from signoff-4's views
and ``signoff run --only rebuilt`` passed 4 of 4. ``make views-check`` on
those views failed on 4 of 156 arcs (``scan_out[4]`` and ``scan_out[10]``
clock to output at fast, up to 7.65 ps off STA for a tolerance of 5 ps).
DRC passed apart from its stale pending row, after 7,122 s of the run
(``density was not checked``). The ``record`` check failed because
``runs/signoff.csv`` still holds signoff-1's figures (setup -2.883 ns, power
48.0 mW, against -0.112 ns and 46.8 mW here). The own checks after it:

::

   XPROP PASS 447 checks
   worst register file to operand distance: 577.6 um (limit 600 um)
   slow_1p08V_125C  8978 pins  insertion 2.610 ns  skew 0.887 ns  reg skew 0.863 ns
   CLOCK TREE FAIL slow_1p08V_125C skew 0.887 ns over 0.6
   SCAN SHIFT PASS (11 chains, 0 mismatches)
   UTILIZATION PASS 54.2% of a 3276859 um2 core

The whole ``make signoff`` took 9,013 s, most of it under the load of a
second flow run.

CI (run ci-4) was started in a clean clone of e621bc3 with an empty
``HOME`` while signoff-4's sign-off and signoff-6's ECO round ran, and was
stopped after 34 minutes, with lock, design, bench and the early checks
passed. It gives no time for the 20-minute aim.

ECO round of signoff-6
----------------------

The round read its edits off the extraction of signoff-3's routed database
and made them without timing them again:

::

   eco: read 33 hold endpoints, 107 setup path pins, 9 slow drivers, 15 unbuffered input ports
   eco: buffered u_regfile/_0804_ after u_regfile/_4966_ (slew 2.704212 ns)
   eco: g_lane[0].u_lane/fanout25875 sg13g2_buf_1 to sg13g2_buf_4
   eco: delay cell in front of u_regfile/g_entry[25].entry_q[5]$_DFF_P_/SCD
   eco: buffer at port scan_in[10]
   eco: 65 cells changed, 94 wires removed

The count of 15 "input ports" in the first line includes the five
``scan_out`` ports, whose drivers are not buffers; the message names only
inputs. Detailed routing of the changed nets and the trunk nets took 41
minutes on a loaded machine and two antenna rounds (7 nets, 13 diodes), and
ended with no violation. The round's own extraction:

.. list-table::
   :header-rows: 1

   * - figure
     - before the round
     - after the round
   * - worst setup slack, slow
     - -0.11 ns
     - +0.16 ns
   * - setup TNS
     - -0.28 ns
     - 0.00 ns
   * - worst hold slack
     - -0.07 ns
     - +0.04 ns

The round ran inside ``make signoff`` at commit e621bc3. That make was
stopped once the round and GDS were done, ``make views`` and
``make views-commit`` were run, and ``make signoff SIGNOFF_ARGS=--record``
at commit afb9814 then ran sign-off and the own checks on that database,
with no stage run again.

CI (runs ci-4 and ci-5)
-----------------------

Run ci-5 ran ``.ci/run`` in a clean clone of commit 0a5f544 with an empty
``HOME``, beside signoff-6's views and sign-off on 8 cores, and passed in
1,914 s (31.9 minutes). The top-level bench took 781 s of it before the flow
started, and the mutants 1,061 s beside the flow. The aim is 20 minutes, and
on this load the run gives no measure of it. Run ci-4, started earlier beside
two flow runs, was stopped after 34 minutes.

Sign-off of signoff-6
---------------------

``make signoff SIGNOFF_ARGS=--record`` at commit afb9814 started sign-off at
15:09 on the database of signoff-6's ECO round. When this record was
written, at 3,818 s, every check but DRC had ended and passed:

::

   PASS  rebuilt      4 of 4      PASS  electrical   19 of 19
   PASS  design       14 of 14    PASS  corners      12 of 12
   PASS  size         2 of 2      PASS  slack        39 of 39
   PASS  structure    6 of 6      PASS  antenna      1 of 1
   PASS  equiv        6 of 6      PASS  routing      6 of 6
   PASS  crossings    8 of 8      PASS  coverage     3 of 3
   PASS  bench        16 of 16    PASS  grid         7 of 7
   PASS  placement    3 of 3      PASS  macros       7 of 7
   PASS  lvs          10 of 10    PASS  rtl          6 of 6
   PASS  power        4 of 4      PASS  gatesim      24 of 24
   PASS  parasitics   3 of 3      PASS  ir           2 of 2
   PASS  clocks       16 of 16    PASS  constrained  19 of 19
   PASS  exceptions   3 of 3      PASS  sdc          23 of 23
   PASS  mutants      2 of 2

The worst slacks in sign-off's reports are +0.078 ns of setup (slow, func)
and +0.036 ns of hold (fast, func and shift). IR drop is 0.12% on VDD and
0.09% on VSS. The own checks, run by hand on the same database beside it:

::

   XPROP PASS 447 checks
   worst register file to operand distance: 577.6 um (limit 600 um)
   slow_1p08V_125C  8978 pins  insertion 2.602 ns  skew 0.878 ns  reg skew 0.853 ns
   CLOCK TREE FAIL slow_1p08V_125C skew 0.878 ns over 0.6
   SCAN SHIFT PASS (11 chains, 0 mismatches)
   UTILIZATION PASS 54.2% of a 3276859 um2 core
   views_check: 156 arcs compared, worst difference 7.69 ps, tolerance 5 ps (FAIL, 4 arcs)

The clock tree was held through every ECO round, so its skew is that of the
tree stage. Its gate balancing left the gated branches up to 0.61 ns off the
free registers' mean (``gate round 6: worst gate offset -0.610 ns`` in the
tree log of signoff-3).

DRC ended after 6299 s of the run (``PASS  drc 3 of 3 items passed``), and the run ended in SIGNOFF PASS.
The run reported ``lock`` as not applicable, because its checkout lay
outside the project's folder, where the locked limits are not found; the
limits file it read is the one that passed ``lock`` (2 of 2) in signoff-4.
``record`` was not applicable because the run wrote ``runs/signoff.csv``.
