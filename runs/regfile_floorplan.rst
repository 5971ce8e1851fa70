Register file floorplan by side
===============================

The distance check was made to measure every pin of every read path from a
register file flop to an operand register, not only the two end registers
(``runs/own_checks.rst``). The floorplan of release 1.4 put each class in a
quadrant, and the quadrant's box beside the select box held bits 0 to 5.
In an east quadrant those bits' class words ran from their 16:1 selects,
up to 428.6 um east of the centre, to the west select box, whose lane
selects sit up to 166.1 um west of it. Such a path spans about 723 um while
its end registers lie within 598 um of each other.

We rebuilt the floorplan so that each quadrant holds the bits of its own
side's select box for the two classes of its half (specification,
Floorplan). Five clean-checkout runs were started and stopped on the way to
run rel15-6, each at the next fault at placement or global route. A
run of ddd2aba was stopped in synthesis, as its boxes took the far x of a
box, not the select box's far edge, for a path's farthest pin (design
review, G1).

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 12 10 30 48

   * - run
     - commit
     - stopped at
     - cause and fix
   * - rel15-1
     - 0952787
     - placement, ``[CRITICAL RSZ-2008] buffering pin u_regfile/_4653_/Y:
       wire step options empty``
     - The placer's rebuffering failed on a write data net of 16 flops
       within the northeast quadrant's first box. Every net of the
       register file's boxes is now held from it (05e2883); repair after
       placement buffers them.
   * - rel15-2
     - 05e2883
     - placement passed (WNS +0.004 ns, 54.1%); stopped in detailed
       routing once the distance check read the placement
     - ``from read_select worst 871.6 um, 519 paths from 43 flops over
       600 um``. Synthesis shares the inverters behind a read select
       register between both sides' 16:1 selects, and one was placed in
       the far quadrant. They now join the register's box (2b666f8).
   * - rel15-3
     - 2b666f8
     - placement, ``[ERROR DPL-0016] cannot place instance
       u_regfile/_8194_``
     - The select register box held the registers, those inverters, the
       address decode and 32 clock gates, 85% of its area before repair,
       and repair buffers that joined it overfilled it. Decode and gates
       went to the second box of the class's quadrant, which takes fewer
       bits for them (986063f).
   * - rel15-4
     - 986063f
     - global route; the placement read ``from read_select worst
       699.9 um, 114 paths from 17 flops over 600 um``
     - Repair left fanout buffers at their loads' centroid, and a path ran
       north to one at y +282 um and back west. Every buffer behind the
       read registers was then moved to the point of its loads' box
       nearest the centre (3ffe31c).
   * - rel15-5
     - 3ffe31c
     - global route, not converged after two rounds of 30 iterations, the
       router dropping the clock trunk's non-default rule
     - Placement read 551.1 um, but 853 buffers moved inward packed the
       inner boxes (northeast box 0 at 94%, east select box at 85% by
       location). Only buffers whose paths would span more than 570 um now
       move (a0af4db): 310 and then 136 of 853 at placement, 564.8 um.
   * - rel15-6
     - a0af4db
     - antenna repair after global route, 71 congested edges left, each
       incremental reroute of the repair taking over 15 minutes
     - See Congestion below. The read decode was given a box of its own
       on the centre line beyond the select registers (3470420).
   * - rel15-7
     - 3470420
     - global route, not converged after 74 iterations
     - Placement read 553.8 um and WNS +0.012 ns, so the decode box was not
       the cause. Trials v1 to v3 below found it.

On rel15-4's placed database, with the move applied and legalised in a
session of its own, the distance check read 549.6 um with every buffer
moved (legalisation moved no cell more than 81.5 um) and 559.6 um with the
step of a0af4db (269 buffers moved, 94 um at most).

Congestion
----------

