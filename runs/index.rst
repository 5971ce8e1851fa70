Runs
====

One line per run that decided something. Figures are at the slow corner in
mode ``func`` with ideal clocks and placement parasitics unless the record
says otherwise. A record of each run is in the file named in the last column.

.. list-table::
   :header-rows: 1
   :widths: 12 11 10 9 9 9 9 7 14 10

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area
     - record
   * - synth-1
     - 6a7225d
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 49,462 cells, 1.46 mm2 with banks
     - size_lanes.rst
   * - place-1
     - 6a7225d
     - placement
     - -2.95
     - -71.6
     - \-
     - \-
     - \-
     - \-
     - place_trial.rst
   * - place-7
     - 6a7225d
     - placement
     - -1.66
     - -20.3
     - \-
     - \-
     - \-
     - \-
     - place_trial.rst
   * - place-int
     - 90d25d9
     - placement
     - -0.004
     - -0.004
     - \-
     - \-
     - \-
     - 64,021 cells, 1.052 mm2, 52.9%
     - place_trial.rst
   * - mutants-2
     - e829f24
     - function
     - \-
     - \-
     - \-
     - \-
     - \-
     - 28 of 30, 19 of 20 caught
     - mutants.rst
   * - flow-freeze
     - 3ed4e51
     - scan replacement
     - \-
     - \-
     - \-
     - \-
     - \-
     - 57,614 cells, 1.001 mm2 with scan
     - specification, RTL freeze
   * - cts-7
     - uncommitted
     - clock tree and repair
     - -0.10
     - -0.94
     - 0.05
     - \-
     - \-
     - \-
     - backend.rst
   * - route-2
     - uncommitted
     - detailed route, iteration 11
     - -1.98
     - -9.69
     - 0.02
     - 0
     - 377
     - \-
     - backend.rst
   * - place-final
     - 117ed49
     - placement, frozen outline
     - +0.007
     - 0
     - \-
     - \-
     - \-
     - 64,066 cells, 1.055 mm2, 51.7%
     - place_trial.rst
   * - cts-final
     - 117ed49
     - scan stitching and clock tree
     - -0.14
     - -0.70
     - +0.05
     - \-
     - \-
     - chains of 897 to 898 flops
     - backend.rst
   * - route-global-final
     - 23ad00b
     - global route and repair
     - -0.08
     - -0.08
     - +0.04
     - 0
     - \-
     - 69,319 nets, 6.93 m of wire
     - backend.rst
   * - route-frozen
     - 23ad00b
     - detailed route, iteration 13, stopped
     - \-
     - \-
     - \-
     - 0
     - 259
     - \-
     - first_pass.rst
   * - cts-trunk-5
     - f403929
     - clock tree
     - +0.001
     - 0
     - 0.05
     - \-
     - \-
     - 2.517 ns insertion, 0.503 ns skew (estimate)
     - clock_tree.rst
   * - flow-tier
     - f403929
     - detailed route
     - -0.18
     - -0.58
     - 0.05
     - 0
     - 0
     - 63,806 cells placed, 51.6%
     - first_pass.rst
   * - signoff-1
     - 01eb715
     - ECO round, GDS, sign-off
     - -2.883
     - -113.2
     - -0.020
     - 0
     - 15
     - 69,958 cells, 55.9%, 48.0 mW
     - first_pass.rst
   * - eco-2
     - e105011
     - ECO round, detailed route iteration 5, stopped
     - \-
     - \-
     - \-
     - \-
     - 1,416
     - 1,287 cells changed
     - first_pass.rst
   * - signoff-2
     - cb0f152
     - ECO round (eco-3, 6 threads), GDS, sign-off
     - -2.926
     - \-
     - -0.018
     - 0
     - 17
     - 70,192 cells, 56.0%
     - first_pass.rst
   * - signoff-clean
     - cb0f152
     - make signoff from a clean checkout
     - -2.926
     - -79.1
     - -0.018
     - 0
     - 17
     - 70,192 cells, 56.0%
     - first_pass.rst
   * - corr-1
     - ca5dfbb
     - global route and extraction of flow-tier compared
     - -3.66 (fitted) / -3.76 (extracted)
     - -163.3 / -183.5
     - \-
     - \-
     - \-
     - 1,287 nets, 200 largest within 1.5%
     - correlation.rst
   * - place-t1
     - trial, before 05946b2
     - global route, repair stopped
     - -3.74 (global route)
     - \-
     - \-
     - 0
     - \-
     - 69,539 cells, 53.9%
     - closure.rst
   * - place-t2
     - trial, before 05946b2
     - global route, repair stopped
     - -2.32 (global route)
     - \-
     - \-
     - 0
     - \-
     - 69,744 cells, 54.1%
     - closure.rst
   * - place-t3
     - trial, before 05946b2
     - global route, stopped
     - -1.20 (tree)
     - -18.30
     - \-
     - not converged
     - \-
     - 69,261 cells, 53.9%
     - closure.rst
   * - place-t5
     - trial, before 05946b2
     - clock tree
     - -0.19 (tree)
     - -1.24
     - 0.08
     - \-
     - \-
     - 69,706 cells, 54.1%
     - closure.rst
   * - place-t6
     - trial, before 05946b2
     - global route, stopped
     - -0.09 (tree)
     - -0.46
     - 0.08
     - not converged
     - \-
     - 69,773 cells, 54.1%
     - closure.rst
   * - place-t8
     - trial, 590b465
     - global route
     - -0.00 (tree)
     - -0.00
     - 0.08
     - 57 edges (Metal2 0.5, Metal3 0.35)
     - \-
     - 69,826 cells, 54.1%
     - closure.rst
   * - signoff-3
     - 6faf8a6
     - make signoff from a clean checkout, stopped in the ECO round
     - -0.030 (global route); -0.112 (routed, extracted)
     - -0.28 (routed, extracted)
     - -0.07 (routed, extracted)
     - 0
     - 0
     - 76,719 nets routed
     - closure.rst
   * - signoff-4
     - a6a49b7
     - ECO round on the fitted estimate, GDS, sign-off
     - -0.112
     - -0.286
     - -0.070
     - 0
     - 0
     - 1.291 mm2 of cells, 14 changed
     - closure.rst
   * - signoff-5
     - 966f55b
     - ECO round on the extraction, stopped at sign-off
     - +0.08 (extracted)
     - 0.00 (extracted)
     - -0.01 (extracted)
     - 0
     - \-
     - 173 cells changed
     - closure.rst
   * - signoff-6
     - e621bc3, afb9814
     - ECO edits read off the extraction, GDS, views, sign-off
     - +0.078
     - 0
     - +0.036
     - 0
     - 0
     - 65 cells changed
     - closure.rst
   * - rtl-1
     - after e621bc3
     - sign-off's rtl check alone on signoff-4's database, 92 merged registers listed
     - \-
     - \-
     - \-
     - \-
     - \-
     - 9,060 registers, 6 of 6 items
     - closure.rst
   * - ci-4
     - e621bc3
     - CI in a clean clone, stopped after 34 minutes under two flow runs
     - \-
     - \-
     - \-
     - \-
     - \-
     - lock, design, bench and early checks passed
     - closure.rst
   * - ci-5
     - 0a5f544
     - CI in a clean clone with an empty HOME, beside signoff-6's sign-off
     - \-
     - \-
     - \-
     - \-
     - \-
     - passed in 1,914 s; bench 781 s, mutants 1,061 s
     - closure.rst
   * - release-1.0
     - b3f76a4, a61ac83
     - make signoff from a clean checkout: flow at b3f76a4 (same database as signoff-6), views and sign-off at a61ac83; SIGNOFF PASS
     - +0.078
     - 0
     - +0.036
     - 0
     - 0
     - 65 ECO cells, as signoff-6
     - release_1.0.rst
   * - cts-tap-1
     - e05d1f0
     - tree step: taps for late gates from any net with room; stopped in round 5
     - \-
     - \-
     - \-
     - \-
     - \-
     - worst gate +1.52 ns
     - clock_tree.rst
   * - cts-derate-1
     - next
     - tree step: builder with -delay_buffer_derate 0; stopped
     - \-
     - \-
     - \-
     - \-
     - \-
     - 65 delay buffers as before
     - clock_tree.rst
   * - cts-tap-2
     - next
     - tree step: taps only from gate and SRAM nets, once
     - \-
     - \-
     - \-
     - \-
     - \-
     - registers 2.255 to 3.104 ns
     - clock_tree.rst
   * - cts-attach-1
     - next
     - tree step: gates take stages of delay chains; stopped in round 4
     - \-
     - \-
     - \-
     - \-
     - \-
     - worst gate -1.05 ns
     - clock_tree.rst
   * - cts-gatetree-1 to -4
     - next
     - tree step: a tree of the gates' own, four variants
     - \-
     - \-
     - \-
     - \-
     - \-
     - 0.558 ns at best (-3), estimate
     - clock_tree.rst
   * - cts-gatetree-5
     - df90759
     - tree step: gate tree, delay buffers at their pins
     - -0.01
     - -0.02
     - +0.07
     - \-
     - \-
     - 0.525 ns over registers and SRAMs, estimate
     - clock_tree.rst
   * - cts-leaf-1
     - next
     - tree step: register tree leaves balanced too; dropped
     - \-
     - \-
     - \-
     - \-
     - \-
     - 0.659 ns, estimate
     - clock_tree.rst
   * - skew1-route
     - df90759
     - cts-gatetree-5 through global and detailed routing, no ECO round
     - +0.16
     - \-
     - -0.14
     - 0
     - 0
     - skew 0.850 ns extracted
     - clock_tree.rst
   * - stitch-1
     - f5cf35f
     - stitch stage with a buffer at each scan output pin
     - \-
     - \-
     - \-
     - \-
     - \-
     - 11 pin buffers, chains unchanged
     - release_1.0.rst
   * - ci-6
     - 47006fb
     - CI in a clean clone with an empty HOME, niced beside release-1.1's flow on 8 threads
     - \-
     - \-
     - \-
     - \-
     - \-
     - passed in 819 s; bench 574 s on 3 cores, mutants 818 s, coverage 638 s
     - release_1.1.rst
   * - trim-1
     - 6e72da5 (earlier form)
     - one clock trim round on release-1.0's final database, extracted
     - +0.08
     - 0
     - -0.11
     - \-
     - \-
     - skew 0.670 ns extracted (0.878 before), 308 delay buffers
     - clock_tree.rst
   * - trim-r11
     - 6e72da5
     - clock trim rounds and ECO round on release-1.1's routed database
     - \-
     - \-
     - \-
     - \-
     - \-
     - first round predicted 0.684 ns; stopped in its routing (1,711 violations at 2.5 h)
     - clock_tree.rst
   * - release-1.1
     - 47006fb, 4b48caf
     - flow from a clean checkout to the ECO round, views; sign-off's slack check; a second hold round (reverted in ad70847)
     - +0.088
     - 0
     - -0.025
     - 0
     - 0
     - views check PASS (1.58 ps); hold -0.022 ns on 11 endpoints after the second round
     - release_1.1.rst
   * - eco-12
     - 7930ab3
     - ECO round on release-1.1's routed database, hold target 0.12 ns
     - +0.092
     - 0
     - +0.101
     - \-
     - \-
     - 532 cells; sign-off's slack check PASS, setup +0.092, hold +0.101 (only that check)
     - release_1.1.rst
   * - skew-derate-1
     - f9a5436 with one option
     - tree and global route, builder's delay buffers off (``-delay_buffer_derate 0.0``)
     - \-
     - \-
     - \-
     - 0
     - \-
     - option ignored: 65 delay buffers again, databases equal to release-1.2's
     - clock_tree.rst
   * - release-1.2
     - f9a5436 (flow of 7930ab3), bfb7915
     - flow from a clean checkout to GDS, views, ``make signoff``, views check
     - +0.092
     - 0
     - +0.101
     - 0
     - 0
     - SIGNOFF FAIL (electrical: slew at 12 SRAM data pins, 1.293 ns); skew 0.894 ns; views check PASS (1.59 ps)
     - release_1.2.rst
   * - ci-7
     - 84498a6
     - CI in a clean clone with an empty HOME, beside run release-1.3's flow on 8 threads (synthesis to the tree) and a 4-thread tree trial
     - \-
     - \-
     - \-
     - \-
     - \-
     - passed in 574 s; bench 383 s on 3 cores, mutants 572 s, coverage 414 s
     - \-
   * - cts-balance-1
     - 84498a6 with one option
     - tree step, builder option ``-balance_levels``
     - \-
     - \-
     - \-
     - \-
     - \-
     - option obsolete (CTS-0132); tree database equal to the release run's
     - clock_tree.rst
   * - cts-tap-3
     - 84498a6 with the tap step
     - tree step, taps for gates 0.2 ns late, one at a time
     - \-
     - \-
     - \-
     - \-
     - \-
     - registers 2.278 to 2.780 ns on the estimate (before 2.255 to 3.104)
     - clock_tree.rst
   * - cts-tap-4
     - 84498a6 with the tap step
     - tree step, taps with 0.3 ns lead, two passes
     - \-
     - \-
     - \-
     - \-
     - \-
     - registers 2.277 to 2.782 ns on the estimate
     - clock_tree.rst
   * - cts-tap-5
     - 84498a6 with the tap step
     - tree step, taps for gates 0.1 ns late
     - \-
     - \-
     - \-
     - \-
     - \-
     - 68 taps; registers 2.296 to 2.862 ns, register tree slowed
     - clock_tree.rst
   * - cts-tap-6
     - 84498a6 with the tap step of dafd456
     - tree step, taps for gates 0.2 ns late, two passes, batched
     - \-
     - \-
     - \-
     - \-
     - \-
     - 12 taps; registers 2.268 to 2.782 ns on the estimate
     - clock_tree.rst
   * - release-1.3
     - 84498a6, views e79b95a (clone only)
     - flow from a clean checkout to GDS, views, ``make signoff``, views check
     - +0.094
     - 0
     - +0.078
     - 0
     - 0
     - SIGNOFF PASS; skew 0.887 ns; views check PASS (1.59 ps); no release
     - release_1.3.rst
   * - release-1.4
     - dafd456, views c0d9f52
     - flow from a clean checkout to GDS, views, ``make signoff``, views check
     - +0.203
     - 0
     - +0.079
     - 0
     - 0
     - SIGNOFF PASS; skew 0.744 ns (own check FAIL); views check PASS (1.45 ps); release 1.4
     - release_1.4.rst
   * - trim-r14
     - dafd456
     - one clock trim round on release-1.4's final database, 6 threads
     - +0.16
     - \-
     - -0.07
     - \-
     - 0
     - skew 0.573 ns (check PASS), one hold miss at bank 0 A_DIN[23] (OpenROAD on the check's SPEF)
     - clock_tree.rst
   * - trim-r14-hold
     - dafd456 with a hold room
     - trim plan only, sinks kept 0.03 ns of hold
     - \-
     - \-
     - \-
     - \-
     - 0
     - predicted 0.710 ns; stopped before routing, change dropped
     - clock_tree.rst
   * - trim-eco-r14
     - dafd456
     - ECO round on trim-r14's database
     - +0.16
     - \-
     - +0.11
     - \-
     - 0
     - skew 0.573 ns (check PASS); 500 delay cells; own extraction
     - clock_tree.rst
   * - trim-flow-1
     - 9f6f731, in a copy of release-1.4's build
     - ECO round, clock trim, ECO round again, GDS, views, sign-off and own checks
     - +0.193
     - 0
     - +0.114
     - 0
     - 0
     - SIGNOFF PASS; skew 0.573 ns (own check PASS); every own check and the views check PASS; not a clean-checkout run
     - clock_tree.rst
   * - rel15-1
     - 0952787
     - placement, stopped by RSZ-2008
     - \-
     - \-
     - \-
     - \-
     - \-
     - placer's rebuffering failed in a fence box
     - regfile_floorplan.rst
   * - rel15-2
     - 05e2883
     - detailed routing, stopped
     - +0.004
     - 0
     - \-
     - 0
     - \-
     - 54.1%; distance 871.6 um at placement (read_select inverter in the far quadrant)
     - regfile_floorplan.rst
   * - rel15-3
     - 2b666f8
     - placement, stopped by DPL-0016
     - \-
     - \-
     - \-
     - \-
     - \-
     - select register box overfilled
     - regfile_floorplan.rst
   * - rel15-4
     - 986063f
     - global route, stopped
     - -0.028
     - -0.052
     - \-
     - \-
     - \-
     - distance 699.9 um at placement (fanout buffer north of its loads)
     - regfile_floorplan.rst
   * - rel15-5
     - 3ffe31c
     - global route, stopped
     - \-
     - \-
     - \-
     - not converged
     - \-
     - distance 551.1 um at placement, 853 buffers moved
     - regfile_floorplan.rst
   * - rel15-6
     - a0af4db
     - global route and antenna repair, stopped
     - -0.002
     - -0.002
     - \-
     - 71 edges
     - \-
     - distance 564.8 um at placement; 54.1%
     - regfile_floorplan.rst
   * - rel15-7
     - 3470420
     - global route, stopped
     - +0.012
     - 0
     - \-
     - not converged
     - \-
     - distance 553.8 um at placement; 54.1%
     - regfile_floorplan.rst
   * - v1
     - 3470420 with the gates in the select register box
     - global route, 5 threads
     - \-
     - \-
     - \-
     - not converged
     - \-
     - trial
     - regfile_floorplan.rst
   * - v2
     - 3470420 without the buffer move
     - global route, 5 threads
     - \-
     - \-
     - \-
     - 0
     - \-
     - distance 872.7 um after the tree
     - regfile_floorplan.rst
   * - v3
     - 3470420 with the inverters left free
     - global route, 5 threads
     - \-
     - \-
     - \-
     - not converged
     - \-
     - trial
     - regfile_floorplan.rst
   * - rel15-8
     - 0e1dd94
     - global route, stopped
     - -0.003
     - -0.003
     - \-
     - 85 edges
     - \-
     - distance 573.9 um after the tree
     - regfile_floorplan.rst
   * - rel15-9
     - 6ab877f
     - global route, stopped
     - +0.002
     - 0
     - \-
     - 119 edges
     - \-
     - distance 584.0 um after the tree
     - regfile_floorplan.rst
   * - t1
     - 6ab877f without the buffer move
     - global route, 6 threads
     - -0.17 (global route)
     - -0.96
     - +0.07
     - 0
     - \-
     - distance 682.7 um at global route
     - regfile_floorplan.rst
   * - t2
     - fcabced
     - global route, 8 threads
     - -0.13 (global route)
     - -0.71
     - +0.05
     - 0
     - \-
     - distance 569.2 um after the tree
     - regfile_floorplan.rst
   * - rel15-10
     - cd08bfc
     - ECO round's detailed route, stopped
     - -0.79 (extracted, before the ECO)
     - -10.47
     - +0.02
     - 0
     - 0
     - 54.3% placed, distance 569.2 um routed
     - regfile_floorplan.rst
   * - base-23
     - 1067e06
     - global route, 8 threads
     - -0.04 (global route)
     - -0.04
     - +0.08
     - 0
     - \-
     - 333 endpoints below +0.3 ns
     - regfile_floorplan.rst
   * - t3
     - 1067e06, setup margin 0.5 ns at global route
     - global route, 8 threads
     - -0.03 (global route)
     - -0.03
     - +0.09
     - 0
     - \-
     - about 10 endpoints below +0.3 ns
     - regfile_floorplan.rst
   * - t4
     - 75cfaa0, repair with one congested edge
     - global route repair, 7 threads
     - +0.011 (repair's estimate)
     - \-
     - +0.079
     - 1
     - \-
     - stopped by GRT-0116 in the incremental route
     - regfile_floorplan.rst
   * - t5
     - 75cfaa0, repair on placement parasitics
     - second global route, 7 threads
     - -0.88 (global route)
     - \-
     - -0.11
     - 1
     - \-
     - dropped
     - regfile_floorplan.rst
   * - rel15-11
     - 75cfaa0, flow of e45c3b3 from global route, ECO of a5d52d0
     - first ECO round's detailed route, not ended
     - -0.283 (extracted, before the ECO)
     - -0.52
     - +0.03
     - 2 edges after repair
     - 0
     - 54.3% placed; distance 640.1 um routed (fails)
     - regfile_floorplan.rst
   * - t6
     - f6e2a94
     - global route, 7 threads
     - -0.561 (global route)
     - -8.60
     - +0.08
     - 1 edge after repair
     - \-
     - distance 539.7 um at global route
     - regfile_floorplan.rst
   * - t7
     - f6e2a94 with a second setup repair
     - global route, 7 threads
     - +0.02 (global route)
     - 0.00
     - +0.08
     - 1 edge
     - \-
     - distance 539.7 um at global route
     - regfile_floorplan.rst
   * - rel15-12
     - 9a2d15d
     - global route, 8 threads
     - +0.02 (global route)
     - 0.00
     - +0.08
     - 1 edge
     - \-
     - 54.3% placed; distance 539.7 um at global route
     - regfile_floorplan.rst
   * - rel15-13
     - 0f4f56d, from rel15-12's build folder
     - first ECO round, stopped
     - -0.02 (extracted, side and rectangle nets' parasitics broken)
     - -0.02
     - +0.03
     - 1 edge
     - 0
     - routed in 53 min; stopped for the net names
     - regfile_floorplan.rst
   * - rel15-14
     - 0535311; views and sign-off 20a071b
     - sign-off, release 1.5
     - +0.175 (sign-off)
     - 0.00
     - +0.116
     - 1 edge after repair
     - 0
     - 54.3% placed; distance 541.4 um; skew 0.586 ns; SIGNOFF PASS
     - release_1.5.rst
   * - ci-8
     - 5d87bf4
     - CI in a clean clone with an empty HOME, on an otherwise idle machine
     - \-
     - \-
     - \-
     - \-
     - \-
     - passed in 651 s; coverage 514 s
     - \-
