Run 12: make signoff with a complete sign-off run
=================================================

Run 12 is ``make signoff`` in a clean clone of commit 71f50bc, started at 21:08 on 2026-12-22 on an empty build
folder, with ``FLOW_THREADS=12`` and ``SIGNOFF_JOBS=12``. Its flow scripts, constraints and RTL are those of run
11 (551db39 with the sign-off constraints of f0d1f28); 71f50bc only passes ``-j 12`` to the sign-off run, so that
the whole run fits one working session. The clone was not pulled or changed while the run went on.

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - time
     - result
   * - synthesis
     - 21:15
     - 7 minutes
     - 139,373 cells, as in run 11
   * - floorplan, grid
     - 21:16
     - 1 minute
     -
   * - placement
     - 22:08
     - 52 minutes
     - WNS -17.9 ps, TNS -0.31 ns, 52% utilization (as run 11)
   * - scan stitching
     - 22:09
     - 1 minute
     - WNS -40.1 ps
   * - clock tree
     - 22:32
     - 23 minutes
     - WNS -57.8 ps, TNS -0.45 ns, hold +8.5 ps (estimates)
   * - global route
     - 22:47
     - 15 minutes
     - no overflow; WNS -322.5 ps, TNS -151.8 ns, hold -124.8 ps (estimates)
   * - detailed route, to round 2
     - 00:33
     - 106 minutes
     - 164,150, 70,587 and 63,611 violations after rounds 0, 1 and 2; no antenna violation
   * - final (fill, netlists, extraction), GDS
     - 00:39
     - 6 minutes
     - WNS -385.9 ps, TNS -327.5 ns, hold -111.8 ps (extracted)

Synthesis to the GDS took 3 hours 31 minutes, 26 minutes more than run 11: placement, the tree, global route and
detailed route shared the machine with the global-route trial below (3 threads). Every figure equals run 11's, as
the stages repeat exactly at a fixed thread count.

Why detailed routing stops short
--------------------------------

Three measurements were taken beside the run, each by a committed script.

``scripts/drt_summary.py`` on the router's marker report (``excerpts/run12_drt_summary.txt``; the router writes
at most 10,000 markers of a type, so 45,869 of the 63,611 are listed): shorts, corner spacing, metal spacing and
end-of-line keep-out each fill their 10,000, and M3 (18,407) and M2 (11,112) hold most of the markers. 19,174
markers (41.8%) have VDD or VSS among their sources, 9,526 of them on M3 and 5,437 on M6. The densest 20 um
square, at x 120 to 140 um and y 80 to 100 um, holds 5,131 markers: it lies on the north-west corner of the
working-buffer macro ``u_work_wide_0`` (x 137.4 to 170.6 um, top at 86.2 um), where its pin column on the west edge
ends beside ``u_work_narrow_0``. Seven of the next eleven squares lie around it (x 100 to 200 um, y 60 to 120 um);
four lie under the north wall's ``u_luma_line_wide_2`` (x 220 to 280 um, y 120 to 160 um).

``scripts/supply_shapes.tcl`` on the grid (``excerpts/run12_supply_shapes.txt``): the grid joins the M1 rails to
the M7 straps with 105,875 via stacks (211,550 V1 cuts, two a stack; this record first gave the cut count as the stack count), one at each crossing of a strap and a rail, and each leaves a landing pad on
M2 to M6; the M7 straps cover 65.6% of the core and the macro grids' M6 straps 10%. A stack every 0.27 um along
every strap puts a column of pads on M3 and M5 under each strap.

``scripts/grt_reserve_trial.tcl`` on a copy of the tree's database, with reserves of 0.5 on M2, 0.4 on M3 and 0.2
above in place of the flow's 0.10 (``excerpts/run12_grt_reserve_trial.txt``): after 50 extra rounds (2 hours 14
minutes) 99 overflows remain in all, with M2 and M3 at 48% and 49% use. The block does not lack tracks overall.

Taken together, the router's misses are local: pads of the supply stacks on M2 and M3 beside cell pins, and the
pin region of the working buffers. The next routing attempt should thin the stacks (fewer strap-rail
connections, each checked against the drop limit) and keep logic off the working buffers' pin corners; neither was
tried in this run.

Own checks
----------

