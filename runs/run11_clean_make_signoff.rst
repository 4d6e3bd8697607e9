Run 11: make signoff from a clean checkout
==========================================

Run 11 is ``make signoff`` in a clean clone of commit 551db39, started at 14:05 on 2026-12-22 on an empty build
folder, with ``FLOW_THREADS=12``. Unlike runs 8 and 10 it was not continued by later flow commits: every stage from
synthesis to the GDS ran once, from the scripts of 551db39. The RTL is that of run 10 (the frozen RTL with the
``alf_sample_last`` fix). Two changes since run 10 are in it:

- ``flow/scan_stitch.tcl`` buffers every scan input at its pin and gives each ``cfg_clk`` scan input a buffer of
  its own (551db39).
- ``constraints/shift.sdc`` and ``capture.sdc`` start the test-mode crossing bound at the registers (f0d1f28).
  The clone was pulled to ad0ac52 at about 17:00, while detailed routing ran, so that the sign-off stage read these
  constraints. The pull changed only those two files and ``signoff/pending``, which no flow stage reads.

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - time
     - result
   * - synthesis
     - 14:10
     - 5 minutes
     - 139,373 cells, as in run 10
   * - floorplan, grid
     - 14:11
     - 1 minute
     -
   * - placement
     - 14:51
     - 40 minutes
     - WNS -17.9 ps, TNS -0.31 ns (as run 10); SLVT 12.3%
   * - scan stitching
     - 14:52
     - 1 minute
     - 16 chains, 16 scan-input port buffers and 74 ``cfg_clk`` SI buffers; WNS -40.1 ps
   * - clock tree
     - 15:10
     - 18 minutes
     - WNS -57.8 ps, TNS -0.45 ns, hold +8.5 ps, 14,665 hold buffers (estimates)
   * - global route
     - 15:20
     - 10 minutes
     - no overflow; WNS -322.5 ps, TNS -151.8 ns, hold -124.8 ps (estimates)
   * - detailed route, to round 2
     - 17:04
     - 102 minutes
     - 63,611 violations, no antenna violation
   * - final (fill, netlists, extraction), GDS
     - about 17:10
     - 6 minutes
     - WNS -385.9 ps, TNS -327.5 ns, hold -111.8 ps (extracted)

Synthesis to the GDS took about 3 hours 5 minutes. The placement and the clock tree's estimates equal those that
the same scripts gave on run 10's placement, since the stages repeat exactly at a fixed thread count.

Constraints and scan
--------------------

On the stitched database the chains trace clean (``scripts/check_floorplan.tcl`` on ``scan.odb``, 33 checks,
the check of ``make ci``). ``signoff run --early`` on the placed database first failed with the constraints of
ef399ce, which bounded the two test-mode reset paths to the 10 ns tester cycle:

.. code-block:: text

   FAIL  sdc          31 of 33 items passed, 311 s
           fail limits/shift: set_max_delay: 10 (at most 1)
           fail limits/capture: set_max_delay: 10 (at most 1)

The locked limits allow no bound longer than one core period. In f0d1f28 the crossing bound starts at each
clock's registers instead, so ``rst_n`` into the ``cfg_clk`` registers and ``cfg_rst_n`` into the ``clk`` side of
the register port are timed against the tester cycle, and register-to-register crossings keep 1 ns. The same
early run then passed (``sdc`` 33 of 33, ``constrained`` 26 of 26, ``exceptions`` 3 of 3, longest bound 1 ns).
Timed on the stitched database in shift mode, the worst path from ``rst_n`` into ``cfg_clk`` reaches
``u_register_port.u_core_reset_sync.stage_q[0]`` with 5,341.6 ps of slack, and the worst register crossing from
``clk`` into ``cfg_clk`` keeps its 1 ns bound (801.5 ps of slack, estimates).

Clock tree and routes
---------------------

With the ``cfg_clk`` scan inputs behind their own buffers, hold repair no longer delays the register port's
crossing into ``clk``: the tree's worst setup estimate is -57.8 ps (run 10: -101.2 ps), and at global route
-322.5 ps and -151.8 ns (run 10: -366.9 ps and -197.7 ns). Detailed routing left nearly what it left in run 10
(``excerpts/run11_detail_route.txt``):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 164150.
   [INFO DRT-0199]   Number of violations = 70587.
   [INFO DRT-0199]   Number of violations = 63611.
   [INFO DRT-0267] cpu time = 18:43:44, elapsed time = 01:42:17, memory = 28786.43 (MB), peak = 35942.18 (MB)

On the extracted layout (``excerpts/run11_final_timing.txt``) the worst setup path runs inside the luma edge filter,
from ``apply_ap[3]`` to ``lines_out[353]``, launched at 499.1 ps of clock latency and captured at 394.3 ps, with
single gates of 207.7 ps and 214.6 ps on nets that the unfinished route leaves long. Hold misses by up to 111.8 ps,
at HTDF lane registers fed from ``u_htdf_engine.patch``.

