Run 22: the redesigned grid in the flow
=======================================

Cause
-----

Run 19 left the grid of commit b1ed4a6 out of the flow for three reasons: its stage took 71 minutes at one
thread against 13 for run 18's grid, M6 straps across the band stopped pdngen with PDN-0178 and PDN-0179, and
it was sized for an assumed 125 mW. Run 22 brings it in with the three faults mended and judges the result on
copies of run 18's floorplan and placed databases (die 446.742 x 281.070 um, 278,661 placed cells). The
originals were not touched.

Stage time
----------

The stage was timed step by step on the floorplan copy. pdngen took 13 s and the collection and choice of the
stacks to remove 5 s. The rest went to ``odb::dbSBox_destroy``, which unlinks a box by walking its special
wire's list of boxes from the head: VDD's wire holds 777,526 boxes, and 755,568 vias came out of the two nets
one at a time. The profile run had not finished VDD after 5.5 minutes and was stopped. Run 18's grid has the
same fault on its heavy columns alone, which is why main's stage takes 15 minutes.

``flow/rail_stacks.tcl`` now collects the boxes to keep, destroys each net's special wires and writes the kept
boxes to a new one. The database it gives holds exactly the 554,203 boxes and feed pins of the 71-minute run
(sorted dumps of both compared equal).

M6 across the band
------------------

PDN-0178 named every rail beside an M6 strap (``Remaining channel (2.1600, 90.4410) - (444.5820, 92.0790) on
M1``, one such row of rails every 2.75 um). pdngen checks each via stack against every shape on its
intermediate layers, of either net, and removes the stack where one lies within spacing. An M6 strap runs along
the rails, so the rails within about 0.5 um of it lost every stack, and the channel repair found nothing to add.

The band's straps are now laid by a second pdngen pass, after the stacks are built and thinned. pdngen then
cuts a new strap only where another net's shape lies within spacing, and keeps it whole over its own net's
stacks. Each strap is 0.160 um wide and centred on a rail of its net, 0.163 um from the 0.054 um stack pads of
the neighbouring rails (0.072 um needed), with one strap a net every 16 rows. A first trial with the offset
taken to the strap's edge instead of its centre put the straps 0.08 um off their rails and pdngen cut them into
pieces of 1.7 to 8.8 um at the other net's stacks. The stage now fails unless every band strap spans the core.

Power and sizing
----------------

The specification's Power grid section derives 132 mW: the macros' 68 mW (8 x 6 mW and 10 x 2 mW, as in the
sign-off configuration) and run 12's 89.9 mW of cells at 140,175 synthesized cells, scaled to 100,000. Run 12's
157.9 mW is the only workload power measured on a layout; run 18 has none. b1ed4a6 scaled the cells by run 12's
159,231 routed cells, which gave 57 mW; the redesign's range is counted in synthesized cells, so the scale is
the synthesized count. The M7 pitches became 1.408 um in heavy columns and 1.536 um in light ones.

What was run
------------

At commit 5d9e03e, three threads at most, from 15:02 to 16:25 on 2026-12-24:

- the stage: ``PROJECT_ROOT=. FLOW_BUILD=<copy> PLATFORM_DIR=<run 18's platform> openroad -no_init -no_splash
  -exit -threads 3 flow/pdn.tcl`` on run 18's ``floorplan.odb``, twice, and main's ``flow/pdn.tcl`` the same way;
- the floorplan check as ``make check-grid`` runs it, with three threads instead of four;
- ``signoff run signoff/gloucester_dbf.toml -j 2 --early <copy>/pdn.odb --out <own folder>`` on the first
  stage run's database, whose sorted dump equals the second's;
- the grid on the placement: ``scripts/grid_trial.tcl`` with ``TRIAL_GRID=flow`` and ``TRIAL_WRITE`` on a copy of
  run 18's ``place.odb``, then ``flow/ir.tcl`` on the result, and on the copy as it is for run 18's grid;
- the same with the band's M6 pass taken out of ``flow/pdn.tcl``, to see what it adds;
- ``check_power_grid`` on both nets of the placed copy with the new grid, after ``global_connect``;
- ``python3 scripts/grid_estimate.py --instances <run 19's dump> --width 446.742 --height 281.070 --power 0.132
  --shares 0.354,0.367,0.386``, with and without ``--squeeze``.

``flow/ir.tcl`` now runs ``global_connect``, sets the activity to zero and loads the grid with 132 mW, the
macros at their stated power and the cells in proportion to their area, as run 19 did (review L-13).

Results
-------

Lines from the logs are in ``excerpts/run22_grid_flow.txt``.

.. list-table::
   :header-rows: 1

   * - 
     - run 18's grid (main)
     - this grid
   * - stage time, floorplan copy, 3 threads
     - 906.6 s
     - 59.2 and 66.5 s
   * - M7 share a net, heavy and light columns
     - 0.405 and 0.202
     - 0.386 and 0.354
   * - M6 in the band
     - none
     - 24 straps a net, 0.160 um every 4.32 um
   * - rail stacks
     - 106,945
     - 59,591
   * - worst drop at 132 mW, VDD and VSS
     - 20.8 and 22.2 mV (2.96% and 3.17%)
     - 12.6 and 12.4 mV (1.79% and 1.77%)
   * - the same without the band's M6
     - 
     - 13.3 and 13.2 mV
   * - floorplan check on the grid database
     - PASS (CI, 6bb3dc9)
     - PASS, 14 checks, 2 not judged
   * - early sign-off run on the grid database
     - sdc, constrained, exceptions, placement pass (CI, 6bb3dc9)
     - the same four pass, SIGNOFF PARTIAL, 765 s at two jobs

``scripts/grid_estimate.py`` on run 19's dump of run 18's placement at 132 mW gives 16.2 mV by the formula,
14.0 mV by the load profile and 21.9 mV for the worst column alone at the average share of 0.367, and 15.2 mV
by the load profile with the placement moved into the 391.014 x 246.240 um outline (``--squeeze 391.014
246.240 86.16 194.88``, as in run 19), where the worst column alone gives 22.9 mV.

``check_power_grid`` finds every shape of both nets connected (PSM-0040) and reports no unconnected instance.
The worst VDD drop lies at the east end of the band (440.5, 131.5 um), in a light column, as in run 19. The
estimate for this grid is 16.1 mV on M7 at the average share of 0.367, so the analysis reads 78% of it, within
run 19's 75 to 85%. The band's M6 takes 0.7 mV off the worst drop. The 110 PDN-0110 warnings of the stage are
all between M6 and M7 in the macro grids, where an M7 strap overlaps the end of a macro's M6 strap by 8 nm and
no cut fits.

Not checked
-----------

No grid was routed, so the router's violations round the new grid and the M7 tracks that signals lose are not
measured, and neither the deck's V6 and M6 rules nor sign-off ir was run on it. The router's checker
(``drt::check_drc -box``) on a 20 um window of the grid database had not finished after 30 minutes and was
stopped, so the spacing of the band's straps to the stack pads rests on the arithmetic above and on pdngen's
own spacing test, which left every strap whole. In the heavy
columns the grid still takes 77% of M7, close to the 80% of review I-5. The drops rest on the fakeram
abstracts and on powers set by hand, not on the workload's activity, and they are measured on run 18's die,
whose walls take less of the height than the frozen outline's will. The early run judged run 18's database
against today's constraints, and its lock check had nothing to compare in this working copy (N/A).
