Runs 13 and 14: complete sign-off runs on run 12's layout
========================================================

Run 12 (``make signoff`` in a clean clone of 71f50bc, ``run12_full_signoff.rst``) built the routed and streamed
block and ran the own checks, but its sign-off run was not carried to its end. Its build folder
was kept. Runs 13 and 14 are the full ``signoff run signoff/gloucester_dbf.toml -j 12 --record`` on that build
folder, started in the project's checkout with ``build/`` pointing at it. Between 71f50bc and the commits of
these runs only documents, run records, analysis scripts and ``signoff/pending`` changed, none of which the flow
reads, so the layout, the netlists and the constraints are run 12's. Neither run rebuilt or changed a flow result.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - started, ended
     - verdict
   * - 13
     - 464e6e3
     - 04:00 to 06:30 on 2026-12-23 (2 hours 29 minutes)
     - SIGNOFF FAIL: 16 checks pass, routing fails and had no row in ``signoff/pending``, 11 are open
   * - 14
     - 986292f (the routing row added)
     - 06:37 to 08:58 on 2026-12-23 (2 hours 21 minutes)
     - SIGNOFF OPEN: 16 checks pass, 12 are open, each failing item on a row of ``signoff/pending``; exit 0

Run 13
------

Run 13 was the first sign-off run of this block in which every check was judged. Its console, check by check
(``excerpts/run13_signoff_console.txt`` has it with the failing items):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 56 s
   PASS  structure    7 of 7 items passed, 90 s
   PASS  design       14 of 14 items passed, 93 s
   OPEN  coverage     1 of 2 items passed, 98 s
   OPEN  bench        15 of 16 items passed, 103 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 184 s
   PASS  equiv        6 of 6 items passed, 198 s
   OPEN  mutants      0 of 1 items passed, 248 s
   OPEN  gatesim      22 of 24 items passed, 445 s
   OPEN  drc          3 of 26 items passed, 1181 s
   PASS  grid         7 of 7 items passed, 1311 s
   OPEN  rtl          4 of 6 items passed, 1829 s
   PASS  crossings    11 of 11 items passed, 2330 s
   OPEN  electrical   1 of 19 items passed, 3918 s
   PASS  parasitics   3 of 3 items passed, 3922 s
   OPEN  slack        38 of 54 items passed, 3929 s
   PASS  corners      14 of 14 items passed, 3930 s
   PASS  power        4 of 4 items passed, 4117 s
   OPEN  lvs          6 of 7 items passed, 4792 s
   PASS  constrained  26 of 26 items passed, 5831 s
   PASS  exceptions   3 of 3 items passed, 5831 s
   OPEN  clocks       18 of 24 items passed, 5831 s
   PASS  sdc          33 of 33 items passed, 5831 s
   PASS  macros       11 of 11 items passed, 5960 s
   OPEN  ir           0 of 2 items passed, 6828 s
   FAIL  routing      5 of 46 items passed, 8910 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF FAIL gloucester_dbf (not signed off): 16 passed; failed: routing; open: bench, coverage, mutants,
   gatesim, rtl, ir, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels,
   faults, record

Every open item repeats run 11's and run 12's figures (slack -367.3 ps setup at func SS and -103.4 ps hold at FF,
port skew 119.7 ps, clock slew 477.1 ps, drop 3.98% and 4.30%, 844 shorts in lvs, drc 3 of 26 rules, rtl 4 of 6,
the non-ADDB run in bench, coverage, mutants and gatesim). The new figures are these:

- routing, the check that run 12 had not finished: the router's own checker, run afresh on the database, finds
  62,960 markers in 41 rules on M1 to M7 and V2 to V6. The largest are shorts on M3 (9,162) and M2 (4,220),
  end-of-line keep-out on M2 (7,662) and M3 (3,483), corner spacing on M3 (7,599), M5 (2,598) and M4 (1,924), and
  metal spacing on M6 (6,766) and M3 (4,184). The trace of the GDS finds 11,193 shorts (lvs, which traces to the
  cells' pins, counts 844 shorted nets) and no open among 162,004 signal nets; no wire lies outside the die and no
  net uses a layer above M7. The check took 2 hours 28 minutes, most of it in the router checker's five strips at
  a tile of 17 um (18 to 23 minutes each while the timing checks ran); the strips at 21 and 13 um took 1 to 3
  minutes each once they ran alone.
- electrical, read in full from ``report.json``: every slew and capacitance item of the shift and capture modes
  equals the func mode's (2,149 pins over the 320 ps slew limit at SS, 1,284 at TT, 1,091 at FF; one output at
  56.6 to 56.8 fF against 46.08 fF); ``port_buffers`` passes.
- figures written to ``runs/signoff.csv``: 140,175 synthesized cells, die 96,283.3 um2 (391.014 x 246.240 um),
  core 93,549.0 um2, cell area 20,710.1 um2, 1,805,725 um of signal wire, 157.9 mW at the workload, setup slack
  -0.367 ns and hold slack -0.103 ns.

The verdict was FAIL and not OPEN only because the routing check had no row in ``signoff/pending``: the project's
own ``detailed_routing`` row described the router's result, but no row had the check's key. Commit 986292f adds
``gloucester_dbf:routing`` with the figures above, and run 14 repeats the run with it.

Run 14
------