Run rel15-6 (a0af4db) ended global route with 71 congested edges (101
overflow, Metal3 21, Metal4 8, Metal5 72), and the flow passed them on
without the stage's repair, as it does for any overflow. Every congested
edge lies within 150 um of the centre in x and 100 um of it in y, around
the select boxes and the north select register box, on nets of the lanes'
operand registers, the crossbar's bank returns, the class words and the
read decode. Run rel15-2's floorplan had ended global route without
overflow after 17 iterations. Moving the decode out of the quadrants
(rel15-7) did not help, so three trials on the floorplan of 3470420, each
from an empty build folder to global route on 5 threads, tested the other
changes since rel15-2 one at a time:

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - trial
     - change
     - global route
   * - v1
     - clock gates in the select register box
     - not converged after 57 iterations, the trunk's non-default rule
       dropped
   * - v2
     - no buffer move
     - 0 overflow after 26 iterations (Metal3 44.4%), but the tree's
       database read ``from read_select worst 872.7 um, 200 paths from 19
       flops over 600 um``
   * - v3
     - the inverters behind the select registers left free
     - not converged after 54 iterations

The buffer move crowded the centre: every buffer over the limit went all
the way to the point of its loads' box nearest the centre, and those with
loads on both sides piled beside the operand registers. Commit 0e1dd94
moves each one only as far as its paths need, found by bisection. On v2's
placed database that moves 263 of 820 buffers, legalisation moves no cell
more than 104.2 um, and every read path is within 567.6 um.

Run rel15-8 (0e1dd94) placed at -0.003 ns and read 573.9 um after the tree,
but global route still ended with 85 congested edges (136 overflow) after
two rounds of 30 iterations and four trunk nets stripped of their
non-default rule. Of those edges, 56 lie within 100 um of the centre in x
and y, over the operand registers and the select boxes, and 28 more 100 to
200 um east or west of it. Counted by net,
the crossbar's return select and its repair buffers (``u_bank_xbar``, 869
entries) outnumber the register file's (242) and the lanes' (316), so the
moved buffers tip over a centre that the crossbar's selects already fill.

Run rel15-9 (6ab877f) splits each read select line by side in the select
register box, so that no repair tree spans both quadrants. It placed at
+0.002 ns and read 584.0 um after the tree, with 300 buffers moved there,
but global route ended worse, with 119 congested edges (148 overflow): 78
within 100 um of the centre in x and y and 39 more within 200 um in x. By
net the crossbar again leads (1,188 entries, against 476 of the register
file and 609 of the lanes). The split was therefore not the cure, and the
run was stopped there.

Buffering by rectangle
----------------------

Two trials from run rel15-9's synthesis to global route separated the two
causes. Trial t1 (6ab877f with the move's limit set out of reach, 6
threads) converged at global route with 0 overflow (Metal3 44.1%), so the
side split does not crowd the centre and the moved buffers did. Its
distance check on the global route database read ``from read_select worst
682.7 um, 131 paths from 15 flops over 600 um``: a repair tree over a
quadrant's rectangles put a buffer 262 um north of the centre that drove
loads in the rectangle beside the select box.

Commit fcabced therefore buffers each read select line once for each
rectangle that it reaches, behind the side buffer, and holds the net
between them from repair (122 nets, 240 side and 930 rectangle buffers).
Each repair tree then serves one rectangle and stays in it. The move
remains as a guard at 594 um. Trial t2 (fcabced, 8 threads):

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - figure
     - rel15-9 (6ab877f)
     - t2 (fcabced)
   * - buffers moved at placement, tree, global route
     - 300 at placement and the tree
     - 0, 0, 5
   * - WNS after placement
     - +0.002 ns
     - -0.005 ns
   * - distance after the tree
     - 584.0 um
     - 569.2 um (from entry_q), read_select 556.5 um
   * - global route
     - 119 congested edges
     - 0 overflow, Metal2 53.1%, Metal3 43.9%
   * - WNS after global route repair
     - not reached
     - -0.13 ns on global route parasitics

Run rel15-10
------------

