Run 16: fewer rail stacks in the heavy columns
==============================================

Cause
-----

After two rounds of detailed routing, run 12 left 63,611 violations, 41.8% of the listed markers touched VDD or
VSS, and the band's heavy M7 columns held 3.5 times as many markers per area as its light ones
(``run12_full_signoff.rst``, ``run13_complete_signoff.rst``). ``flow/pdn.tcl`` joins every M1 rail to every M7
strap of its net with a via stack, 105,875 in all (211,550 V1 cuts, two a stack), which in a heavy column puts a
landing pad on M2 to M6 every 1.344 um along each rail. Removing whole straps' stacks (trial A of run 13) takes
the current off those straps, because a strap without stacks carries none, and M7 carries all the current north
and south.

Fix
---

``flow/rail_stacks.tcl`` runs after ``pdngen``. In a heavy column, rail i keeps its stack under strap j of its net
only where i + j is a multiple of 4. Every strap thus still draws current from every fourth rail, and each rail
reaches a stack every 5.376 um, where the M1 rail's own drop is well under a millivolt. Three variants were
judged on run 12's layout before the flow took one (``excerpts/run16_grid_variants.txt``):

.. list-table::
   :header-rows: 1

   * - variant
     - stacks removed
     - worst drop VDD, VSS (flow estimate)
     - detailed route round 0
   * - as built (run 12)
     - 0
     - 47.6, 51.3 mV
     - 164,150 in 34 minutes
   * - D: every column, K 4 heavy and 2 light
     - 65,255
     - 56.3, 59.0 mV (east end)
     - 113,580 in 20 minutes
   * - E: heavy columns only
     - 36,952
     - 48.1, 56.8 mV (a short rail beside a macro at (300.3, 176.0) um)
     - not run
   * - F: heavy columns only, both ends of every rail segment kept
     - 35,708
     - 48.1, 52.0 mV
     - see run 16 below

Variant D showed that the stacks cause much of the router's trouble, but its light columns include the east end,
where the worst drop of the block lies. Variant E left a rail segment between two macros with no stack near its
end (26.5 mV there as built, 56.8 mV in E). Variant F keeps both end stacks of each rail segment and the light
columns whole, and costs 0.5 mV on VDD and 0.7 mV on VSS at the worst pin. It is the one in the flow (commit
665a1d4). The drop figures are the flow's estimate (``flow/ir.tcl``) at the default activity, which reads about
1.7 times the sign-off figure.

Run 16
------

Run 16 reran the flow from the grid stage (``make gds`` at 12 threads), with synthesis and the floorplan of run
12, from 11:27 to 13:57 on 2026-12-23. Placement, scan stitching and the clock tree gave run 12's figures, since
the grid stage's change does not reach them.

.. list-table::
   :header-rows: 1

   * - figure
     - run 12
     - run 16
   * - global route overflow
     - none
     - none
   * - setup, hold at global route (estimate)
     - -322.5, -124.8 ps
     - -352.8, -116.6 ps
   * - detailed route rounds 0, 1, 2
     - 164,150, 70,587, 63,611
     - 130,878, 45,509, 38,512
   * - detailed route time (rounds 0 to 2, 12 threads)
     - 1 hour 46 minutes
     - 1 hour 16 minutes
   * - markers touching VDD or VSS (``scripts/drt_summary.py``)
     - 41.8% of the 45,869 listed
     - 39.9% of 38,512 (all listed)
   * - setup, hold in the final stage (extracted)
     - -385.9, -111.8 ps
     - -369.3, -95.2 ps

After round 2 (``excerpts/run16_route_rounds.txt``):

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Corner Spacing      31    537      0   4921      0   1158      0   1348      0     32      0      1
   Metal Spacing        0    619      0   2597      0    269      0    497      0   4967      0      5
   Short                0   1829    128   5865     12    497      7    134      3    102      0      1
   eolKeepOut           0   5545      0   2123      0   1032      0    484      0    206      0     15

The stacks that remain still account for 8,298 supply markers on M3 and 5,057 on M6. The M6 markers lie over
the macros. There the macro grid joins each macro's M4 supply stripes to the M7 straps by stacks whose M6
enclosure, 0.544 um by 0.054 um, counts as wide metal and needs 72 nm to a neighbour, and the router leaves M6
wires 69 nm from it (for example beside ``u_chroma_line_narrow_0`` at (42.38, 17.21) um). These are the next
causes to remove: the macro grid's stacks on M6, and the light columns' stacks in the band away from the east
end.

Sign-off checks on the layout
-----------------------------

``signoff run signoff/gloucester_dbf.toml -j 8 --only routing,drc,lvs,ir,grid`` ran on this layout from a
checkout of 665a1d4, 14:01 to 14:47 on 2026-12-23 (``excerpts/run16_signoff_layout.txt``). It ends SIGNOFF
PARTIAL with grid passing and routing, drc, lvs and ir open, each failing item on a row of ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - check, figure
     - run 14 (run 12's layout)
     - run 16
   * - routing: router checker's markers
     - 62,960 in 41 rules
     - 37,896 in 40 rules
   * - routing: traced shorts, opens
     - 11,193, none of 162,004 nets
     - 6,282, none of 162,004 nets
   * - drc: judged markers in the 200 sampled windows
     - 6,516 (23 of 26 rules broken)
     - 2,667 (23 of 26 rules broken)
   * - lvs: shorts
     - 844
     - 752
   * - ir: worst drop VDD, VSS
     - 3.98%, 4.30%
     - 3.98%, 4.30%, unchanged, at ``u_edge_line_1`` in a light column
   * - grid
     - 7 of 7
     - 7 of 7

Not run
-------

Rounds after round 2, and the other sign-off checks on this layout (timing, electrical, clocks, gate-level
simulation and the rest), which take about 1.5 hours more. The layout keeps the RTL and synthesis of run 12, so
neither the array names of run 15 nor non-ADDB mode are in it.
