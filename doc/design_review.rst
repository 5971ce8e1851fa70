Design review
=============

The plan was reviewed before design work, independently of its writing and
from the requirements and the plan alone. Concrete cases were worked by hand
and no flow was run. A second reading of the plan and the requirements added
the cases S1 to S5, and the changed plan that answers them was reviewed the
same way (cases N1 onwards), as were the register file classes (F1 onwards)
and the register file floorplan (G1 onwards). This note keeps each fault with
its severity, the fix and the test or run that covers it.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 10 34 25 25

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - R1
     - serious
     - The formats had two readings. For ``B = 1+1j`` and
       ``W = 23170-23170j``, rounding each real product gives ``t = (2, 0)``
       and rounding the complex product once gives ``(1, 0)``. For
       ``A = t = 20000``, saturating before the halving gives 16384 and
       halving the exact sum gives 20000.
     - One formula per output with one rounding, in the specification's
       Arithmetic section.
     - Model unit tests ``test_r1_*`` and the saturation cases at 32767 and
       -32768. Every bench run checks each map word bit-exact.
   * - R2
     - serious
     - Doppler jobs ran only after a later symbol, so the last frame before
       idle input never produced its map, and an early ``smp_sof`` could
       block a region against its own Doppler jobs.
     - A due count of Doppler jobs that run whenever the lanes are idle,
       range jobs first without preemption. A dropped frame's region is
       filled by the next frame.
     - Bench runs ``workload`` (last frame's map), ``single`` and
       ``early_sof``.
   * - R3
     - serious
     - Index sets were paired with symbols by order only, so a reset in mid
       set or an overflow shifted every later symbol onto another symbol's
       indices.
     - ``txp_sof`` marks a frame's sets. In the changed plan the pairing is
       by frame number and symbol (see S1).
     - Bench runs ``core_reset``, ``overflow`` and ``txp_align``, each
       followed by exact frames.
   * - R4
     - serious
     - A reset of one domain in mid-handshake gave a one-cycle ``reg_ack``
       with cleared read data, or let the core commit a write with a cleared
       address.
     - Request fields and the core's read data have no reset and load only
       when an access starts. The control side starts a new access only after
       it has seen the acknowledge low.
     - Bench runs ``core_reset`` and ``ctrl_reset`` (mid-read, mid-write, an
       access in the first cycle after release), and the unit bench of
       ``rdp_reg_port``.
   * - R5
     - serious
     - A 560 um fence around a 90 um operand cluster lets a flop at the fence
       edge lie 650 um from an operand register in the far corner.
     - Operand registers in one region of at most 90 x 90 um, register file
       within 490 um Manhattan of its centre, AND-OR selects with one-hot
       decodes.
     - The CI floorplan check of the fence and region, and the distance
       script on the placed database (run rel15-6, 564.8 um at most);
       not yet run on a routed database of this floorplan.
   * - R6
     - serious
     - 8,300 flops alone need 0.53 mm2, so 0.76 mm2 of cells was low, and
       the west column was too narrow for the FIFO and the control logic.
     - 0.95 mm2 of cells, a core of about 3.2 mm2 and a 450 um west column,
       recomputed from the first synthesis.
     - Cell and area count of the first synthesis in runs/, and the
       utilization figure of the CI floorplan check.
   * - R7
     - moderate
     - A table write lands at a core cycle that the host cannot choose, so
       one symbol could mix old and new entries.
     - Staging copy, loaded into the active copy for a whole frame. The
       changed plan adds a commit bit and moves the load (see S2, S3).
     - Bench run ``table``.
   * - R8
     - moderate
     - Samples dropped during a core reset cannot be counted, because the
       counters are in the same reset.
     - Samples during a core reset are ignored and counted nowhere.
     - Bench run ``core_reset``: counters read zero after release and the
       next frame is exact.
   * - R9
     - moderate
     - 8,300 core flops do not fit eight chains of 1,000.
     - Ten core chains of at most 900 flops and one control chain.
     - The CI floorplan check of the chain plan, and the scan shift
       simulation on the final netlist (run signoff-1, 11 chains, no mismatch).
   * - R10
     - moderate
     - The SRAM inputs need about 0.9 ns of hold at the slow corner and
       0.4 ns at the fast one, so about 350 pins fail hold with a balanced
       SRAM clock.
     - SRAM clock pins at the early end of the skew window and about 350
       delay cells budgeted.
     - Hold slack at both corners in the sign-off run, with the skew
       script's SRAM figures (run signoff-1; the SRAM clocks lead the register
       mean by 0.22 to 0.39 ns at the slow corner).

