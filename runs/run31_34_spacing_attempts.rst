Runs 31 to 34: attempts on the metal spacing of the routed layout
==================================================================

Run 30 left 99,865 detailed-router violations after round 2 and 10,831 gaps under the minimum spacing on M2 to M7
of its GDS (``run30_routed_spacing_fb04277.rst``). These four runs tried three changes on run 30's databases, each
aimed at a cause that run 30 showed. All four start from run 30's clock-tree or routed database (RTL of c736cf2,
the RTL of CI of 37bcaf7; flow of fb04277), on 2026-12-27, so placement and the clock tree are run 30's in all of
them. The content of the stages that changed is given with each run; nothing else differs from run 30.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - threads
     - result
   * - 31
     - global-route reserve of 0.45 on M2, 0.35 on M3, 0.20 on M4, 0.10 on M5 to M7
     - 12
     - stopped in global route
   * - 32
     - global-route reserve of 0.30 on M2, 0.25 on M3, 0.15 on M4, 0.10 on M5 to M7
     - 12
     - no overflow; setup estimate 521 ps worse than run 30; not routed
   * - 33
     - ``flow/route_eco.tcl``: the wires of every signal net named in run 30's router markers destroyed and
       routed again
     - 6
     - 273,611 violations after round 0; stopped in round 1
   * - 34
     - every eighth rail stack kept instead of every fourth, applied to run 30's clock-tree database
     - 12
     - 76,842 violations after round 2 (run 30: 99,865); 7,670 gaps in the GDS (run 30: 10,831)

Runs 31 and 32: graded global-route reserve
-------------------------------------------

Cause aimed at: run 30's global route, with one reserve of 0.10 on every layer, filled M2 to 48% and M3 to 46%,
and M5 to M7 to 17%, 27% and 4%. M2 and M3 also carry the cells' pin access and the rail stacks' landing pads,
and the detailed router left 67% of its violations after round 2 on M2 and
M3 (run 30's ``route.log``). A larger reserve on M2 and M3 moves demand to M4 to M6.

Run 31 (``flow/global_route.tcl`` with the reserves in the table) derated M2 by 48% and M3 by 38%. Its global route
had not ended after 105 minutes, in overflow-removal iteration 34 of 50 (run 30: 20 minutes in all, 17 such
iterations), and was stopped. It wrote no congestion report, so where the overflow lay was not seen.

Run 32 (the milder reserves in the table) ended in 70 minutes, after 36 overflow-removal iterations, with no
overflow:

.. list-table::
   :header-rows: 1

   * - layer
     - demand, run 30
     - demand, run 32
     - usage, run 32
   * - M2
     - 1,454,657
     - 1,255,477
     - 54.0%
   * - M3
     - 1,572,094
     - 1,508,767
     - 51.5%
   * - M4
     - 821,761
     - 1,011,679
     - 40.0%
   * - M5
     - 480,636
     - 622,813
     - 22.2%
   * - M6
     - 670,529
     - 729,819
     - 29.5%
   * - M7
     - 17,577
     - 21,856
     - 5.0%

Wire length rose from 3,392,718 to 3,504,566 um, and the estimated setup slack at global route fell from -578.6 to
-1,099.6 ps (total -1,047.4 to -1,677.6 ns; hold -43.9 to -81.0 ps). The layer change buys 14% of M2 demand and 4%
of M3 demand for 521 ps of setup, so run 32 was judged at global route and not routed, and the flow keeps its
single reserve.

Run 33: rerouting the nets of the router's markers
--------------------------------------------------

Cause aimed at: a ``detailed_route`` call on run 30's routed database kept every wire (run 30's record), so more
rounds cannot mend a wire that is already there. ``flow/route_eco.tcl`` reads a routed database and the router's
marker report, destroys the wires of every signal net that a marker names (never VDD or VSS), and routes the
database again from its global-route guides.

On run 30's ``route.odb`` and ``reports/drt_violations.rpt`` (58,919 markers, the report's cap of 10,000 a type
reached in five types) it destroyed the wires of 23,871 signal nets. The router's round 0 then ran over the whole
die, not over those nets alone: it took 46 minutes at 6 threads, gave 2,932,246 um of wire (run 30's round 0:
2,925,492 um) and left 273,611 violations, more than run 30's 243,994 after round 0. The run was stopped in its
round 1. A marker-driven reroute on this router is therefore a full reroute with a different start, and was not
carried further. The script exits with an error when the report holds no marker (tried on an empty report) or names a
net that the database lacks; its first form took the report's escaped bus brackets literally, stopped on 1,178 such
names, and now reads them as the database spells them.