Run rel15-10 ran ``make views`` on commit cd08bfc from a clean checkout
with an empty build folder and an empty ``HOME``, on 8 threads. The
documents and the unit bench changed after cd08bfc, but no flow input.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - stage
     - ended
     - figures
   * - synthesis to placement
     - 14:09
     - 122 read select nets split by 240 side and 930 rectangle buffers;
       WNS -0.005 ns, 70,664 cells, 54.3%; the CI floorplan check passes
       (574.20 um by its estimate); the guard moved no buffer
   * - tree
     - 14:13
     - the guard moved no buffer
   * - global route
     - 14:17
     - no overflow (29.9% used); after repair -0.13 ns setup (TNS
       -0.71 ns) and +0.05 ns hold on the fitted estimate; the guard moved
       5 buffers; distance 569.2 um
   * - detailed route
     - 16:27
     - 31,175 violations after the first pass, 24 to 5 from the tenth to
       the twentieth pass, all Metal2 shorts and spacing at the pins of the
       east select box, then 0; two antenna rounds (15 and 1 diodes)
   * - ECO round
     - stopped at 18:06
     - before the round, on the routed database's extraction: setup
       -0.79 ns, TNS -10.47 ns, hold +0.02 ns; 500 hold endpoints, 510
       setup path pins, 20 slow drivers and 9 unbuffered ports read, 566
       cells changed and 600 wires removed; its detailed route had 7,032
       violations after the first pass and 1,947 after the sixth, about
       10 minutes a pass, when the run was stopped

Detailed routing took 2 h 10 min, against 42 min in run release-1.4.

The worst setup path runs from the sequencer's write address phase
(``u_sequencer/tag_phase_q``) to ``u_regfile/write_select[0]``, in the
northwest quadrant's rectangle 1. The sequencer's cells stand free, and
the path zigzags between x = 1,221 and 1,793 um through 16 buffers and
gates, with 0.6 to 0.8 ns stages where a weak gate drives a long wire
(``_1140_`` nand3_1, ``_1146_`` nand2_1, ``_4928_`` xor2_1). The global
route estimate read this path at -0.13 ns, so the fitted estimate misjudges
the detours of the routed wires in the crowded centre.

.. code-block:: none

   from entry_q      worst  569.2 um,     0 paths from    0 flops over 600 um
   from read_route   worst  368.6 um,     0 paths from    0 flops over 600 um
   from read_select  worst  556.5 um,     0 paths from    0 flops over 600 um
   worst register file to operand extent: 569.2 um (limit 600 um), 22 s
   DISTANCE PASS

That is the distance check on the routed database (``route.odb``). On the
same database two of the 240 held side nets carry five antenna diodes each,
ten loads against the fanout limit of 8 (design review L4), as repair may
not buffer a held net.

The run was stopped in the first ECO round's detailed route, which would
not have ended, with the clock trim and the second round, in time for
sign-off within the time the run had. Not run: the rest of the ECO rounds, the
clock trim, the views, sign-off, and the own checks on a final database
(distance, clock tree, scan shift, four-state simulation, views check).
A scratch ``repair_timing`` on the routed database's extraction, without
incremental global route, crashed in its first move (signal 11 in
``GlobalRouter::addDirtyNet``), so what sizing alone gains on the write
select paths is not known.

Both the slow routing and the setup miss sit at the centre. Release 1.4's
routing took 42 minutes and its ECO round 28, and its extraction read
-0.02 ns before the round. The next attempt should look at the Metal2 pin
access in the east select box, where the last violations of every pass
stood, and at the sequencer's write address logic, whose cells stand free
and whose wires the fitted estimate read 0.66 ns short.

Repair margin at global route and bounded side nets
----------------------------------------------------

Run base-23 rebuilt commit 1067e06 from synthesis to global route in an
empty build folder on 8 threads, to have a database to read. After its
repair at global route the fitted estimate read -0.04 ns (``txp_ready``),
with 333 endpoints below +0.3 ns. It reached no detailed route.