Second reading of the plan
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 10 34 25 25

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - S1
     - serious
     - A core reset from mid-frame 5 to mid-frame 7 holds the mapper's frame
       5 beat while samples of frames 5 to 7 are lost. Discarding beats up to
       the next ``txp_sof`` then pairs frame 8's samples with frame 6's
       points, two frames off for good, and no flag shows it.
     - Frame numbers beside ``smp_sof`` and ``txp_sof``. Index sets whose tag
       is behind the wanted frame and symbol are discarded, so whole frames
       are skipped until the numbers match.
     - Bench run ``core_reset`` with a reset over several frames, and run
       ``frame_tags``.
   * - S2
     - serious
     - Loading the active table at ``smp_sof`` changes it under the previous
       frame's last symbol, whose reciprocal pass starts at least 155 cycles
       after its last sample.
     - The active copy is loaded when the range job of a frame's symbol 0
       starts, when every range job of the previous frame is done.
     - Bench run ``table``: a commit written after a frame's last sample is
       still pending at the next marker, and the frame keeps the old table.
       A copy of the RTL that loads at the marker fails it.
   * - S3
     - serious
     - Sixteen table writes take microseconds across the crossing, so a frame
       start in the middle activates a half-written table.
     - ``CTRL.TABLE_COMMIT``. The load takes place only with a commit
       pending, and staging writes are locked out until it has happened.
     - Bench run ``table``: half a table written on each side of a frame
       start with no commit, then the commit, a locked write and
       ``RECIP_ACTIVE`` reads.
   * - S4
     - serious
     - The last symbol's index set arrives 800 cycles late while the next
       frame overflows. Discarding beats on the overflow throws the late set
       away, and the engine either hangs or uses the next frame's set.
     - With pairing by frame number, an overflow discards nothing at the
       index port. Sets of a dropped frame are discarded only because they
       are behind the wanted position.
     - Bench run ``late_index``.
   * - S5
     - serious
     - A short core reset clears an acknowledge that the control side has
       not yet seen, so ``reg_ack`` falls under a high ``reg_req``, the write
       is repeated and the next read takes the stale acknowledge.
     - The control side holds its own ``reg_ack`` until ``reg_req`` falls,
       drops the crossing request once it has seen the acknowledge, and
       starts a new access only with the acknowledge seen low. Its
       acknowledge synchronizer resets to 1.
     - Bench runs ``core_reset`` and ``ctrl_reset``, unit bench of
       ``rdp_reg_port``.