Run 34: fewer rail stacks
-------------------------

Cause aimed at: 5,344 of the 8,713 places of run 30 that lie at router markers are against VDD or VSS, that is
signal wires against the landing pads of the rail stacks on M2 to M6, and run 16 showed the router's violations
falling from 63,611 to 38,512 when the stacks were thinned to every fourth. ``flow/rail_stacks.tcl`` keeps rail
i's stack under strap j of its net only where i + j is a multiple of K = round(stack_spacing / p); with
``stack_spacing`` 11.6 um instead of 5.376, K is 8 instead of 4 in both kinds of M7 column.

The run applied that thinning to run 30's ``cts.odb`` with ``scripts/thin_rail_stacks_db.tcl`` (``THIN_SPACING``
11.6, ``THIN_SEGMENT_GAP`` 13.0, since only every fourth stack was left to test), which runs the grid stage's own
script with those two values, and then ran ``make gds FLOW_THREADS=12`` from global route, with the flow's global
and detailed route stages unchanged (reserve 0.10, detailed routing bounded to round 2), from 02:29 to 04:20. The
placement and tree are run 30's; the flow from the grid stage would place on the new grid, and that was not run.
The script stops with FAIL on a ``flow/rail_stacks.tcl`` that lacks one of the two lines it replaces (tried once,
on a copy without the ``segment_gap`` line). It removed 11,480
of 26,489 VDD stacks and 11,522 of 26,581 VSS stacks. ``make pdn`` of the changed ``flow/rail_stacks.tcl`` on the
floorplan of the same RTL keeps the same numbers, 15,009 VDD and 15,059 VSS stacks of 95,353 and 95,756.

.. list-table::
   :header-rows: 1

   * - stage
     - run 30
     - run 34
   * - global route
     - no overflow; -578.6 ps, -1,047.4 ns, hold -43.9 ps (estimates)
     - no overflow; -655.2 ps, -1,070.1 ns, hold -25.9 ps (estimates), 20 minutes
   * - violations after rounds 0, 1 and 2
     - 243,994, 107,540, 99,865
     - 209,666, 81,445, 76,842 (25, 24 and 24 minutes)
   * - of these on M3 after round 2: short, metal spacing, corner spacing
     - 18,186, 7,503, 10,343
     - 12,959, 5,269, 7,624
   * - markers written
     - 58,919
     - 57,777
   * - extracted timing after fill
     - -781.7 ps, -1,443.3 ns, hold -73.9 ps
     - -900.8 ps, -1,406.6 ns, hold -57.9 ps
   * - gaps under the minimum spacing (``scripts/check_spacing.py``, whole GDS)
     - 10,831: M2 1,553, M3 7,461, M4 634, M5 776, M6 404, M7 3
     - 7,670: M2 1,349, M3 5,243, M4 399, M5 449, M6 229, M7 1

As in run 30, every M2 and M3 place of run 34 has an edge of 36 nm or less (``excerpts/run34_spacing.txt``). The
routes differ from run 30's, and none of the eight places of run 30 named in its record has a gap within 0.2 um in
run 34's GDS. The places were not matched against run 34's marker report.

The drop by the flow's analysis (``flow/ir.tcl``, 3 threads) on run 30's placement, with the grid of run 30 and
with the same thinning applied to it by ``scripts/thin_rail_stacks_db.tcl``, both at 132 mW:

.. list-table::
   :header-rows: 1

   * - net
     - every fourth stack
     - every eighth stack
   * - VDD
     - 13.2 mV, 1.89%
     - 14.6 mV, 2.08%
   * - VSS
     - 12.9 mV, 1.84%
     - 14.3 mV, 2.04%

Both are under the limit of 2.5%. The sign-off ir check did not run on either.

The change removes 23% of the router's violations after round 2 and 29% of the gaps, for 0.2 points of drop, so
``flow/rail_stacks.tcl`` now keeps every eighth stack. The gaps that remain are still the router's unresolved
violations after the flow's round-2 bound, and the layout is not fixed.

Not run
-------

The flow from the grid stage with the changed ``flow/rail_stacks.tcl`` (placement and the tree would run again on
the new grid; run 34 kept run 30's); detailed routing beyond round 2 on any of these databases; sign-off's drc,
routing, lvs and ir on run 34's layout; a routed picture of run 34 (``doc/layout_routed.png`` is run 30's).