Trial t3 ran the global route stage again on base-23's tree database with
setup repair aimed 0.5 ns past the target and hold repair aimed at 0.16 ns
in place of 0.08 ns. Setup repair found 708 endpoints below the margin at
-0.48 ns worst and ended at +0.21 ns worst with 17 endpoints still below
the margin, after 273 cells sized up, 43 buffers and 28 pin swaps (+0.1%
area). Legalisation and the incremental route after the repairs left
-0.03 ns (``u_input_fifo/rd_data[54]``) on the estimate, but only about ten
endpoints below +0.3 ns, none of them on the write selects. Hold repair
found 3,826 endpoints below 0.16 ns, inserted 37 buffers and stopped at
+0.092 ns (RSZ-0064, unable to repair within the margin), no better than
the 0.08 ns target does, so that change was not kept.

Commit 75cfaa0 keeps the setup margin and bounds each held side net: a
side buffer drives at most three rectangle buffers, so that with an antenna
diode at each its fanout stays within the Liberty limit of 8. The
floorplan log of that commit reads ``122 read select nets split by 389
side buffers and 930 rectangle buffers``; its placement on the same
synthesis read -0.238 ns (``u_sequencer/phase[0]`` to
``u_txp_buffer/in_use``), a path that the repair at global route takes up.

Local utilization of base-23's placement by region, cells inside each box
over its area: operand registers 94%, select boxes 71% (west) and 78%
(east), rectangle 0 of the quadrants 75% to 91%, select register boxes 58%
to 59%. In t3's global route database a window of 50 x 50 um at x = 1,450
to 1,500 um, y = 690 to 740 um, in the east select box beside the operand
registers, where rel15-10's last routing violations stood, holds 87% (the
mirrored window in the west box 83%), and the operand register box 97%,
with 128 registers, 157 repair buffers and 13 clock buffers. These figures
were read and no change was made for them.

Run rel15-11
------------

Run rel15-11 ran ``make views`` on commit 75cfaa0 from a clean checkout
with an empty build folder and an empty ``HOME``, on 8 threads. Its
placement and tree matched the commit's trial figures above; global route
then left one congested edge (capacity 22, usage 23, horizontal, at x =
1,303 to 1,310 um, y = 713 to 720 um, beside the operand registers in the
west select box, on lane operand and crossbar nets). The flow then skipped
the repair at global route, as it did whenever overflow was left, and the
estimate read -0.46 ns setup and -0.15 ns hold. The run was stopped in its
detailed route.

Two trials ran the global route stage again on rel15-11's tree database,
7 threads each, and met the same congested edge:

- Trial t4 repaired on the global route with the edge left. Setup repair
  took 715 endpoints from -0.46 ns to +0.011 ns worst in about three
  minutes (583 cells sized up, 129 buffers, +0.3% area) and hold repair
  ended at +0.079 ns. The incremental route after the repair then stopped
  the stage with GRT-0116 (congestion left), as it was not told to allow it.
- Trial t5 repaired on placement parasitics and routed the whole design
  again: the second global route left one congested edge too, and its
  estimate read -0.88 ns. That way was dropped.

Commit cd1c5e2 repairs on the global route whether or not overflow is
left, and lets the incremental route after the repair end with congestion
for detailed routing to take up. Run rel15-11 went on from its tree
database in the same checkout (``git pull``; the content stamps rebuilt the
global route stage and what follows it, and no earlier stage's inputs
changed), four times:

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - commit
     - global route stage
     - outcome
   * - cd1c5e2
     - one edge after 30 rounds; repair to +0.011 ns on its estimate; the
       incremental route after it ended with one edge; -0.29 ns, TNS
       -0.58 ns, hold +0.08 ns
     - detailed routing found no guides in the database and stopped
   * - 795014c
     - as above, then the whole design routed again: 13 edges, -0.72 ns,
       TNS -28.66 ns
     - detailed routing again found no guides
   * - 1133a64
     - 60 rounds: no overflow; repair to +0.013 ns (627 cells sized up,
       128 buffers), hold repair 527 buffers; incremental route ended with
       two edges; antenna repair then left no routes
     - the stage stopped on its own check
   * - e45c3b3
     - as above, -0.30 ns, TNS -1.09 ns, hold +0.08 ns on the estimate, two
       congested edges; antenna repair left to the detailed route stage
     - detailed routing started at 21:36