Review of the changed plan
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 10 34 25 25

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - N1
     - serious
     - The wanted position was taken from the FIFO only. Once symbol 5 had
       been loaded, the wanted position moved to symbol 6, so the set of
       symbol 5 was discarded about 140 cycles before its reciprocal pass,
       and every frame was lost.
     - The range job in the engine is the first wanted position, from the
       start of its load until its reciprocal pass ends.
     - Every bench run with exact maps, and ``TXP_DISCARD_COUNT`` of 0 in
       ``workload``.
   * - N2
     - serious
     - Pairing by frame number needs both sources to number frames alike. A
       decimator counter restarted alone drops every frame or pairs them
       wrongly without a flag.
     - The integration notes require one SoC frame counter for both streams.
       ``NO_INDEX`` and ``ABANDON_COUNT`` show the dropping case. The pairing
       case cannot be seen inside the block.
     - No test in the block. It is a rule for the chip.
   * - N3
     - serious
     - With 8-bit numbers and markers ignored while ``ENABLE`` is 0, a pause
       of 129 or more frames made held sets look ahead, and a holding mapper
       was then paired 256 frames off.
     - Every marker counts as the last frame seen, and frame numbers are 16
       bits, so the pairing holds while the streams are less than 32,768
       frames apart.
     - Bench runs ``frame_tags`` and ``core_reset`` (long reset).
   * - N4
     - serious
     - A core reset just after the core acknowledged left a 1 in the control
       side's acknowledge synchronizer, so ``reg_ack`` rose while the core
       was in reset, or a repeated read reloaded the read data while the
       control side captured it.
     - The core reset clears the control side's acknowledge synchronizer at
       once. The access is then performed after the reset and acknowledged
       from a fresh acknowledge, with its own read data.
     - Bench run ``core_reset`` (mid-read and mid-write at several phases)
       and the unit bench of ``rdp_reg_port``.
   * - N5
     - minor
     - ``TABLE_COMMIT`` sat beside ``ENABLE`` in ``CTRL``, so a
       read-modify-write of ``CTRL`` committed the table again and locked
       the staging copy.
     - ``TABLE_COMMIT`` has its own register with a cancel bit.
     - Bench runs ``table`` and ``regs``.
   * - N6
     - minor
     - Several same-cycle outcomes were unstated: reads in the cycle a commit
       is taken, an ``ENABLE`` write with ``smp_sof``, a full FIFO in a
       load's last cycle, the first cycle ``txp_ready`` can rise, the unit of
       ``TXP_DISCARD_COUNT`` and the fate of an abandoned frame's symbols.
     - Each is now stated in the interface note.
     - Bench runs ``regs``, ``table``, ``overflow`` and ``early_sof``.

Cases that held in the same review: the late last set of a frame with the next
frame overflowing (after N1), a late set of a middle symbol, a misplaced
``txp_sof`` that restarts the same frame number, a missing ``txp_sof``, the
wrap of the frame number, a repeated frame number, short core resets with the
mapper a frame ahead or up to two behind, region reuse after drops and map
stalls, one complete table per frame in every commit case, each control reset
in mid-access, and the budgets (bank skew, FIFO slack of 192 cycles against a
longest wait of 67, 436 of 480 cycles per symbol, 3.18 mm2 of core). The
register file distance of that review is replaced by G1 below.

Review of the register file classes
-----------------------------------

The register file was split into four address classes after the plan was
fixed, so the change was reviewed the same way, from the requirements and the
changed specification alone.

.. list-table::
   :header-rows: 1
   :widths: 6 10 34 25 25

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - F1
     - moderate
     - The lane pairing and the Doppler layout were not stated, and several
       natural choices clash. With bin ``k`` in entries 0 to 15 and 32 to 47,
       stage 2 of a Doppler job touches entries 0, 2, 16 and 18, two of them
       in one class.
     - The specification states the rule (stage bit and lane bit not both in
       bits 4:1) and the pairing and layout that the engine uses.
     - The register file's class assertion in every bench run.
   * - F2
     - moderate
     - The load writes four words a cycle, which clash when a symbol starts
       off a multiple of four FIFO words, as after a partial symbol that is
       not rewound.
     - A dropped partial symbol rewinds the FIFO's write pointer to the
       symbol's first row, so every symbol starts on a row of four.
     - Bench runs ``early_sof`` and ``overflow`` with the class assertion.
   * - F3
     - moderate
     - 128 operand scan flops need 8,128 um2, more than a 90 x 90 um square.
       A square large enough pushes the worst distance to about 606 um.
     - Operand registers within 104.8 um Manhattan of the centre, and the
       register file's boxes cut so that a read path's pins, the select box
       included, span at most 594 um (see G1).
     - The CI floorplan check of both regions, and the distance script on
       the routed database.
   * - F4
     - minor
     - The last IFFT stage's bank writes could drain under a Doppler job
       that reads the same region at once.
     - Every stage drains before the next job starts. The bank crossbar
       asserts that no two lane accesses meet in one bank.
     - The crossbar's bank assertion in every bench run.
   * - F5
     - minor
     - The classes give one read and one write port each, so three lanes
       cannot work, while ``LANES`` still read as a free parameter.
     - The specification states that the register file serves exactly two
       lanes.
     - None needed.
   * - F6
     - minor
     - The schedule figures disagreed (a Doppler sum that did not add up,
       margins still from the planned figures).
     - The table gives planned and built figures, and the margins use the
       built ones.
     - The workload run's ``BUSY_CYCLES`` (413 cycles of 480).

