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
     - the placed database of run place-1 with one register file flop moved
       to (20, 20) um
     - ``worst register file to operand distance: 2128.3 um``,
       ``DISTANCE FAIL``, exit 1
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
447 checks, and the distance script gave 567.6 um on run place-int.

``checks/clock_tree_bad.sh ODB SPEF_DIR`` makes the clock check's bad inputs
from a database and its corner SPEF files and expects each run to fail with
its own message. It was run on ``build/flow_run3/route.odb`` with the SPEF
files that the check had written for it (7 of 7 caught, 4 min 55 s). The cell
count's bad inputs were made by hand with ``head -c`` and ``sed`` under
``build/checks/cell_count_bad``.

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