Run 14 ran the same full sign-off run on the same build folder at 986292f, with the routing row in
``signoff/pending``, from 06:37 to 08:58 (``excerpts/run14_signoff_console.txt``). It ended ``SIGNOFF OPEN
gloucester_dbf (not signed off): 16 passed; open: bench, coverage, mutants, gatesim, rtl, routing, ir, drc, lvs,
slack, clocks, electrical``, with exit 0. Every figure and every item text equals run 13's (the bench's
simulation time aside), and the 14 figures that it wrote to ``runs/signoff.csv`` are run 13's to the last digit,
so the committed file stands for both runs. The checks ran in another order (routing started 21 minutes in,
the timing checks after an hour), which made the run 8 minutes shorter.

Where the router's violations lie
---------------------------------

``scripts/column_density.tcl`` sorts the band between the two macro walls (y 86.16 to 160.08 um) by the grid's M7
column type and counts the cells and pins of the tree's database and the router's markers after round 2
(``excerpts/run12_column_density.txt``):

.. list-table::
   :header-rows: 1

   * - columns
     - band area
     - cell area
     - pins per um2
     - markers per 100 um2
     - markers with VDD or VSS, per 100 um2
   * - heavy (strap pairs every 1.344 um)
     - 13,982.7 um2
     - 42.9%
     - 17.77
     - 174.6 (24,413)
     - 67.1 (9,384)
   * - light (every 2.688 um)
     - 14,601.7 um2
     - 41.2%
     - 17.41
     - 50.4 (7,355)
     - 16.0 (2,342)

With the same cell and pin density, the heavy columns of the band hold 3.5 times as many markers as the light
ones, and 4.2 times as many against the supply. The heavy columns give each rail a via stack to M7 every 1.344 um
along the row, with landing pads on M2 to M6, where the light ones give one every 2.688 um. The band does not need
the heavy density: the heavy columns are heavy for the macros' current, which leaves through the walls to the
straps' ends.

A trial beside run 13, not yet routed
-------------------------------------

``scripts/stack_thinning_trial.tcl`` removes, in the heavy columns only, the stacks under every second strap of
each net (``STEP_UM=2.688``), and only under straps that the macro grid also joins, so that no strap is left
without a connection. On run 12's placed database it removed 24,301 of the 105,875 stacks (145,806 vias and 48,602
of the min-area shapes that the grid centres on them). The flow's own drop estimate (``flow/ir.tcl``, TT, default
activity, macros at the specification's power) then rose from 6.81% to 7.02% on VDD and from 7.33% to 7.78% on VSS,
with the mean drop from 15.6 to 17.1 mV (``excerpts/run13_thinning_ir_estimate.txt``): the stacks' vias carry a
part of the current, so the thinning costs about a tenth of the mean drop, and the sign-off drop (3.98% and
4.30%, already over 2.5%) would rise by a similar share. The estimate's absolute figures are not the sign-off's
(default activity in place of the workload's), only the change is read from it.

The trial's routing step (round 0 of detailed routing on the thinned copy of the global route's database, to
compare with run 12's 164,150 violations after round 0) was started after run 13 and stopped after a minute,
because run 14 needed the memory: the router takes 33.5 GB and the sign-off run up to 23 GB of the machine's 47.
It has not been run.

Beside run 14, a second variant (``CUT_BAND=1``) thins only where the markers are: the heavy columns' thinned
straps lose their stacks and their M7 in the band, and keep both over the walls, so that the band has the light
columns' straps and stacks everywhere and the macros keep the heavy straps to the die edges. A strap is thinned
only if each of its two wall parts keeps a via of its own (without that rule, three strap parts in the macros'
halos were left joined to nothing but their feed point, and the drop solver stopped on them). It removed 15,764
stacks (94,584 vias). ``scripts/ir_compare.py`` compares the flow's estimates of the three grids
(``excerpts/run14_grid_variants_ir.txt``):

.. list-table::
   :header-rows: 1

   * - grid
     - worst VDD drop
     - worst VSS drop
     - band mean (VDD)
     - walls mean (VDD)
   * - as built
     - 47.6 mV
     - 51.3 mV
     - 20.43 mV
     - 15.24 mV
   * - thinned over the full height
     - 49.1 mV
     - 54.5 mV
     - 23.07 mV
     - 17.21 mV
   * - thinned and cut in the band only
     - 48.9 mV
     - 52.6 mV
     - 21.84 mV
     - 15.65 mV

In this estimate the worst pin lies in the band's light column at x 344 um, which none of the variants changes,
and it still rises by 1.3 mV with the band cut, since the rails share the band's current between the columns.
Over the walls the band cut raises the mean drop by 0.41 mV, the full-height thinning by 1.97 mV. After run 14, round 0 of detailed routing ran on the band-cut
variant (12 threads, 24 minutes, 32.3 GB; ``excerpts/run14_band_cut_round0.txt``): 144,015 violations against run
12's 164,150 after round 0, 12.3% fewer, and fewer at every tenth of the round (37,743 against 43,244 at 30%,
75,540 against 86,306 at 60%). Of its listed markers in the band, the heavy columns now hold 135.4 per 100 um2 and
the light ones 103.2 (34.8 and 19.1 against the supply). Later rounds were not run, and the full-height variant
was not routed.
