Hand-off views
==============

Run views-1 built the hand-off views of the present routed database, the one
of run eco-3 (``build/flow_run3/final.odb``, ``final.gds``, ``final.def`` and
``reports/scan_chains.txt``; commit cb0f152, the database that signoff-2
checked, with equal file hashes), ran the views check on them and committed
the LEF and Liberty files to ``views/``. It is not the final database.

What ran
--------

The database folder was never written. A scratch folder held links to its
files, and make ran with ``VIEWS_ONLY=1``, under which ``flow/views.mk``
depends on those files through a content stamp of its own
(``views/inputs.hash``) and never on the flow's stage rules, whose stamps the
scratch folder lacks. Without ``VIEWS_ONLY`` the views depend on the flow's
``final.odb`` and ``final.gds`` targets (``make -n views`` shows the stage
stamps being checked).

.. code-block:: none

   mkdir -p /var/cache/fescue-views/reports
   ln -s /var/cache/fescue-build/flow_run3/final.{odb,gds,def} /var/cache/fescue-views/
   ln -s /var/cache/fescue-build/flow_run3/reports/scan_chains.txt /var/cache/fescue-views/reports/
   make views VIEWS_ONLY=1 FLOW_BUILD=/var/cache/fescue-views          2 min 9 s, 4 threads
   make views-check VIEWS_ONLY=1 FLOW_BUILD=/var/cache/fescue-views    1 min 4 s
   make views-commit VIEWS_ONLY=1 FLOW_BUILD=/var/cache/fescue-views
   signoff validate signoff/fescue_rdp.toml
   signoff run signoff/fescue_rdp.toml --only rebuilt --out build/signoff_rebuilt_try -j 4 \
       -D views=/var/cache/fescue-views/views

``make views`` runs four openroad sessions (``flow/views.tcl`` for netlists,
abstract, pin table and extraction, then ``flow/views_liberty.tcl`` once a
corner, each with that corner's libraries alone) and the Python steps
``flow/views_lef.py``, ``views_lib.py``, ``views_sdc.py`` and
``views_scan.py``.

``signoff validate`` found the configuration valid. The ``rebuilt`` check
passed 4 of 4 items (LEF and three Liberty files) against the built views,
also after the Liberty files were written again from scratch, so the model is
deterministic. With a Liberty copy whose ``core_clk`` insertion was changed by
0.1 ns it failed on that one entry. Without ``-D views=...`` it looks in
``build/flow/views``, which no run has built yet, and fails with "there is no
file build/flow/views/fescue_rdp.lef".

Parasitics
----------

The views' SPEF come from the platform's rules with capacitance scaled by
1.12 at slow and 0.88 at fast, as sign-off does. Against sign-off's own SPEF
of signoff-2 (``build/signoff_eco3/parasitics``), the total capacitance of
the 67,610 nets whose names both files spell alike agrees to 1 part in 10^8 at
every corner.

``adjust_rc`` scales the extraction as it came, not the last scaled values.
``flow/extract.tcl`` calls it with 1.12 and then 0.88 / 1.12, so the flow's
fast SPEF (``route.fast.spef`` and ``final.fast.spef``, which the ECO round
reads) carry 0.786 of the nominal capacitance, not 0.88: 634.4 pF against
sign-off's 710.5 pF on those nets. ``flow/views.tcl`` passes 0.88. The
flow's file was left as it is (open below).

Liberty views
-------------

``write_timing_model`` gave the ports their arcs, with three things to fix:

* ``set_load`` in the SDC is counted into an output's clock-to-output table
  on top of the table's own load, about 0.09 ns at slow, as
  ``set_driving_cell`` is counted into every arc. ``flow/views_sdc.py``
  drops both from the functional SDC.
* ``scan_en`` and ``scan_mode`` have no arcs under the functional case
  analysis. The same session writes a second model with that case analysis
  taken off, and ``flow/views_lib.py`` takes those two pins from it. Taking
  the case analysis off for the whole model would have changed the reset
  arcs (``core_rst_n`` recovery from -0.918 ns to 5.30 ns at slow, through the
  scan bypass to every register).
* The supply pins come as plain inputs; ``views_lib.py`` makes them
  ``pg_pin`` groups with a voltage map, and puts the semicolon after the
  ``area`` attribute.

Insertion from the Liberty views (rise, min / max) and mean register arrival:

.. code-block:: none

   corner            core_clk insertion   mean    ctrl_clk insertion   mean
   slow_1p08V_125C   1.158 / 1.752 ns     1.538   0.361 / 0.381 ns     0.370
   typ_1p20V_25C     0.734 / 1.154 ns     0.987   0.233 / 0.246 ns     0.240
   fast_1p32V_m40C   0.507 / 0.824 ns     0.679   0.162 / 0.172 ns     0.168

The abstract
------------

``write_abstract_lef -bloat_occupied_layers`` gave the outline, the pins and
one obstruction a layer from y = 10.71 um up, which left the bottom of the
block open and covered the pins. ``flow/views_lef.py`` replaces the
obstructions by the whole die on Metal1 to Metal5 and TopMetal1 less the pin
shapes, and adds antenna areas from the cells on each port's net. OpenROAD
reads the result (242 pins, 553 obstruction rectangles).

Views check
-----------

``make views-check`` (``checks/views_check.py``) passed: 240 port bits of
``rtl/fescue_rdp.sv`` against the LEF's pins and the three Liberty files'
pins and arcs, LEF SIZE equal to the GDS top cell's box (2,237.28 x
1,500.66 um), every LEF pin equal to the database's pin box, and 156 arcs of
24 sample ports compared with STA at slow and fast. Worst difference 0.57 ps
(outputs, table interpolation), tolerance 5 ps; the constraint arcs agree to
0.01 ps. Part of it, in ns:

