Run release-1.2
===============

Run release-1.2 set out to build the next release of ``fescue_rdp`` from a
clean checkout of the main branch, whose flow carries the scan output pin
buffers (stitch stage) and the ECO round's hold target of 0.12 ns (commit
7930ab3). It did not end in a release: sign-off failed one check,
``electrical``, on the slew at 12 data input pins of bank 0's SRAM, and the
own clock tree check missed its skew limit as before. Release 1.0 stays the
release. What the run showed is below.

What was run
------------

A clone of the repository at commit f9a5436 (whose flow inputs are those of
7930ab3) in a new folder beside the project's own, with ``build`` linked to
a new, empty folder and ``HOME`` set to a new, empty folder:

.. code-block:: none

   git clone REPOSITORY rel12 && cd rel12
   ln -s EMPTY_FOLDER build
   HOME=EMPTY_HOME make views
   make views-commit                      # committed on main as bfb7915
   git pull                               # the clone at bfb7915; only views/ changed
   HOME=EMPTY_HOME make signoff SIGNOFF_ARGS=--record
   make views-check

By the content stamps, ``make signoff`` at bfb7915 ran no flow stage again:
it went straight to sign-off (8 jobs) and the own checks.

Flow, 8 threads, 22 December
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - stage
     - ended
     - figures
   * - synthesis to placement
     - 11:25
     - \-
   * - stitch
     - 11:25
     - 10 chains of 897 or 898 flops on ``core_clk``, one of 82 on
       ``ctrl_clk``
   * - tree
     - 11:28
     - registers 2.255 to 3.104 ns on the tree step's own estimate; one
       gate 0.610 ns late after the balancing rounds
   * - global route
     - 11:31
     - no overflow (29.0% of the resources used); after repair -0.06 ns
       setup and +0.08 ns hold on the fitted estimate
   * - detailed route
     - 12:27
     - 0 violations, no antenna violation
   * - ECO round
     - 13:09
     - 500 hold endpoints (the round's read cap), 57 setup path pins, 16
       slow drivers, 10 port buffers (532 cells); before the round -0.08 ns
       setup and +0.02 ns hold, after it +0.17 ns and +0.09 ns on its own
       extraction; its routing ended with 0 violations
   * - GDS and views
     - 13:12
     - \-

The flow took 1 h 51 min from an empty build folder on an otherwise idle
machine. The tree and global-route databases are byte for byte those of
trial skew-derate-1, which ran the same stages at 4 threads.

Sign-off
--------

.. code-block:: none

   FAIL  electrical   13 of 19 items passed, 1136 s
           fail slew/func/slow_1p08V_125C: 12 pins over; worst g_bank[0].u_bank/u_sram/A_DIN[29] 1.293 ns (at most 0.5952), g_bank[0].u_bank/u_sram/A_DIN[26] 1.273 ns (at most 0.5952)
           fail slew/func/typ_1p20V_25C: 9 pins over; worst g_bank[0].u_bank/u_sram/A_DIN[29] 0.7485 ns (at most 0.476), ...
           fail slew/func/fast_1p32V_m40C: 3 pins over; worst g_bank[0].u_bank/u_sram/A_DIN[29] 0.4343 ns (at most 0.38), ...
           (the same in mode shift)
   PASS  slack        39 of 39 items passed, 1136 s
   PASS  drc          3 of 3 items passed, 3136 s
   SIGNOFF FAIL fescue_rdp (not signed off): 29 passed; failed: electrical; not applicable: frozen, levels, faults, record

Every other check passed: lock, rebuilt (4 of 4, the views committed at
bfb7915), design, size, structure, equiv, bench (16 of 16), crossings,
antenna, parasitics, corners, grid, LVS, routing, macros, placement,
coverage, power (46.8 mW), clocks, constrained, exceptions, sdc, gatesim
(24 of 24), rtl, ir, mutants, drc and goals. Slack: setup +0.092 ns (slow),
hold +0.101 ns (fast), the figures of trial eco-12, which ran the same
round on release-1.1's routed database. ``--record`` wrote the run's
figures to the clone's ``runs/signoff.csv``; since the run failed, the
committed file keeps release-1.0's figures.

The 12 pins are data inputs of bank 0's SRAM. The ECO round's log shows
that, to lift their hold slack to the 0.12 ns target, it put delay cells in
front of bank 0's ``A_ADDR`` and ``A_DIN`` pins, and the round judges the
slew only at the drivers it reads as slow before its edits, not at the
pins behind its new cells. A query of the final database on four of the
pins (``A_DIN[20]``, ``[21]``, ``[26]``, ``[29]``) found each driven by its
own ``sg13g2_dlygate4sd3_1`` (``eco_hold_*``) that stands at x 507 to
516 um, y 19 to 26 um, while the pins lie at x 850 to 951 um, y 202 um: the
delay cell sits at the driving register's end, and its weak output drives
some 500 to 630 um of wire to the pin. The other eight pins were not
queried. Trial eco-12 had run only the slack check, so this miss was first
seen here.

Own checks, on the same build:

.. code-block:: none

   XPROP PASS 447 checks
   worst register file to operand distance: 577.6 um (limit 600 um)
   DISTANCE PASS
   corner             pins  insertion     skew   mean reg reg skew
   slow_1p08V_125C    8978    2.612 ns 0.894 ns   2.017 ns 0.846 ns
   typ_1p20V_25C      8978    1.694 ns 0.587 ns   1.308 ns 0.560 ns
   fast_1p32V_m40C    8978    1.168 ns 0.399 ns   0.907 ns 0.376 ns
   CLOCK TREE FAIL slow_1p08V_125C skew 0.894 ns over 0.6
   SCAN SHIFT PASS (11 chains)
   UTILIZATION PASS 54.2%
   views_check: 156 arcs compared, worst difference 1.59 ps, tolerance 5 ps
   views_check: 242 LEF pins compared with the database's pin boxes
   views_check: PASS

What is open
------------

* Slew at bank 0's SRAM data inputs after the ECO round with the 0.12 ns
  hold target (12 pins, 1.293 ns against 0.595 ns at slow). The fix
  belongs in the ECO round: place a delay cell in front of a long net at
  the load's end, or buffer the net behind it, and judge the slew at each
  pin behind a new cell; then run the round again on this run's routed
  database and sign off. Not done in this run.
* The clock skew: 0.894 ns at slow against 0.6 ns (``runs/clock_tree.rst``).
* ``signoff run --release``: not run, since ``signoff/pending`` is not
  empty.

What closed
-----------

* The views check passes on the views that ``views/`` now holds (1.59 ps
  at worst against 5 ps), so its row leaves ``signoff/pending``. These
  views are not a release's: they belong to a database that failed
  ``electrical``.
