Run 30: metal spacing of the routed layout of fb04277
=====================================================

What ran
--------

``make gds FLOW_THREADS=12`` in a checkout of fb04277, whose RTL, constraints and flow stages are those of CI of
37bcaf7, from 18:38 to 22:34 on 2026-12-26. Synthesis, floorplan and grid came from a ``make pdn`` of the same
content in the main checkout (``FLOW_THREADS=14``), whose build folder was copied; the content stamps matched, so
placement was the first stage that ran in the checkout. The flow's route stage bounds detailed routing to round 2
(``flow/detail_route.tcl``).

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - time
     - result
   * - synthesis, floorplan, grid
     - 18:45
     - 7 minutes
     - die 427.086 x 268.650 um, 51.8% start
   * - placement
     - 20:01
     - 75 minutes
     - -290.5 ps, -225.0 ns (run 29's figures)
   * - scan stitching, clock tree
     - 20:48
     - 47 minutes
     - -168.7 ps, -169.0 ns, hold +9.0 ps (run 29's figures, estimates)
   * - global route
     - 21:08
     - 20 minutes
     - no overflow; -578.6 ps, -1,047.4 ns, hold -43.9 ps (estimates)
   * - detailed route, rounds 0 to 2
     - 22:25
     - 77 minutes
     - 243,994, 107,540 and 99,865 violations after rounds 0, 1 and 2; 58,919 markers written
   * - final (fill, netlists, extraction), GDS
     - 22:34
     - 9 minutes
     -

Metal spacing of the whole die
------------------------------

``scripts/check_spacing.py`` (2f76d9b) measured the run's ``build/flow/final.gds`` with every place listed
(``--listed -1``, 106 s). It finds 10,831 places where two metal edges are closer than the layer's minimum spacing
(``excerpts/run30_spacing.txt``):

.. list-table::
   :header-rows: 1

   * - layer
     - limit
     - places
     - gaps
     - places with an edge of 36 nm or less
   * - M2
     - 18 nm
     - 1,553
     - 2 to 17 nm, median 8
     - 1,553
   * - M3
     - 18 nm
     - 7,461
     - 1 to 17.8 nm, median 9
     - 7,461
   * - M4
     - 24 nm
     - 634
     - 1 to 23.8 nm
     - 269
   * - M5
     - 24 nm
     - 776
     - 2 to 23.2 nm
     - 291
   * - M6
     - 32 nm
     - 404
     - 1 to 31 nm
     - 56
   * - M7
     - 32 nm
     - 3
     - 10 nm
     - 3

Every M2 and M3 place has a short edge: a line end of 18 nm, a jog or the end of a via pad. Among them are the
eight places at (2.889, 96.636), (4.761, 89.124), (180.514, 165.216), (191.625, 176.580), (205.965, 70.299),
(219.937, 71.574) and (196.117, 211.680) um on M3 and (207.999, 121.383) um on M2. The check lists each of them,
within 5 nm of those points, with gaps of 7 to 14 nm.

Cause
-----

``scripts/spacing_router_match.py`` compared the places with the detailed router's marker report of this run
(``build/flow/reports/drt_violations.rpt``):

- 8,713 of the 10,831 places lie within 50 nm of a router marker on the same layer (Metal Spacing at 7,290 of
  them, end-of-line spacing at 3,176, end-of-line keep-out at 1,713, Short at 911). Of these, 5,344 have VDD or
  VSS among the marker's nets: signal wires against the rail stacks' landing pads, as in run 16.
- Seven of the eight places above lie at router markers (Metal Spacing, with end-of-line markers at five). The
  place at (196.117, 211.680) um has none in the report.
- The other 2,118 places have no marker in the report. The router writes at most 10,000 markers of a type, and
  five types reached that cap (Short, Metal Spacing, Corner Spacing, end-of-line keep-out and Rect Only), so
  these places may be among the markers left out. Whether the router sees them was not settled.

So the gaps are, as far as the report shows, the detailed router's unresolved violations after round 2, which
the flow keeps so as to reach the GDS in one working day (``signoff/pending``, detailed_routing). The router left
99,865 violations in this run, on 234,997 globally routed nets, against 38,512 in run 16 (RTL of 94f6724, before
non-ADDB mode).

A first measurement streamed the routed database from a folder outside ``build/flow``. The technology file gives
the LEF paths relative to that folder, so no LEF was read, every default-width wire came out as a path of zero
width (1,244,610 on M3), and the check found only 1,827 places, between vias and supply shapes. The check now
fails a layer that holds such paths (2f76d9b).

Sign-off drc
------------

``signoff run signoff/gloucester_dbf.toml --only drc --seed 6 -j 4`` with its own ``--out`` ran on this layout in
the checkout of fb04277 (22:38 to 23:00). It ends SIGNOFF PARTIAL with drc open: the deck ran on 233 of the die's
1,161 windows of 10 um, and 26 judged rules are broken with 7,892 markers (for example M5.AUX.3 2,828, M3.S.6 1,782,
M5.S.1 442 and M2.S.6 333); 184,007 markers in 19 rules that stock blocks break too are not judged. Its markers
include others within 1 um of (2.889, 96.636) um, so that place lies in a window it read, but none on M3 within
0.1 um of it, and it reports no M2.S.1 or M3.S.1 marker at all. The whole-die check measures a 14 nm gap between M3
edges of 40 and 18 nm at that place.

Not run
-------

The sign-off command's routing and lvs checks on this layout, the router's checker afresh (which would list every
marker, without the cap), and the other sign-off checks. No change to the flow was made or tried in this run.

A ``detailed_route`` call on run 30's routed database (outside the flow, ``-droute_end_iter 8``, 10 threads),
started at 22:31 to see whether rounds after round 2 remove these gaps, kept the routed wires: it counted 84,524
violations after its round 0 and the same after its round 1, about 10 minutes a round. Called on a routed database,
the router changed nothing in two rounds, so further rounds cannot be judged that way; the call was stopped in its
round 2. Whether more rounds of the flow's own route stage remove the gaps has not been run.