Detailed route and the first ECO round of run rel15-11 (flow of e45c3b3,
with the ECO round of a5d52d0, pulled into the checkout during detailed
routing):

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - stage
     - ended
     - figures
   * - detailed route
     - 23:18
     - 9,715 violations after the first pass, 721, 130, 29 after the next
       three, 2 from about the 20th pass (a Metal2 short between a register
       file net and ``delaynet_47_core_clk`` in the north decode box at
       x = 1,428 um, y = 882 um), 0 after the 51st; 1 h 42 min with the
       antenna rounds, against 2 h 10 min in rel15-10
   * - extraction of ``route.odb``
     - 23:20
     - setup -0.283 ns on 3 endpoints, TNS -0.52 ns, hold +0.03 ns. The
       write select paths that missed by 0.79 ns in rel15-10 no longer
       appear below +0.14 ns. The three misses run from the port
       ``txp_valid`` to ``u_txp_buffer/beat[*]`` through a chain of 16
       ``sg13g2_buf_1`` that hold repair put there (the port's minimum
       input delay is 0), and a ``nor2_1`` that drives 0.046 pF in
       0.498 ns; hold slack at ``beat[1]`` is +0.98 ns at slow and
       +0.36 ns at fast
   * - first ECO round
     - not ended
     - read 500 hold endpoints, 55 setup path pins, 1 weak gate (that
       ``nor2_1``, sized to ``nor2_2``), 31 slow drivers and 12 unbuffered
       ports; 560 cells changed and 552 wires removed; its detailed route
       read 6,738, 3,197, 2,921, 1,514, 1,008, 622, 534, 400, 359, 288, 173,
       86, 42, 14, 8 and 8 violations after its sixteen passes (23:25 to
       00:33), when the run was stopped

On ``route.odb`` the 389 held side nets carry at most four loads (one
diode among them), so design review L4's bound holds there; sign-off's
fanout check has not run on this layout.

The distance check on ``route.odb`` fails:

.. code-block:: none

   from entry_q      worst  583.7 um,     0 paths from    0 flops over 600 um
   from read_route   worst  350.1 um,     0 paths from    0 flops over 600 um
   from read_select  worst  640.1 um,     4 paths from    1 flops over 600 um
   worst register file to operand extent: 640.1 um (limit 600 um), 25 s
   DISTANCE FAIL 640.1 um over 600 um

The worst path runs from ``read_select[0]`` through its side and rectangle
buffers and the class's select in rectangle 3 to the class word
``rf_class_data[26]``, whose driver (``u_regfile/_7042_``, a ``nand4_1``
at x = 1,474 um, y = 945 um) drives one ``sg13g2_buf_8``,
``wire30782``, at x = 1,696 um, y = 711 um, which drives the four lane
selects of that bit at x = 1,465 to 1,471 um in the east select box. That
buffer is the one that ``repair_design`` added at global route; the
legaliser after the repair put it 225 um east of its driver and its loads,
in the east quadrant's first rectangle, as no site near the select box was
free. The floorplan check at placement had read 572.28 um. The guard moves
only the buffers behind the read select and route registers, not those on
a class word, so nothing brought it back.

The run could not have reached sign-off in the time left to it, and its
routed database already failed the distance check, so it was stopped in the
first ECO round. The next attempt has to keep a class word's
buffers within the box of their driver and loads, or keep room for them
near the select boxes, which stood at 87% (east) and 83% (west) beside the
operand registers in trial t3, and then route, run both ECO rounds, sign
off and run the own checks.