Cases that held in the same review: every stage of the 64-point FFT and IFFT
with consecutive butterflies in either placement, the reciprocal pass, the
aligned load, the Doppler first and last stages against the banks, write-back
of one stage against reads of the next, the lane latency against the limit of
7, and the select area.

Review of the register file floorplan
-------------------------------------

The register file's floorplan was rebuilt after the distance check was made to
measure every pin of a read path, and not only its end registers. The
changed specification was reviewed from the requirements alone, by hand, with
no flow run. The fixes below are in the specification and the flow.

.. list-table::
   :header-rows: 1
   :widths: 6 10 34 25 25

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - G1
     - serious
     - The bound took a box's own far x as the path's farthest pin, but a
       lane select can sit at the select box's far edge, 166.08 um out. A
       flop in the sixth box (y up to 366.66 um, x up to 111.4 um) gave
       166.08 + 55.68 + 366.66 + 64.26 = 652.68 um.
     - The bound takes max(x, 166.08), so that box is dropped. Five boxes
       remain, 70,858 um2 a quadrant.
     - The distance script on run rel15-6's placed database (564.8 um
       at most) and after the tree (552.4 um in rel15-5). The routed
       database has not been measured yet.
   * - G2
     - serious
     - Cells that the flow adds (repair and hold buffers, tree buffers) are
       in no region, and with a 2 um margin a buffer on a class word placed
       3 um into lane 0 gives 601 um.
     - The boxes are cut to 594 um, 6 um inside the limit, and a cell that
       stands inside a region joins it before legalisation. After each
       repair before routing, a buffer behind a read select or route
       register whose path would span more than 570 um moves to the point
       of its end loads' box nearest the centre. On the first placement
       without that step, a read select path ran north to a fanout buffer
       and back west over 699.9 um.
     - The distance script measures every pin on the routed database, added
       cells included (run rel15-6).
   * - G3
     - moderate
     - With the centre in the middle of a row, edges snapped outward would
       reach 601.78 um.
     - The centre is taken on the row and site grid, and every box edge lies
       a whole number of rows from it (17, 16 and 13 rows). The specification
       says so.
     - The region coordinates of run rel15-6's floorplan stage.
   * - G4
     - moderate
     - The distance measure was not defined (bounding box or summed pin to
       pin, buffers, clock pins).
     - The specification defines it as the bounding box of every pin of the
       data path, buffers included.
     - The distance script implements that measure.
   * - G5
     - moderate
     - Each entry's clock gate drives 32 flops in two quadrants, a net of
       about 707 x 367 um that needs a buffered subtree.
     - The gates sit in the second box of their class's quadrant, beside
       the write selects that enable them. No gate is added, since that
       would change the RTL.
     - The clock tree check and sign-off's clock slew on the routed
       database, not yet run.
   * - G6
     - minor
     - The select register box holds 40 flops, the read decode and 32 clock
       gates, estimated at 66 to 71% of its 8,419 um2.
     - The box keeps only the 40 read select and route registers and the
       inverters behind them. Their decode has a box of its own beyond
       them, and the clock gates and write selects go to the second box of
       the class's quadrant, which takes fewer bits for them. A placement
       with decode and gates in the box (85% full before repair) stopped in
       legalisation with DPL-0016 (rel15-3).
     - The placed density: 56% and 51% of the two boxes by the cells within
       them in run rel15-6.
   * - G7
     - minor
     - The write selects' box was undefined for a class with two quadrants,
       and the select box text said that only class words and bank data
       come from outside.
     - The specification names the box (the west quadrant for classes 0 and
       2, the east for 1 and 3) and says that the read routes' and the
       crossbar's select lines reach both select boxes.
     - None needed.
   * - G8
     - minor
     - Stale figures: the band height from a 1,460 um core, a west column of
       about 450 um, and the select boxes' cell area read as one box's.
     - The specification gives 1,095.3 um of band, a column of about 510 um
       and the area of both select boxes.
     - None needed.

