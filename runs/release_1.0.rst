Release 1.0
===========

Release 1.0 of ``fescue_rdp`` is commit a61ac83, tagged ``v1.0`` on the
commit that completes this record. Run release-1.0 built and checked it from
a clean checkout. The block is not signed off: sign-off passed, and two of
the project's own checks miss (What is open, below).

What was run
------------

A clone of the repository at commit b3f76a4 in a new folder beside the
project's own, where sign-off finds the locked limits, with ``build`` linked
to a new, empty folder and ``HOME`` set to a new, empty folder:

.. code-block:: none

   git clone REPOSITORY rel && cd rel && git checkout b3f76a4
   ln -s EMPTY_FOLDER build
   HOME=EMPTY_HOME make signoff SIGNOFF_ARGS=--record

``make signoff`` ran the flow from synthesis to GDS on 8 threads (17:37 to
21:56, 4 h 19 min, beside trial runs on 4 to 6 threads), then the hand-off
views, then ``signoff run signoff/fescue_rdp.toml -j 8 --record``. The flow
gave the same database as signoff-6: every stage up to detailed routing
reported the same figures as signoff-3 (whose flow files are the same but
for the ECO round's), the ECO round made the same 65 edits as signoff-6's,
and its ``final.def`` is byte for byte signoff-6's (the GDS differs only in
its time stamp).

Sign-off's ``rebuilt`` check then failed on one of its four items:

.. code-block:: none

   FAIL  rebuilt      3 of 4 items passed, 1 s
           fail views/fescue_rdp.lef: differs from build/flow/views/fescue_rdp.lef

The LEF's header named the database by the absolute path of the checkout
(``/tmp/ckout6/...`` in the committed file, ``/work/rel/...`` in the built
one), so a view built in any other folder differed as text; the Liberty
files, whose header is a comment that the check does not compare, passed.
That sign-off was stopped. Commit 268801d names the database by its path in
the project (``build/flow/final.odb``), and commit a61ac83 commits the four
views of this database with that header. In the same folder, checked out at
268801d and then at a61ac83:

.. code-block:: none

   git checkout 268801d && HOME=EMPTY_HOME make views
   (the four files copied to views/ and committed as a61ac83)
   git checkout a61ac83
   HOME=EMPTY_HOME make signoff SIGNOFF_ARGS=--record
   HOME=EMPTY_HOME make views
   HOME=EMPTY_HOME make views-check

Between b3f76a4 and a61ac83 only ``flow/views_lef.py``, ``flow/views_lib.py``,
``views/`` and ``doc/gen_integration_tables.py`` changed, none of them an
input of a flow stage, and the flow's stamps compare content: ``make``
rebuilt only the LEF and the Liberty files' last step, and ran no flow stage
again. Release 1.0 is therefore a61ac83, whose flow a clean checkout
reproduces.

``make signoff`` at a61ac83 took 5,312 s (22:03 to 23:31): sign-off's DRC
ended last, at 5,059 s, and the own checks followed. ``make views`` then
found every view up to date (2 s), and ``make views-check`` took 81 s.

Sign-off
--------

``signoff run signoff/fescue_rdp.toml -j 8 --record`` at a61ac83:

.. code-block:: none

   PASS  lock         2 of 2      PASS  clocks       16 of 16
   PASS  rebuilt      4 of 4      PASS  exceptions   3 of 3
   PASS  design       14 of 14    PASS  sdc          23 of 23
   PASS  size         2 of 2      PASS  placement    3 of 3
   PASS  structure    6 of 6      PASS  power        4 of 4
   PASS  antenna      1 of 1      PASS  bench        16 of 16
   PASS  lvs          10 of 10    PASS  routing      6 of 6
   PASS  grid         7 of 7      PASS  macros       7 of 7
   PASS  parasitics   3 of 3      PASS  equiv        6 of 6
   PASS  electrical   19 of 19    PASS  crossings    8 of 8
   PASS  slack        39 of 39    PASS  ir           2 of 2
   PASS  corners      12 of 12    PASS  gatesim      24 of 24
   PASS  constrained  19 of 19    PASS  coverage     3 of 3
   PASS  rtl          6 of 6      PASS  mutants      2 of 2
   PASS  drc          3 of 3      PASS  goals        3 of 3
   N/A   frozen, levels, faults, record
   figures: bench_frame_cycles=15360 bench_input_overflows=0 synth_cells=53367 die_area_um2=3.3574e+06
            power_mw=46.82 period_ns=8.33 setup_slack_ns=0.077971 hold_slack_ns=0.035769 timed_endpoints=40770
            exceptions=16 excepted_endpoints=4034
   SIGNOFF PASS fescue_rdp: 30 passed; not applicable: frozen, levels, faults, record