Class words held from repair
----------------------------

The class words' nets (``rf_class_data``, 128 nets, and 46 more behind the
buffers that placement put on them) are now held from the repairs of the
tree stage and of global route, and released after them. Trial t6 ran the
tree and global route stages of that flow on rel15-11's stitched database,
7 threads. Its tree stage held and released 174 nets. Its global route
left one congested edge after the repair, and its database passes the
distance check:

.. code-block:: none

   from entry_q      worst  534.9 um,     0 paths from    0 flops over 600 um
   from read_route   worst  350.1 um,     0 paths from    0 flops over 600 um
   from read_select  worst  539.7 um,     0 paths from    0 flops over 600 um
   worst register file to operand extent: 539.7 um (limit 600 um), 19 s
   DISTANCE PASS

Its estimate after the repair reads -0.561 ns (TNS -8.60 ns), on 47 paths
from ``u_sequencer/phase`` to ``u_regfile/read_select[*]`` and, as in
rel15-11, on three from ``txp_valid`` to ``u_txp_buffer/beat[*]``
(-0.298 ns). In rel15-11 the read select paths stood at +0.14 ns on the
routed extraction. The worst of them, to ``read_select[14]``, runs from
the sequencer through the north decode box, where three ``sg13g2_buf_1``
fanout buffers behind an ``xnor2_1`` (``u_regfile/fanout21952``, ``21951``
and ``21949``, from placement) take 1.18, 0.69 and 0.48 ns. None of their
cells or nets is held, and the repair at global route, which ended with
setup violations left after its ten passes, did not size them up. The
class words lie behind the read select registers, not on these paths.

The repair's own figures in t6 equal those of rel15-11's last global route
(627 cells sized up, 128 buffers, +0.013 ns at its end, 527 hold buffers),
and ``repair_design`` added no buffer on a class word where rel15-11's
added ``wire30782``. So the loss from +0.013 ns to -0.561 ns (rel15-11:
-0.30 ns) arises after the repair, in the legalisation of the hold buffers
and the incremental route, which the repair does not see. t6 ran on 7
threads and rel15-11 on 8, so their routes are not the same and the two
figures are not a comparison of the hold on the class words. A setup
repair after the incremental route, on its own parasitics, has not been
tried. The trial went no further than global route.

The trial's script left ``FLOW_BUILD`` set to t6's folder in the
environment of its ``make distance``, so make took that folder for the
flow's own and rebuilt its stages from the floorplan on with an older
checkout's scripts before it was stopped. The global route database
measured above was written before that and was not touched; the check was
then run by calling OpenROAD on the script directly.

Second setup repair at global route
-----------------------------------

Trial t7 ran the global route stage again on t6's tree database, 7 threads,
with a second setup repair after the incremental route: sizing and pin
swaps only, on the new route's parasitics, aimed 0.2 ns past the target,
then legalisation and another incremental route. The first repair's
figures were again those of t6.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure on the global route estimate
     - t6
     - t7
   * - after the first repair and its route
     - -0.561 ns, TNS -8.60 ns
     - -0.56 ns, TNS -8.60 ns
   * - second repair
     - not run
     - 40 cells sized up, 17 pin swaps, +0.009 ns at its end
   * - after the second route
     - \-
     - +0.02 ns, TNS 0.00 ns, hold +0.08 ns
   * - congested edges left
     - 1
     - 1
   * - distance check
     - 539.7 um
     - 539.7 um

The flow takes the second repair in. Global route still ends with one
congested edge, against the bar of none. Neither trial went on to detailed
routing, so the routed setup, the ECO rounds, sign-off and the own checks
of this flow are not known.

Run rel15-12
------------