Cases that held in the same review: the outline and core area, the operand
rectangle (74% full), the select boxes (52%), the box areas and corners, the
read route register's path (410.8 um, 521.2 um with a buffer in the other
select box), a scan hop from a register file flop to an operand register
(582.9 um), the quadrant fill (about 53% with five boxes, before tie cells),
the select box edges' track use, the lanes beside the fence and the schedule
totals.

The floorplan that answers G1 to G8, with the step that moves the buffers
behind the read select registers, was reviewed again the same way.

.. list-table::
   :header-rows: 1
   :widths: 6 10 34 25 25

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - K1
     - serious
     - Read as "a corner of the loads' box", the move would send a buffer
       with loads at (-340, 10) and (340, 10) to one of them, and a path
       through it would span 869 um.
     - The step takes the point of the loads' box nearest the centre, as
       the flow does, and the specification now says so.
     - The distance script on run rel15-6's placed and final
       databases.
   * - K2
     - serious
     - Moved and added buffers had no stated region, and a buffer pushed out
       of the operand registers' region would land 306 um north.
     - A moved buffer joins the region it lands in, and one that lands on
       the operand registers goes to the select register box of its half.
       Hold and repair cells of the ECO rounds are not moved.
     - The distance script on run rel15-6's final database, which
       measures every added cell.
   * - K3
     - moderate
     - Each entry's clock gate in the second box drives flops in both
       quadrants of its half, a net of about 698 x 306 um.
     - Open. The gates could go back to the select register box, which is
       about 30% full without the decode; that needs a new layout.
     - The clock tree check and sign-off's clock slew on the routed
       database, not yet run.
   * - K4
     - moderate
     - The fence's rectangles are 58 to 63% full by estimate, above the
       50% of the outline.
     - None; the 600 um limit bounds the fence.
     - Placed density by rectangle and global route overflow. In run
       rel15-6 the rectangles held 69 to 91% by the cells within them,
       and global route left 71 congested edges within 150 um of the
       centre; run rel15-7 moves the decode out of the quadrants to relieve
       it (``runs/regfile_floorplan.rst``).
   * - K5
     - moderate
     - The centre's position was not given.
     - The specification gives it, (1,393.92, 752.22) um.
     - The CI floorplan check measures from it.
   * - K6
     - moderate
     - No table of the rectangles, no rounding rule, no share of class bits
       by rectangle, and no statement of region types.
     - The specification has the table, the rounding to the site grid, the
       shares and the region types.
     - None needed.
   * - K7
     - minor
     - The select register box was said to hold synthesis buffers, which
       the floorplan stage removes; the 100 um width rule never acts; the
       lane rectangle's 690.48 um is not a whole number of rows.
     - The first two are reworded. The lane rectangle is left as built.
     - None needed.
   * - K8
     - minor
     - The distance is defined in mode ``func``, so a scan link from a
       register file flop into an operand register's scan input is not
       measured. A direct link spans at most 578.5 um.
     - Open, stated in the specification's definition.
     - None run.
   * - K9
     - minor
     - Nothing was said to run after the move.
     - Each move is followed by legalisation in the flow, and the distance
       script runs on the placed and final databases.
     - Run rel15-6's placement log and distance results.