``record`` wrote its 17 figures to ``runs/signoff.csv``, which came out
equal to the committed file (signoff-6's), so the checkout stayed clean.
Setup is +0.078 ns (slow, func), hold +0.036 ns (fast), the workload power
46.82 mW at the typical corner, and the static drop 0.12% on VDD and 0.09%
on VSS.

Own checks
----------

The own checks ran on the release database twice: by hand, beside
sign-off, from the checkout's scripts with their output in a scratch folder
(figures below), and then by ``make signoff`` after sign-off
(the same figures: ``XPROP PASS 447 checks``, ``DISTANCE PASS``, ``CLOCK
TREE FAIL slow_1p08V_125C skew 0.878 ns over 0.6``, ``SCAN SHIFT PASS``,
``UTILIZATION PASS 54.2%``, and ``make views-check`` with the same four
problems).

.. code-block:: none

   XPROP PASS 447 checks
   worst register file to operand distance: 577.6 um (limit 600 um)
   DISTANCE PASS
   corner             pins  insertion     skew   mean reg reg skew
   slow_1p08V_125C    8978    2.602 ns 0.878 ns   2.027 ns 0.853 ns
   typ_1p20V_25C      8978    1.685 ns 0.574 ns   1.317 ns 0.559 ns
   fast_1p32V_m40C    8978    1.188 ns 0.417 ns   0.915 ns 0.401 ns
   slow_1p08V_125C  SRAM lead on the register mean 0.090 to 0.303 ns
   CLOCK TREE FAIL slow_1p08V_125C skew 0.878 ns over 0.6
   chain 10: length 82, 1073 bits compared, 0 mismatches
   SCAN SHIFT PASS
   UTILIZATION PASS 54.2% of a 3276859 um2 core: 69994 cells 1138364 um2, banks 637759 um2; target 50% +- 8
   views_check: 156 arcs compared, worst difference 7.69 ps, tolerance 5 ps
   views_check: 242 LEF pins compared with the database's pin boxes
   views_check: FAIL, 4 problems

The four views check problems are the clock-to-output arcs of
``scan_out[4]`` and ``scan_out[10]``, rise and fall, at the fast corner
(Liberty 1.3732 ns against STA 1.3809 ns for ``scan_out[4]`` falling). The
other 148 arcs agree within 1.5 ps, and the check found the LEF's pins
agreeing with the RTL's ports, the Liberty's pins and directions and the
database's pin boxes, and the LEF's size with the GDS top cell's box. The layout picture
``doc/images/routed.png`` was drawn again from this database
(``flow/floorplan_image.tcl``); it is pixel for pixel signoff-6's.


What is open
------------

* Clock skew: 0.878 ns at the slow corner over the registers and SRAM clock
  pins on sign-off's parasitics, against 0.6 ns (0.853 ns over the
  registers alone), with an insertion of 2.602 ns against 2.7 ns. The tree
  builder hangs the 186 clock gates on its macro tree at the end of latency
  chains whose nets carry eight loads each, and counts a gate as a sink, not
  the 0.45 to 0.75 ns branch below it: ``g_lane[0].u_lane/g_gate[5]`` came
  out 0.62 ns and sixteen register file entries 0.25 to 0.50 ns behind the
  free registers' mean (``runs/clock_tree.rst``).
* Views check: the clock-to-output arcs of ``scan_out[4]`` and
  ``scan_out[10]`` at the fast corner lie up to 7.69 ps off STA, against
  the check's 5 ps. The scan outputs are driven straight from their chains'
  last flops, up to 1.4 mm from the pin, so each carries 0.08 to 0.26 pF of
  the block's own wire, which ``write_timing_model`` gives as the pin's
  capacitance; read at 20 fF plus that, the table's first interval (1 fF to
  187 fF) is too coarse. A buffer at each scan output pin (branch ``next``,
  commit f5cf35f) has run through the stitch stage alone (run stitch-1,
  on signoff-3's placed database): each ``scan_out`` port is driven by its
  own ``sg13g2_buf_4`` at the pin, and ``repair_design`` buffered the long
  nets ahead of it. It has not been routed.
* ``signoff run --release`` was not run: ``signoff/pending`` holds the two
  items above, and the release bars fail on an open item.
* CI was not run on this commit; its last run, ci-5 at commit 0a5f544,
  passed in 31.9 minutes on a loaded machine, against an aim of 20.

Work after the release (``runs/clock_tree.rst``, ``runs/closure.rst``) on
both misses has not yet been through sign-off.