Own checks
----------

``make signoff`` ran the own checks beside the full sign-off run (``build/own_checks.log``):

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

The full ``signoff run --record`` started at about 17:10, beside the own checks, and a second run with
``--only slack,sdc,constrained,exceptions,clocks`` (own ``--out``, ``-j 4``) started beside it at 17:13 to judge the
timing checks sooner. By 18:45 the full run had judged these (``build/signoff/full``; the clone has no lock to
compare, so lock is N/A there); it had not yet judged routing, ir, clocks, sdc, constrained, exceptions, levels,
goals and faults, so ``runs/signoff.csv`` is not recorded:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   lock         (no locked limits to compare in the clone)
   PASS  size         2 of 2 items passed, 56 s
   PASS  design       14 of 14 items passed, 64 s
   PASS  structure    7 of 7 items passed, 79 s
   OPEN  coverage     1 of 2 items passed, 89 s
   OPEN  bench        15 of 16 items passed, 94 s
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 175 s
   OPEN  mutants      0 of 1 items passed, 232 s
   OPEN  gatesim      22 of 24 items passed, 340 s
   OPEN  lvs          6 of 7 items passed, 980 s
   OPEN  drc          3 of 26 items passed, 1088 s
   OPEN  rtl          4 of 6 items passed, 1831 s
   PASS  placement    4 of 4 items passed, 3416 s
   PASS  power        4 of 4 items passed, 4202 s
   PASS  grid         7 of 7 items passed, 4247 s
   PASS  crossings    11 of 11 items passed, 4468 s
   OPEN  electrical   1 of 19 items passed, 4760 s
   PASS  parasitics   3 of 3 items passed, 4760 s
   OPEN  slack        38 of 54 items passed, 4770 s
   PASS  corners      14 of 14 items passed, 4771 s
   PASS  macros       11 of 11 items passed, 4899 s

The ``--only`` run ended PARTIAL after 4,491 s:

.. code-block:: text

   OPEN  slack        38 of 54 items passed, 2947 s
   PASS  constrained  26 of 26 items passed, 4488 s
   OPEN  clocks       18 of 24 items passed, 4488 s
   PASS  exceptions   3 of 3 items passed, 4488 s
   PASS  sdc          33 of 33 items passed, 4489 s

Bench, coverage, mutants and gatesim are open only on the non-ADDB run. Structure now passes with the unread
inputs listed. LVS traces 844 shorts (VDD to VSS among them) and DRC breaks 23 of 26 judged rules, the router's
unfinished violations. Setup misses by 367.3 ps at func SS (3,545 endpoints, 272.3 ns; run 10 -410.3 ps) and by
65.4 ps at TT; hold by 94.7 ps at SS and 103.4 ps at FF. The shift and capture miss of 4.24 ns from ``rst_n`` is
gone; their worst setup is now -82.3 ps at SS on the register-port crossing from ``request_address_q[5]`` into
``response_rdata_q[1]``, within its 1 ns bound. Minimum pulse width misses by up to 7.4 ps (43.7 ps in run 10).
Clocks miss on port skew (119.7 ps at FF against 50 ps, 5 of 466 port registers; 130 in run 10) and clock slew
(477.1 ps at 236 clock pins against 60 ps). Electrical finds 2,149 pins over the slew limit at SS and one output
over its capacitance limit; six of its items were not printed and were not read. Every miss is in
``signoff/pending``.

Trials beside the run
---------------------

Two trials ran on run 11's databases at 1 to 3 threads while it routed. Neither is in the flow.

- Static drop with denser light M7 columns: the grid rebuilt on run 11's placement with the light columns at a
  2.016 um pitch (27% of M7 per rail instead of 20%) and solved with the default activity (``flow/ir.tcl``'s
  method) gave a worst drop of 44.2 mV on VDD and 43.3 mV on VSS, against 50.1 mV and 53.8 mV with the grid as
  built. Scaled to the workload's 27.9 mV that is about 24.6 mV, still above the 17.5 mV limit, so denser light
  columns alone do not close the drop. Making the columns over the two edge-record macros heavy failed in the grid
  generator (PDN-0185, no room for the last heavy column at the east edge).
- Leaf clusters of at most 20 sinks within 40 um (instead of 30 within 80), the rest of ``flow/cts.tcl`` as it
  is, on run 11's stitched database at 3 threads: before repair the setup estimate was -160.2 ps (-135.0 ps in
  the run), after repair -5.0 ps, but hold repair stopped after 1,391 buffers with 7,018 endpoints found and
  -147.2 ps left (RSZ-0064, worst at the reset synchronizers' second stages), against 14,665 buffers and +8.5 ps
  in the run. Why hold repair stopped early was not analysed, and whether shorter leaf nets lower the clock slew
  on the routed layout, where the leaf nets lie on M2 and M3, needs a route, which was not run.
