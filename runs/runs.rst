Runs
====

Each row is one run of the flow or of a sign-off check that decided something. Timing is at the SS corner
(0.63 V, 100 C) with 5% OCV and 30 ps setup uncertainty, ideal clocks before the clock tree. Hold is the worst
of the SS and FF corners once both are timed. "Overflow" is the global placer's routing-overflow estimate up to
run 7 and the global router's count of nets with overflow in run 8, and its total overflow in runs 9 to 12. Records of the runs are in the files named in
the last column.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - RTL
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - area
     - record
   * - 1
     - before 101d41d
     - HTDF engine replaced by a stand-in
     - placement, one setup repair, sparse grid
     - -145.7
     - -41.4
     - not measured
     - not measured
     - not run
     - 40,041 um2 with macros, 53.3%
     - `run01_first_placement.rst <run01_first_placement.rst>`__
   * - 2
     - before 101d41d
     - as run 1
     - placement, final grid
     - -144.7
     - -42.9
     - -193 (reg_* inputs, before the tree)
     - 4.25% of tiles
     - not run
     - 40,078 um2 with macros, 53.3%
     - `run02_grid.rst <run02_grid.rst>`__
   * - 3
     - d2f7a9e
     - full RTL
     - synthesis
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 139,373 cells, 16,951 um2 of cells
     - `run03_full_synthesis.rst <run03_full_synthesis.rst>`__
   * - 4
     - working tree before d2f7a9e
     - full RTL, filter inputs registered
     - global placement, before repair
     - -88.6
     - not recorded
     - not measured
     - not recorded
     - not run
     - not recorded
     - `run04_filter_inputs.rst <run04_filter_inputs.rst>`__
   * - 5
     - 83c053a
     - full RTL
     - placement (CI, fresh clone)
     - -40.0
     - -4.3
     - -195 (reg_* inputs, before the tree)
     - 0.193 (placer diverged, see record)
     - not run
     - 49,042 um2 with macros, 53%; 142,976 cells
     - `run05_ci_placement.rst <run05_ci_placement.rst>`__
   * - 6
     - 6b3f4c5
     - full RTL, offsets registered
     - placement (CI, fresh clone)
     - -21.3
     - -0.41
     - -190 (reg_* inputs, before the tree)
     - 0.194 (placer diverged)
     - not run
     - 48,948 um2 with macros, 52%; 143,089 cells
     - `run06_offsets_registered.rst <run06_offsets_registered.rst>`__
   * - 7
     - 9ec6d1c (placement), 43bbbef to b4e2863 (trials)
     - as run 6
     - placement and scan stitching (clean clone); clock-tree trials
     - -20.2 placed, -42.1 stitched
     - -0.79 placed, -3.20 stitched
     - not timed before the tree
     - 6.01% of tiles (placer, routability pass)
     - not run
     - 49,105 um2 with macros, 52%
     - `run07_clock_tree_trials.rst <run07_clock_tree_trials.rst>`__
   * - 8
     - 43bbbef to 6574fc4 (``make signoff``, clean clone)
     - as run 6 (frozen)
     - clock tree, global route; detailed route not finished
     - -36.5 after the tree, -1,819 at global route
     - -1.0 after the tree, -507.8 at global route
     - +8.8 after the tree, -321 at global route
     - 85,971 nets (CUGR)
     - not reached
     - 50,420 um2 with macros, 54% after the tree; 157,555 cells
     - `run08_first_full_pass.rst <run08_first_full_pass.rst>`__
   * - 9
     - c43d3c4 (scratch sessions on run 8's placement)
     - as run 6 (frozen)
     - global routes of variants of the grid and the placement
     - not timed
     - not timed
     - not timed
     - 41,059 to 25,655 after one round (FastRoute), none when run to the end
     - not run
     - as run 8
     - `run09_grid_stacks.rst <run09_grid_stacks.rst>`__
   * - 10
     - 5d4743f to f4b413a (``make signoff``, clean clone)
     - 94f6724 (frozen RTL with the reset fix)
     - detailed route bounded to round 2, final, GDS; sign-off started
     - -17.9 placed, -101.2 after the tree, -366.9 at global route, -455.2 extracted
     - -0.31 placed, -1.84 after the tree, -414.4 extracted
     - +8.5 after the tree, -142.7 at global route, -122.0 extracted
     - none (FastRoute, 11 extra rounds)
     - 64,027 router violations
     - 50,381 um2 with macros, 54% after the tree
     - `run10_second_full_pass.rst <run10_second_full_pass.rst>`__
   * - 11
     - 551db39 (``make signoff``, clean clone, not continued); sign-off constraints of f0d1f28
     - as run 10
     - detailed route bounded to round 2, final, GDS; own checks and full sign-off run
     - -17.9 placed, -57.8 after the tree, -322.5 at global route, -385.9 extracted
     - -0.31 placed, -0.45 after the tree, -151.8 at global route, -327.5 extracted
     - +8.5 after the tree, -124.8 at global route, -111.8 extracted
     - none (FastRoute)
     - 63,611 router violations
     - 50,388 um2 with macros, 54% after the tree; 159,231 cells routed
     - `run11_clean_make_signoff.rst <run11_clean_make_signoff.rst>`__
   * - 12
     - 71f50bc (``make signoff``, clean clone, not continued; flow and constraints as run 11, sign-off on 12 cores)
     - as run 10
     - detailed route bounded to round 2, final, GDS; own checks and full sign-off run
     - -17.9 placed, -57.8 after the tree, -322.5 at global route, -385.9 extracted
     - -0.31 placed, -0.45 after the tree, -151.8 at global route, -327.5 extracted
     - +8.5 after the tree, -124.8 at global route, -111.8 extracted
     - none (FastRoute); 99 in a trial with reserves of 0.5 on M2, 0.4 on M3 and 0.2 above
     - 63,611 router violations
     - 50,388 um2 with macros, 54% after the tree; 159,231 cells routed
     - `run12_full_signoff.rst <run12_full_signoff.rst>`__
   * - 13
     - 464e6e3 (full ``signoff run --record`` on run 12's build folder; no flow stage rerun)
     - as run 10
     - sign-off only: every check judged, SIGNOFF FAIL (routing had no pending row)
     - -367.3 at func SS (``signoff`` slack, extracted)
     - -272.3 at func SS (``signoff`` slack)
     - -103.4 at FF (``signoff`` slack)
     - as run 12
     - 62,960 markers of the router's checker in 41 rules, 11,193 traced shorts, no open
     - die 96,283.3 um2, cell area 20,710.1 um2
     - `run13_complete_signoff.rst <run13_complete_signoff.rst>`__
   * - 14
     - 986292f (as run 13, with the routing row in ``signoff/pending``)
     - as run 10
     - sign-off only, the same full run with the routing row listed: SIGNOFF OPEN, recorded in ``runs/signoff.csv``
     - as run 13
     - as run 13
     - as run 13
     - as run 12
     - as run 13
     - as run 13
     - `run13_complete_signoff.rst <run13_complete_signoff.rst>`__
   * - 15
     - 02ce2da (rtl, equiv and size on run 12's layout renamed, and rtl on a resynthesis to the floorplan)
     - as run 10
     - sign-off checks only: rtl 5 of 6 items renamed, every item with ``-nordff``; equiv 6 of 6
     - as run 12
     - as run 12
     - as run 12
     - as run 12
     - as run 12
     - 139,792 cells synthesized with ``-nordff`` (140,175 before)
     - `run15_array_names.rst <run15_array_names.rst>`__
   * - 16
     - 665a1d4 (``make gds`` from the grid stage on run 12's synthesis and floorplan)
     - as run 10
     - grid with a quarter of the heavy columns' rail stacks, detailed route bounded to round 2, final, GDS
     - -17.9 placed, -57.8 after the tree, -352.8 at global route, -369.3 extracted
     - as run 12 to the tree
     - +8.5 after the tree, -116.6 at global route, -95.2 extracted
     - none (FastRoute)
     - 38,512 router violations (63,611 in run 12)
     - as run 12
     - `run16_rail_stacks.rst <run16_rail_stacks.rst>`__
   * - 17
     - c8df82a (``make signoff`` from a clean clone, stopped as detailed routing began)
     - non-ADDB row pass (1725416), without R3-1 and R3-2
     - synthesis, placement, scan, clock tree, global route
     - -718.9 placed, -640.7 after the tree, -1,168.2 at global route
     - -3,567.3 placed, -5,131.7 after the tree, -6,901.0 at global route
     - -222.4 after the tree, -467.1 at global route
     - none (FastRoute, after 28 extra iterations)
     - not run
     - 66,074 um2 at 56% after the tree
     - `run17_nonaddb_first_layout.rst <run17_nonaddb_first_layout.rst>`__
   * - 18
     - 7d27d6a (``make grt`` from a clean clone, 8 threads)
     - 735b525: R3-1 stores, R3-2 scheduling, first timing changes after run 17
     - synthesis, placement, scan, clock tree, global route
     - -704.4 placed, -558.3 after the tree, -1,143.9 at global route
     - -4,313.9 placed, -5,404.0 after the tree, -6,996.8 at global route
     - -211.9 after the tree (14,278 hold buffers), -420.1 at global route
     - none (FastRoute, after 27 extra iterations)
     - not run
     - 68,063 um2 at 56% at global route; 278,661 cells placed
     - `run18_layout_of_735b525.rst <run18_layout_of_735b525.rst>`__
   * - 19
     - 22e3336 and b1ed4a6 (``scripts/grid_trial.tcl`` on a copy of run 18's placed database)
     - 735b525, as run 18
     - grid trials and static drop analysis at 157.9 mW, no placement or route
     - not measured
     - not measured
     - not measured
     - not measured
     - not run
     - die 446.742 x 281.070 um; worst drop 26.5 and 28.3 mV with run 18's grid, 19.4 and 18.9 mV with the
       grid of b1ed4a6
     - `run19_grid_estimate.rst <run19_grid_estimate.rst>`__
   * - 20
     - 8ec7c18 (``flow/cts.tcl`` on a copy of run 18's scan database, 3 threads)
     - 735b525, as run 18
     - clock tree and repair
     - -743.0 before setup repair, -560.1 after
     - -4,903.1 after the tree
     - -227.0 before repair, +9.8 after (6,908 hold buffers)
     - not run
     - not run
     - 67,999 um2 at 56% after the tree
     - `run20_designed_clock_tree.rst <run20_designed_clock_tree.rst>`__
   * - 21
     - 44762d5 (``make check-views`` with ``VIEW_DB`` on a copy of run 18's global-route database)
     - 735b525, as run 18
     - hand-off views at SS, TT and FF and in each mode, estimated parasitics, GDS streamed from the DEF; the
       views check passes, and fails on a LEF with a pin removed
     - -1,143.9 SS, -633.4 TT, -408.3 FF
     - not measured
     - -406.7 SS, -420.2 FF
     - not rerun
     - not run
     - die 446.742 x 281.070 um
     - `run21_views_check.rst <run21_views_check.rst>`__
   * - 22
     - 5d9e03e (``flow/pdn.tcl`` on copies of run 18's floorplan and placed databases, 3 threads)
     - 735b525, as run 18
     - grid and static drop analysis at 132 mW, no placement or route
     - not measured
     - not measured
     - not measured
     - not measured
     - not run
     - die 446.742 x 281.070 um; stage 59.2 s against 906.6 s; worst drop 12.6 and 12.4 mV against 20.8 and
       22.2 mV for run 18's grid
     - `run22_grid_flow.rst <run22_grid_flow.rst>`__
   * - 23
     - da75610 (``make place``, 4 threads)
     - da75610, first merge of the redesign steps
     - placement
     - -344.7
     - -1,216.8
     - not measured
     - not measured
     - not run
     - die 437.454 x 275.130 um; 256,441 cells, 63,404 um2, 54%; placement 98 minutes
     - `run23_placement_trial.rst <run23_placement_trial.rst>`__
   * - 24
     - a078089 with ``ABC_AREA=1`` (``make synth`` and ``make place``, 4 threads)
     - a078089 (RTL of b56211c)
     - synthesis with ABC's area script, placement stopped in detailed placement
     - +73.0 synthesized
     - 0.0 synthesized
     - not measured
     - 6.5% to 6.6% of tiles (placer's estimate)
     - not run
     - 224,754 synthesized cells; die 429.678 x 270.270 um; global placement diverged, one flop not legalized
       (DPL-0036) after 83 minutes
     - `run24_area_script_placement.rst <run24_area_script_placement.rst>`__
   * - 25
     - scratch script on run 23's ``place.odb`` (4 threads)
     - da75610, as run 23
     - global route without a clock tree
     - -588.1 (clock nets unbuilt)
     - -2,242.1
     - not measured
     - none after 14 extra iterations; 32.7% of the capacity used
     - not run
     - as run 23; global route 24 minutes
     - `run25_global_route_trial.rst <run25_global_route_trial.rst>`__
   * - 26
     - af6bd97 (``make place``, 8 threads, on CI's grid database)
     - af6bd97 (the merge of the filter, HTDF and row pass steps)
     - placement
     - -318.5
     - -992.6
     - not measured
     - 5.3% of tiles (placer's estimate)
     - not run
     - die 426.600 x 268.380 um; 230,472 cells, 59,854 um2, 54%; placement 89 minutes
     - `run26_placement_af6bd97.rst <run26_placement_af6bd97.rst>`__
   * - 27
     - af6bd97 (``make cts``, 4 threads, on run 26's placement)
     - af6bd97
     - clock tree and repair
     - -216.5 (propagated clocks)
     - -904.0
     - +10.0 after 7,055 hold buffers (estimate)
     - not measured
     - not run
     - 239,744 cells, 61,356 um2, 55%; insertion 271.2 to 331.7 ps to the registers; stage 81 minutes; with the
       scan order by leaf (6f4308a): -220.1 ps, -891.4 ns, 1,342 hold buffers, stage 59 minutes
     - `run27_clock_tree_af6bd97.rst <run27_clock_tree_af6bd97.rst>`__
   * - 28
     - e11f978 (``make place``, 6 threads, in a worktree)
     - 9b03685, the netlist of CI of 1f0c9d5 (the filter, HTDF and row pass steps merged)
     - placement
     - -268.4
     - -389.2
     - not measured
     - 5.7% of tiles (placer's estimate)
     - not run
     - die 422.334 x 265.680 um; 218,978 cells, 58,361 um2, 53%; 3,768 violating endpoints; placement 68 minutes
     - `run28_placement_1f0c9d5.rst <run28_placement_1f0c9d5.rst>`__
   * - 29
     - 37bcaf7 RTL (``make place``, 6 threads, main checkout)
     - c736cf2, the netlist of CI of 37bcaf7 (side column stores)
     - placement
     - -290.5
     - -225.0
     - not measured
     - 5.35% of tiles (placer's estimate)
     - not run
     - die 427.086 x 268.650 um; 228,179 cells, 59,901 um2, 54%; 3,357 violating endpoints; placement 74 minutes
     - `run29_placement_37bcaf7.rst <run29_placement_37bcaf7.rst>`__
   * - 29
     - 37bcaf7 RTL (``make cts``, 6 threads, on run 29's placement)
     - c736cf2, the netlist of CI of 37bcaf7
     - clock tree and repair
     - -168.7 (propagated clocks)
     - -169.0
     - +9.0 after 1,375 hold buffers (estimate)
     - not measured
     - not run
     - 232,137 cells, 61,108 um2, 55%; insertion 272.0 to 335.6 ps to the registers; stage 51 minutes
     - `run29_placement_37bcaf7.rst <run29_placement_37bcaf7.rst>`__
   * - 30
     - fb04277 (``make gds``, 12 threads, checkout of fb04277)
     - c736cf2, the RTL of CI of 37bcaf7
     - GDS, detailed routing to round 2
     - -578.6 (global route estimate)
     - -1,047.4
     - -43.9 (global route estimate)
     - none (global route)
     - 99,865 router violations after round 2; 10,831 gaps under the minimum spacing on M2 to M7 of the whole GDS (``scripts/check_spacing.py``); sign-off drc with ``--seed 6``: 7,892 judged markers in 26 rules on 233 of 1,161 windows
     - die 427.086 x 268.650 um; placement and tree as run 29; detailed route 77 minutes
     - `run30_routed_spacing_fb04277.rst <run30_routed_spacing_fb04277.rst>`__
   * - 31
     - run 30's clock-tree database, global-route reserve 0.45 / 0.35 / 0.20 on M2 / M3 / M4 (12 threads)
     - c736cf2, the RTL of CI of 37bcaf7
     - global route, stopped
     - not measured
     - not measured
     - not measured
     - not ended after 105 minutes (overflow iteration 34 of 50)
     - not run
     - stopped in global route
     - `run31_34_spacing_attempts.rst <run31_34_spacing_attempts.rst>`__
   * - 32
     - run 30's clock-tree database, global-route reserve 0.30 / 0.25 / 0.15 on M2 / M3 / M4 (12 threads)
     - c736cf2, the RTL of CI of 37bcaf7
     - global route
     - -1,099.6 (global route estimate)
     - -1,677.6
     - -81.0 (global route estimate)
     - none
     - not run
     - M2 demand 14% under run 30's; not routed
     - `run31_34_spacing_attempts.rst <run31_34_spacing_attempts.rst>`__
   * - 33
     - run 30's routed database, ``flow/route_eco.tcl`` (6 threads)
     - c736cf2, the RTL of CI of 37bcaf7
     - reroute of 23,871 marker nets, stopped
     - not measured
     - not measured
     - not measured
     - as run 30
     - 273,611 router violations after round 0
     - stopped in round 1
     - `run31_34_spacing_attempts.rst <run31_34_spacing_attempts.rst>`__
   * - 34
     - run 30's clock-tree database with every eighth rail stack kept (``make gds``, 12 threads)
     - c736cf2, the RTL of CI of 37bcaf7
     - GDS, detailed routing to round 2
     - -900.8 (extracted)
     - -1,406.6
     - -57.9 (extracted)
     - none (global route)
     - 76,842 router violations after round 2; 7,670 gaps under the minimum spacing on M2 to M7 of the whole GDS (``scripts/check_spacing.py``); sign-off drc not run
     - placement and tree as run 30; detailed route 73 minutes; drop 2.08% on run 30's placement (flow's analysis)
     - `run31_34_spacing_attempts.rst <run31_34_spacing_attempts.rst>`__