.. code-block:: none

   corner           port           check  edge  Liberty      STA
   slow_1p08V_125C  smp_valid      setup  rise   2.5833   2.5833
   slow_1p08V_125C  smp_valid      hold   rise  -0.0716  -0.0716
   slow_1p08V_125C  txp_ready      output rise   2.5517   2.5519
   slow_1p08V_125C  map_tlast      output rise   3.2203   3.2209
   slow_1p08V_125C  reg_addr[3]    setup  rise   0.3876   0.3876
   slow_1p08V_125C  reg_rdata[20]  output rise   0.9965   0.9964
   slow_1p08V_125C  scan_in[10]    hold   rise  -0.7457  -0.7457
   slow_1p08V_125C  scan_en        setup  rise   5.6875   5.6875
   fast_1p32V_m40C  smp_data[31]   hold   rise   0.3564   0.3564
   fast_1p32V_m40C  map_tlast      output rise   1.3572   1.3577

The first comparison read 0.1 to 0.35 ns apart on the inputs and was
explained by what the model leaves out: the SDC's clock uncertainty and its
5% derates (the chip applies its own). The STA session now takes both out.
The outputs were then 0.09 ns apart at slow, which was the doubled load
above, and 10 ps apart after that, which was the output pin's own
capacitance that a reader of the model adds to the load; the check reads the
table at the load plus that capacitance.

It fails once, as it should, on ``tests/cases/views_bad_pins.lef``, a copy of
the built abstract with ``map_tlast`` removed and ``reg_ack`` moved 2.40 um
east:

.. code-block:: none

   make views-check VIEWS_ONLY=1 FLOW_BUILD=/var/cache/fescue-views VIEWS_CHECK_LEF=tests/cases/views_bad_pins.lef
   FAIL LEF tests/cases/views_bad_pins.lef: no pin map_tlast
   FAIL LEF pin reg_ack: shapes [('Metal2', 155.42, 1499.66, 155.62, 1500.66)] against the database's
        [('Metal2', 153.02, 1499.66, 153.22, 1500.66)]
   views_check: FAIL, 2 problems
   make: *** [flow/views.mk:103: views-check] Error 1

A Liberty folder without the files stopped it with "FAIL missing
.../fescue_rdp_slow_1p08V_125C.lib", and a LEF with an unknown keyword with
"cannot read 'PINN core_rst_n'".

Open
----

* The views are of eco-3, which is not signed off and has seven open clock
  trunk nets; they must be built and committed again from the final
  database (``make views``, ``make views-commit``).
* ``make signoff`` does not build the views, so its ``rebuilt`` check fails
  until ``make views`` has run on the database it checks; making ``signoff``
  depend on ``views`` is a one-line change to the Makefile, not made here.
* ``flow/extract.tcl`` scales the fast corner's capacitance by 0.786 instead
  of 0.88, so the ECO round's hold repair at fast ran on parasitics about 11%
  light.
* The chip-level items in ``doc/integration.rst``, "What was not checked at
  block level".