Run rel15-12 ran ``make route-global`` on commit 9a2d15d from a clean
checkout with an empty build folder and an empty ``HOME``, on 8 threads,
to judge the flow with the class words held and the second setup repair
at global route before a full run.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - stage
     - figures
   * - placement
     - WNS -0.021 ns, TNS -0.057 ns, 5 endpoints; 70,601 cells, 54.3%;
       389 side and 930 rectangle buffers
   * - tree
     - 174 class word nets held and released
   * - global route
     - no overflow before the repairs; -0.56 ns and one congested edge
       after the first repair and its route; +0.02 ns, TNS 0.00 ns, hold
       +0.08 ns and one congested edge after the second
   * - distance check on ``route_global.odb``
     - 539.7 um, pass

.. code-block:: none

   from entry_q      worst  534.9 um,     0 paths from    0 flops over 600 um
   from read_route   worst  350.1 um,     0 paths from    0 flops over 600 um
   from read_select  worst  539.7 um,     0 paths from    0 flops over 600 um
   worst register file to operand extent: 539.7 um (limit 600 um), 23 s
   DISTANCE PASS

The figures at global route equal trial t7's. The run stopped there, by its
target, so detailed routing, the ECO rounds, sign-off and the own checks of
this flow have not run.

Run rel15-13
------------

Run rel15-13 went on from run rel15-12's build folder, in a clean checkout
of commit 0f4f56d, whose commits after 9a2d15d touch no flow input (the
content stamps rebuilt only the detailed route stage and what follows it),
on 8 threads and with an empty ``HOME``.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - stage
     - ended
     - figures
   * - detailed route
     - 02:21
     - 30,892 violations after the first pass, 0 after about the tenth
       (report of the tenth pass at 02:06); then no antenna violation
       (``antenna.rpt`` empty); 53 min from 01:28 with the antenna check,
       against 1 h 42 min in rel15-11
   * - extraction of ``route.odb``
     - 02:21
     - the ECO round's reading of it: setup -0.02 ns, TNS -0.02 ns, hold
       +0.03 ns, but see below
   * - first ECO round
     - stopped
     - read 500 hold endpoints, 55 setup path pins, no weak gate, 31 slow
       drivers and 12 unbuffered ports; stopped in its detailed route's pin
       access

The ECO round's reading of the extraction warned with STA-1652 (``pin
u_regfile/fanout_..._east_b3b4:28 not found``) over a thousand times. Since
commit fcabced each read select side and rectangle net had been created
with the name of the buffer that drives it, and a SPEF reader takes a
name with an index behind it (``name:28``) as a pin of the instance of
that name before it tries the net of that name. Every internal node of
those 1,319 nets (389 side and 930 rectangle nets) was dropped, so their
parasitic networks were broken in every reading of a routed extraction
since: rel15-10's and rel15-11's routed figures in this record, and
rel15-13's above, all rest on it, and the read select paths' routed timing
is not known from them. The estimates at placement and global route do not
read a SPEF file and are not touched. Release 1.4 is older than fcabced
and had no such nets.

Commit 0535311 names those nets with a ``_net`` suffix, and the floorplan,
the extraction and the ECO round now stop on any net that shares an
instance's name (procedure ``net_instance_name_clash`` in the flow's
settings). On ``route.odb`` of rel15-13 the check stops with 1,319 nets
named as instances, the first ``u_regfile/fanout_u_regfile_read_select[29]_west_b3b4_b3``.
The run was stopped, and run rel15-14 starts again from an empty build
folder on that commit.

Two probes ran beside it, on 3 and 4 threads, to see whether the ECO round
could undo the register file distance, since the class words are held from
repair until the ECO round and it buffers a slow one at its driver. The
ECO round's edits up to its legalisation ran on rel15-12's global route
database, with the slow drivers read off the global route estimate (20,
among them the class words 7, 26, 44, 85 and 105, whose ``nand4_1``
drivers read 2.2 to 3.2 ns of slew) and the edits timed on the placement
estimate. The legaliser moved no new cell more than 100 um (40 of 521 more
than 50 um; the most, 96.977 um, a hold delay cell in the input FIFO), and
the distance check on that database read 539.7 um, the same as before the
round. The same edits on rel15-11's routed database moved none more than
100 um either. Both probes stand in for the ECO round and are not its
result.