``make signoff`` ran the own checks beside the full sign-off run (``build/own_checks.log``); all had ended by
01:30, with the results of run 11:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``scripts/check_floorplan.tcl`` on ``final.odb``
     - PASS, 33 checks; placed utilization 53.9%
   * - ``scripts/check_insertion.tcl``
     - FAIL: ``clk`` registers 352.5 to 546.5 ps (mean 411.2, skew 194.0 ps), macros 329.7 to 482.5 ps, macro
       offsets -74.7 to +85.2 ps (mean -4.7, plan -50), ``cfg_clk`` 70.2 to 73.1 ps; 15 buffer levels
   * - ``scripts/check_vt_mix.tcl``
     - PASS, SLVT 12.4% of 159,231 cells
   * - ``scripts/check_utilization.tcl``
     - reported: 51.8% at the start, 53.9% routed
   * - ``scripts/count_cells.tcl``
     - 159,231 standard cells, 16,902 flops, 14,665 hold buffers, 804 clock buffers, 292 port buffers
   * - ``scripts/check_gds_layers.py``
     - PASS, no shape on V7, M8, V8 or M9
   * - ``scripts/reset_sim.py``
     - PASS on the final netlist, no control output unknown after any reset
   * - ``scripts/scan_shift.py``
     - PASS, all 16 chains shift 1,154 cycles on the final netlist

Sign-off
--------

The full ``signoff run -j 12 --record`` started at 00:40, beside the own checks (``build/signoff/full``; the clone
has no lock to compare, so lock is N/A there). By 02:31 it had judged every check but routing, levels and goals:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   lock         (no lock folder beside that clone, so nothing was compared)
   PASS  size         2 of 2 items passed, 60 s
   PASS  structure    7 of 7 items passed, 85 s
   PASS  design       14 of 14 items passed, 88 s
   OPEN  coverage     1 of 2 items passed, 103 s
   OPEN  bench        15 of 16 items passed, 104 s
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 174 s
   OPEN  mutants      0 of 1 items passed, 187 s
   PASS  placement    4 of 4 items passed, 324 s
   OPEN  gatesim      22 of 24 items passed, 339 s
   PASS  grid         7 of 7 items passed, 375 s
   PASS  crossings    11 of 11 items passed, 457 s
   OPEN  lvs          6 of 7 items passed, 861 s
   OPEN  drc          3 of 26 items passed, 1094 s
   OPEN  rtl          4 of 6 items passed, 1681 s
   PASS  macros       11 of 11 items passed, 1805 s
   PASS  power        4 of 4 items passed, 3583 s
   PASS  parasitics   3 of 3 items passed, 4396 s
   OPEN  electrical   1 of 19 items passed, 4396 s
   OPEN  slack        38 of 54 items passed, 4402 s
   PASS  corners      14 of 14 items passed, 4402 s
   OPEN  ir           0 of 2 items passed, 5932 s
   PASS  exceptions   3 of 3 items passed, 6607 s
   PASS  constrained  26 of 26 items passed, 6607 s
   OPEN  clocks       18 of 24 items passed, 6608 s
   PASS  sdc          33 of 33 items passed, 6608 s

Every item that failed is one of run 11's, with run 11's figures, and each matched its row in ``signoff/pending``:

- slack: setup -367.3 ps at func SS (3,545 of 36,649 endpoints, 272.3 ns), -65.4 ps at TT (88 endpoints); hold
  -94.7 ps at SS, -98.9 ps at TT and -103.4 ps at FF (486 endpoints); minimum pulse width -7.4 ps at FF (14 clock
  pins); shift and capture setup -82.3 ps at SS on the register port's crossing into ``response_rdata_q``.
- electrical: 2,149 pins over the 320 ps slew limit at SS, 1,284 at TT and 1,091 at FF (worst ``_198859_/A``, 1.111
  ns at SS), and one output at 56.6 fF against 46.08 fF, in each mode.
- clocks: port skew 105.8 ps at SS, 113.2 ps at TT and 119.7 ps at FF (5 of 466 port registers); clock slew 477.1
  ps at TT at 236 of 16,902 clock pins.
- ir: 3.98% (27.9 mV) on VDD and 4.30% (30.1 mV) on VSS at ``u_edge_line_1`` (run 10's figures; the grid is
  unchanged). ``doc/ir_map_vdd.png`` is redrawn from this run's voltages (``make ir-map``).
- drc 3 of 26, lvs 844 shorts, rtl 4 of 6, and the non-ADDB run in bench, coverage, mutants and gatesim.

The routing check traced the GDS tile by tile, one tile at a time (about 10 to 30 minutes each); it was on its
sixth tile at 02:31 and had not ended when this record was written, nor had levels, goals and the run's verdict,
so ``runs/signoff.csv`` is not recorded from run 12 either. A full sign-off run of this layout takes more than two
hours after the GDS, and with the flow's 3.5 hours more than one working session.

