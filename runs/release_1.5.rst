Run rel15-14 and release 1.5
============================

Run rel15-14 built the main branch's flow of commit 0535311 from a clean
checkout: the register file floorplan of class quadrants with bounded read
select side nets (``runs/regfile_floorplan.rst``), the class words held
from the repairs of the tree stage and of global route, a second setup
repair at global route, the ECO round, the clock trim and the ECO round
again, on the RTL with the transmit index buffer's mend (commit a038a4e).

What was run
------------

A clone of the repository at commit 0535311 in a new folder beside the
project's own, with ``build`` linked to a new, empty folder and ``HOME`` set
to a new, empty folder:

.. code-block:: none

   git clone REPOSITORY rel14 && cd rel14
   ln -s EMPTY_FOLDER build
   HOME=EMPTY_HOME make views
   git pull REPOSITORY c50d8ec            # runs records only
   make views-commit && git commit views  # 20a071b
   HOME=EMPTY_HOME make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=8
   make routed-image                      # doc/images/routed.png
   make views-check

By the content stamps, ``make signoff`` at 20a071b ran no flow stage again:
it went straight to sign-off and the own checks. The commits after 0535311
change only ``views/`` and ``runs/``, which no flow stage reads. While
sign-off ran, the own checks for distance, clock tree, scan shift and
utilization also ran once on the same database from their scripts, on 4
threads, to read them early; ``make signoff`` ran them again after
sign-off.

Flow, 8 threads, 24 December
----------------------------

The stages and their figures are in ``runs/regfile_floorplan.rst`` (run
rel15-14). Placement and the tree stage ended at 02:31, global route at
02:39, detailed routing at 03:52 (0 violations), the first ECO round at
05:22 (+0.16 ns setup, +0.10 ns hold on its own extraction), the clock trim
at 05:30, the second ECO round at about 05:48 (459 hold delay cells; +0.21
ns setup and +0.10 ns hold on its own extraction, no slew or capacitance
violator; its detailed route read 1,456, 646, 613, 6 and 0 violations, then
one antenna round), and GDS and views at 05:53. The flow took 3 h 30 min
from an empty build folder, while probes and early sign-off items ran
beside it on 3 to 4 threads.

Sign-off
--------

.. code-block:: none

   PASS  drc          3 of 3 items passed, 3637 s
   SIGNOFF PASS fescue_rdp: 30 passed; not applicable: frozen, levels, faults, record

Every check passed: lock, rebuilt (4 of 4, the views of 20a071b), design,
size, structure, equiv, placement, crossings, grid, macros, antenna, LVS,
routing, parasitics, electrical (19 of 19), corners, slack (39 of 39),
exceptions, clocks, constrained, sdc, coverage (100% of 747 lines and 284
branches), bench (16 of 16), rtl, gatesim (24 of 24), power (47.2 mW), ir
(0.10% on VDD, 0.09% on VSS), mutants (28 of 30, 19 of 20, with the three
survivors of ``runs/mutants.rst``), drc and goals. Setup +0.175 ns, hold
+0.116 ns. ``--record`` renewed ``runs/signoff.csv`` from this run.

Own checks, on the same build (``make signoff`` after sign-off, which read
the same figures as the early runs of the scripts beside sign-off; the
views check from ``make views-check``):

.. code-block:: none

   XPROP PASS 447 checks
   worst register file to operand extent: 541.4 um (limit 600 um), 30 s
   DISTANCE PASS
   corner             pins  insertion     skew   mean reg reg skew
   slow_1p08V_125C    8979    2.403 ns 0.586 ns   2.040 ns 0.586 ns
   typ_1p20V_25C      8979    1.598 ns 0.408 ns   1.327 ns 0.408 ns
   fast_1p32V_m40C    8979    1.135 ns 0.312 ns   0.924 ns 0.312 ns
   CLOCK TREE PASS
   SCAN SHIFT PASS
   UTILIZATION PASS 54.3% of a 3276859 um2 core
   views_check: 156 arcs compared, worst difference 1.67 ps, tolerance 5 ps
   views_check: 242 LEF pins compared with the database's pin boxes
   views_check: PASS

The SRAM clocks lead the register mean by 0.052 to 0.125 ns at slow, less
than release 1.4's 0.18 to 0.31 ns, after the trim delayed the early
branches.

Release 1.5
-----------

Release 1.5 is the commit that records this run (tag ``v1.5``); its flow
is 0535311's, and its ``views/`` hold this run's LEF and Liberty files.
``signoff/pending`` is empty. ``signoff run --release`` then ran on the
same build at commit 7e6de14 (8 jobs, 35 min) and ended in SIGNOFF PASS:
31 checks passed, ``record`` among them (19 of 19 figures within 2% of
``runs/signoff.csv``), and frozen, levels and faults not applicable. Its
DRC check notes that the kit's extra rules were not run for a release of
over 10,000 cells (``excerpts/rel15-14_release.txt``).

What is open
------------

* Global route ends with one congested edge after its repairs, against the
  bar of none; detailed routing took it up.
* The kit's extra DRC rules, which sign-off leaves out for a release of
  over 10,000 cells, and metal density, which its DRC notes as not
  checked, have not been run; the SRAMs are checked as black boxes.
* Design review K3 and K8 (``doc/design_review.rst``).