Review of the buffering by rectangle
------------------------------------

The read select lines' buffering by rectangle of commit fcabced, with the
buffer move kept as a guard, was reviewed from the requirements and the
changed specification in the same way. The review ran two read-only
OpenROAD probes on placed databases and no flow or sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 6 10 34 25 25

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - L1
     - none
     - The bound of every rectangle is 593.64 um, for example from the
       select register at (+55.68, 124.74) through rectangle 1's far corner
       at (-348.96, 124.74) and the lane select at (-166.08, -64.26) to an
       operand register at (+55.68, -49.14). A read route path spans at
       most 521.16 um.
     - None needed.
     - The distance script on run rel15-10's final database.
   * - L2
     - serious
     - A probe cell put into the placed database without a group and
       legalised as the later stages do landed outside its rectangle, and
       one at an operand register's D pin landed 300 um south, since only
       the placement stage adds new cells to their region.
     - The regions end with placement, before the scan chains are
       stitched, so after that stage the legaliser keeps no cell out of a
       fence and puts added cells at the nearest free site. The
       specification now says so, and says that the guard runs before the
       tree's hold repair.
     - The distance script on run rel15-10's routed and final databases,
       which measures every cell that the tree, hold repair and the ECO
       rounds add.
   * - L3
     - none
     - A held side net reaches about 970 um of Steiner length at most,
       about 0.20 pF against the 1.2 pF limit of its buffer, with a slew of
       0.6 ns or less.
     - None needed.
     - Sign-off's slew and capacitance checks on run rel15-10.
   * - L4
     - moderate
     - A side net has up to five rectangle buffers, and each antenna diode
       counts as one more load, so four diodes on one net would break the
       fanout limit of 8.
     - A side net drives at most three rectangle buffers, so with a diode
       at each it has six loads (389 side buffers in place of 240). On run
       rel15-10's routed database two of the 240 side nets of five
       rectangle buffers had carried five diodes each, ten loads.
     - Sign-off's fanout check on run rel15-11.
   * - L5
     - minor
     - The specification said that a read select path has no cell outside
       the select register box and its rectangle but the lane select and
       the operand register. Its class word is repaired too, and its
       buffers lie outside both.
     - Reworded: no such cell until the class word.
     - The distance script, which follows every cell of the class word.
   * - L6
     - minor
     - The split is made for each net, not each line, so a line with an
       inverted copy gets two buffers in each rectangle (930 buffers, where
       one for each line would give 640). Every line reaches all five
       rectangles of each side.
     - The specification counts nets.
     - The floorplan log's count.
   * - L7
     - none
     - Side buffers sit in the select register box, which the guard skips,
       and a rectangle tree's target point lies inside its own rectangle,
       so the guard does not pull cells into the centre.
     - None needed.
     - The guard's count in the placement, tree and global route logs.
   * - L8
     - none
     - The read select path's depth at the slow corner is about 4.2 ns of
       the 8.33 ns period by the review's estimate, with about one buffer
       stage added.
     - None needed.
     - Sign-off's setup check on run rel15-10.
   * - L9
     - none
     - Clock-tree cells and diodes have no arc on a read path, so the
       distance script does not count them.
     - None needed.
     - None needed.


Review of the bounded side nets, the held class words and the repair margin
---------------------------------------------------------------------------