Run rel15-14
------------

Run rel15-14 ran ``make views`` on commit 0535311 from a clean checkout
with an empty build folder and an empty ``HOME``, on 8 threads, from 02:23
on 24 December. The net names changed the order in which placement met the
cells, so its figures differ a little from rel15-12's.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - stage
     - ended
     - figures
   * - synthesis to placement
     - 02:27
     - WNS -0.238 ns, TNS -0.238 ns, 2 endpoints (the worst from
       ``u_sequencer/phase[0]`` to ``u_txp_buffer/in_use``); 70,699 cells,
       54.3%; no net named as an instance
   * - tree
     - 02:31
     - 174 class word nets held and released
   * - global route
     - 02:39
     - no overflow before the repairs (29.65% of the resources used);
       -1.52 ns after the first repair and its route, -0.01 ns, TNS
       -0.01 ns, hold +0.01 ns and one congested edge after the second
   * - detailed route
     - 03:52
     - 30,728 violations after the first pass, 0 after the main passes;
       two antenna rounds (74 diodes, then 1), each routed to 0
   * - extraction of ``route.odb``
     - 03:53
     - no STA-1652 warning; setup +0.07 ns, TNS 0.00 ns, hold -0.05 ns
   * - first ECO round
     - 05:22
     - 500 hold endpoints, no setup path pin under +0.05 ns, 19 slow
       drivers (the class words 26, 29, 44, 105, 107 and 119 among them,
       2.98 and 3.63 ns the worst) and 12 unbuffered ports; 531 cells
       changed; its detailed route read 3,514, 1,377, 1,306, 520, 333, 262,
       224, 188, 117, 94, 81, 74, 42, 40, 34 and 34 violations after its
       first sixteen passes, 0 at 05:17, then one antenna round; after the
       round +0.16 ns setup and +0.10 ns hold on its own extraction, no
       slew or capacitance violator
   * - clock trim
     - 05:30
     - 8,987 sinks from 1.717 to 2.393 ns at slow; 32 delay buffers (22
       stages at 20 node inputs, 10 at sink pins), predicted 1.878 to
       2.393 ns, a skew of 0.515 ns on the round's extraction
   * - second ECO round
     - 05:48
     - before it +0.23 ns setup and -0.04 ns hold; 459 hold endpoints, no
       other edit; 459 cells changed; its detailed route read 1,456, 646,
       613, 6 and 0 violations, then one antenna round; after it +0.21 ns
       setup and +0.10 ns hold on its own extraction, no slew or
       capacitance violator
   * - GDS and views
     - 05:53
     - \-

The distance check on ``route_global.odb`` read 541.4 um and passed, and
on ``route.odb`` 541.4 um and passed:

.. code-block:: none

   from entry_q      worst  539.0 um,     0 paths from    0 flops over 600 um
   from read_route   worst  359.2 um,     0 paths from    0 flops over 600 um
   from read_select  worst  541.4 um,     0 paths from    0 flops over 600 um
   worst register file to operand extent: 541.4 um (limit 600 um), 27 s
   DISTANCE PASS

Sign-off's ``rtl``, ``equiv``, ``structure``, ``crossings`` (one run, 4
jobs) and ``gatesim`` (24 of 24, 1,198 s) ran early on the netlist of
``route.odb``, in a scratch checkout whose ``final.odb`` pointed at it, and
passed; they are not sign-off of the final database.

Sign-off and the own checks then ran on this build and passed
(``runs/release_1.5.rst``): SIGNOFF PASS with setup +0.175 ns and hold
+0.116 ns, the distance check at 541.4 um on ``final.odb``, and the clock
tree at 0.586 ns skew and 2.403 ns insertion at slow.