Three flow changes were reviewed from the requirements and the changed
specification: each held side net drives at most three rectangle buffers,
the class words are held from the repairs of the tree stage and of global
route, and setup repair at global route aims 0.5 ns past the target while
the ECO round sizes up weak gates on failing setup paths. The review read
the flow scripts and ran read-only OpenROAD queries on a placed database of
the new grouping and on an older tree database, and no flow or sign-off
run.

.. list-table::
   :header-rows: 1
   :widths: 6 10 34 25 25

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - M1
     - minor
     - The class words' drivers are ``nand4_1`` (120) and ``nand3_1`` (8),
       which have no larger size, so nothing on them can change while they
       are held. The worst unheld class word slew read 1.19 ns on the tree
       database, below the ECO round's 1.5 ns and the Liberty limit of
       2.507 ns, and the read paths through them had +3.18 ns or more.
     - The specification and the flow's comment say so.
     - Sign-off's slew check on the next final database. On run
       rel15-14's routed extraction six class words read 1.55 to 3.63 ns,
       more than the tree database showed, and the first ECO round
       buffered them; sign-off's electrical check passed on its final
       database (19 of 19 items).
   * - M2
     - none
     - Hold repair skips only a held net on a path and repairs elsewhere;
       hold through the class words read +0.262 ns or more.
     - None needed.
     - Sign-off's hold check on the next final database: passed in run
       rel15-14 (``slack``, 39 of 39 items).
   * - M3
     - minor
     - The class word match failed only when it found no net, so a
       renamed bit would go unheld without notice.
     - The flow stops unless it finds exactly 128 class word nets.
     - Trial t6's tree stage held 174 nets from 128 roots, and so did
       runs rel15-12 and rel15-14.
   * - M4
     - minor
     - Antenna repair may put up to ten diodes on one gate, and five stages
       call it, so a side net of three rectangle buffers could exceed
       fanout 8 with two diodes at each. No stage counted this.
     - Each antenna repair now reports a held net with more than 8 loads.
     - On run rel15-11's routed database the 389 side nets carry four
       loads at most. On run rel15-14's final database the 389 side nets
       are held and carry one to four loads (14, 208, 166 and 1 nets), no
       antenna repair reported a held net over 8 loads, and sign-off's
       electrical check, which holds the fanout limit, passed.
   * - M5
     - minor
     - The ECO round's slow-driver buffering skips held cells but not held
       nets, so a slow side net would go to ``insert_buffer``, whose
       handling of a held net was not checked. Side net slew read about
       0.17 ns.
     - The round reports a slow held net and leaves it.
     - The ECO round's list of slow drivers against the held nets. In
       run rel15-14 neither ECO round found a slow held net, so the report
       has not yet been seen.
   * - M6
     - minor
     - The ECO round reads its hold endpoints before its edits, and a gate
       sized from ``_1`` to ``_2`` is about 0.23 ns faster at slow, so an
       endpoint behind it with 0.12 to 0.2 ns of hold slack could end below
       the round's target.
     - A gate with less than 0.27 ns of hold slack at its output keeps its
       size.
     - Sign-off's hold check. In run rel15-11 the one sized gate fed
       endpoints with +0.36 ns hold at fast. In run rel15-14 neither ECO
       round read a setup path pin under its target, so no gate was sized
       and the rule did not act; sign-off's hold check passed.
   * - M7
     - minor
     - The 0.5 ns margin cost +0.1% area in trial t3 and +0.3% in t4, on
       paths other than the read paths.
     - None needed.
     - The utilization check on the next final database: 54.3% in run
       rel15-14, within 50% +- 8.
   * - M8
     - none
     - The grouping makes no rectangle buffer without loads, splits five
       rectangles three and two, and keeps every buffer in its box.
     - None needed.
     - The floorplan log's count (389 and 930).

The review also noted that a cell that later repair adds between a lane
select and an operand register is held by no guard either, in boxes that
stood at 83% to 97%. The distance check on the global route database would
show such a cell before detailed routing; the flow does not run it there.
