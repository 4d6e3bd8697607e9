# Gloucester-DBF

Gloucester-DBF is the in-loop filter block of an EVC main-profile decoder for an 8K TV SoC. It takes
reconstructed 10-bit 4:2:0 samples in 64x64 units with 64 bits of coding information per 4x4 block, applies the
Hadamard transform domain filter (HTDF) to the luma CUs that the standard selects, deblocks luma and chroma edges
in both the ADDB and the non-ADDB mode of the main profile, and sends the filtered picture to the adaptive loop
filter. It is implemented flat on a seven-layer ASAP7 stack (signals on M2 to M7) at 1.0 GHz, with 18 single-port
SRAM macros. The specification is `doc/specification.rst`, the ports and registers are in `doc/interface.rst`, and
what the chip must provide is in `doc/integration.rst`.

![Placed layout, run 29](doc/layout_place.png)

Placed layout of run 29 (RTL of 37bcaf7, `make picture`): the luma line buffer on the north wall, the working
buffer, chroma line buffer and edge-record macros on the south wall, and 228,179 cells in the band between them and
in the channels. The last routed layout is that of run 30 (`doc/layout_routed.png`, `make picture-routed`, RTL of
37bcaf7, detailed routing bounded to round 2).

## Status

The block is **not signed off**. Every miss is listed in `signoff/pending` with its figure and cause.

The RTL with both deblocking modes passes every bench run, the mutant and coverage bars, the formal check of the
`COMMIT` take and the 1,000-cycle limit on every unit of the full-size pictures that the specification holds to it,
CUs coded in split-unit order included (CI of 37bcaf7). It synthesizes to 213,420 cells, 194,390 of them counted
by sign-off without buffers and ties (CI of 37bcaf7), against a plan of about 50,000 and a sign-off bar of 75,000.
At that size placement alone takes over an hour, and `make signoff` has not run to its end in one go. The steps
toward the specification's cell budget (the HTDF ring from stores addressed by position with each window issued
once, lanes as butterflies with one accumulator per own sample, the row pass on the window filters with its current
luma row as a chain and its line words from column pairs, the column-63 HTDF stores in spare line-buffer words,
edge filters that share adders, test magnitudes against the table entries and serve ADDB transfers four lines a
cycle) took the generic count from 250,473 to 148,846. The HTDF engine now keeps a right, a left and a spare side
column per block row, so that CUs coded in split-unit order find their ring samples without reads from the working
buffer (design review L-27). Right-first CU pairs took up to 1,120 cycles a unit without them. They add about 8,000
generic cells, to 156,309 (`make unit-cells` on 2a95e36, runs/unit_cells.rst). The two rows of 17 blocks of the row
pass and the HTDF engine's ring stores and accumulation remain most over budget. Seven mutants of the draw survive,
four in the row pass's registered row end (L-25) and three in the side column stores (L-29), each with an argument
that no stimulus kills it. A review of the side column stores found no fault (L-27), and reviews of the earlier
steps found no RTL fault and four document or range faults, now fixed (L-19 to L-21, L-24).

Run 30 took the RTL and flow of fb04277 to the GDS (`make gds`, 12 threads, 3 hours 56 minutes), with detailed
routing bounded to round 2 as the flow's route stage has it; the router left 99,865 violations. The project's metal
spacing check (`make check-spacing`, one of the own checks) reads the whole GDS, where the sign-off deck reads
sampled windows, and finds 10,831 places on M2 to M7 where two metal edges are closer than the layer's minimum
spacing: 1,553 on M2, 7,461 on M3 and 1,817 on M4 to M7. Every M2 and M3 place lies at a short edge (a line end, a
jog or a via pad). 8,713 places lie at markers of the router, 5,344 of them against VDD or VSS, and
the rest have no marker in its report, which it cuts at 10,000 markers of a type. As far as that report shows, they
are the router's unresolved violations, and they remain until detailed routing runs to its end (runs/run30_routed_spacing_fb04277.rst).
Runs 31 to 34 tried three changes on run 30's databases (runs/run31_34_spacing_attempts.rst). Keeping every eighth
rail stack instead of every fourth (run 34, `flow/rail_stacks.tcl` now has it) took the violations after round 2
to 76,842 and the gaps to 7,670 (M2 1,349, M3 5,243), with the drop by the flow's analysis at 2.08% against the
limit of 2.5%. A graded global-route reserve cost 521 ps of estimated setup (run 32), and rerouting the nets of the
router's markers rerouted the whole die and left more violations (run 33). The flow from the grid stage with the
new thinning has not run; run 34 applied it to run 30's clock-tree database.

The clock tree is a designed structure. On the placement of 37bcaf7's RTL (run 29) it reaches the registers in
272.0 to 335.6 ps and the macros 42.4 ps ahead of their registers on average, estimated before routing, and setup
repair leaves -168.7 ps with 1,375 hold buffers. Regrouping the scan chains by clock leaf and freeing the kit's delay
cells for hold repair took the hold buffers from 7,055 to 1,342 on af6bd97's placement (run 27). The grid is sized for the specification's 132 mW (run 22: 1.79% and 1.77% by the
flow's analysis on run 18's placement, not signed off); run 25 routes run 23's placement globally with no overflow.
The layout work of the closure follows on the smaller netlist.

Closed:
- specification, interface, reference model and cycle model; the RTL of all units at full size with 18 macros;
- the self-checking testbench with generated cases, mutants and coverage in CI; throughput in both modes;
- constraints for the func, shift and capture modes, with the rule that a capture cycle never pulses both `clk` and
  `cfg_clk` (integration notes, Clocks); the seven-layer stack script; every flow stage from synthesis
  to GDS, scan stitching; the project's own checks, among them a metal spacing check of the whole GDS whose
  self-test runs in CI; a full sign-off run on a routed layout of the ADDB-only RTL
  (run 14, SIGNOFF OPEN).

Open, with the run that last measured each:
- cell count and die area (the outline of the RTL freeze is now a sign-off goal);
- setup and hold timing (run 30: -578.6 ps and -43.9 ps at global route; -168.7 ps after the tree, run 29), clock
  insertion delay, macro clock lead and hold buffers (run 29, estimated before routing);
- detailed routing and DRC (run 34: 76,842 router violations after round 2, and 7,670 gaps under the minimum
  spacing in the whole GDS; run 30: 99,865 and 10,831), LVS (run 16), static IR drop (run 12);
- the gate-level bench on a final netlist with non-ADDB mode, and `make signoff` in one go;
- hand-off views from a routed layout (`make check-views` has run only on a copy of run 18's globally routed
  database, run 21).

## Targets and results

Each figure comes from the run and commit in its row. Runs 11 to 16 are layouts of the RTL of 94f6724, before
non-ADDB mode; runs 18 and 20 work on the RTL of 735b525, with non-ADDB mode (run 20 on a copy of run 18's placed
and stitched database); CI figures are from `.ci/run` on a clean clone of the commit named. Run records are in
`runs/`. Run 23 places a first merge of the redesign steps (da75610), and run 25 routes that placement globally.
Run 30 is `make gds` on a checkout of fb04277, whose RTL is that of CI of 37bcaf7. Run 34 starts from run 30's
clock-tree database with every eighth rail stack kept, as the grid stage now builds it. The
survivors of earlier mutant draws and their analysis are in design review I-9 and L-16.

| target | limit | measured | run, commit | status |
|---|---|---|---|---|
| core clock setup, SS 0.63 V 100 C, OCV 5% | 1.0 GHz, 30 ps uncertainty | -578.6 ps at global route | run 30, fb04277 | open |
| hold at SS and FF | met, 8 ps uncertainty | -43.9 ps at global route | run 30, fb04277 | open |
| throughput, every unit of 256x256 pictures, both modes | at most 1,000 cycles per unit | 1,000 worst unit (ADDB corner of each picture), 998 with `MODE.addb` clear, 48 of 48 runs on eight pictures | CI, 37bcaf7 | met, no margin (L-26) |
| throughput, sustained workload | at most 1,000 cycles per unit | 892 average | bench `workload`, CI, 37bcaf7 | met |
| cells | at most 75,000 synthesized, buffers and ties aside (1.5 times the plan of 50,000) | 194,390 (213,420 in all), 2.59 times the bar | CI, 37bcaf7 | open |
| die area | at most 96,283.3 um2 | 114,736.7 um2 (die 427.086 x 268.650 um) | CI floorplan, 37bcaf7 | open |
| bench on the RTL | every run passes | 16 of 16 | CI, 37bcaf7 | met |
| `COMMIT` taken by a picture that starts at its execution edge | proved | proved, with a cover trace | `make formal`, CI, 37bcaf7 | met |
| mutants | 26 of 30 and 14 of 20 | 27 of 30 and 16 of 20 | CI, 37bcaf7 | met (7 survivors listed, L-25 and L-29) |
| coverage | 90% of lines and branches | 99.6% lines, 99.2% branches | CI, 37bcaf7 | met |
| gate-level bench | every run passes | 12 of 12 runs from all four starts on the synthesized netlist | `signoff run --only gatesim` on the CI netlist of 37bcaf7 | open (no final netlist) |
| core insertion delay | at most 350 ps | 335.6 ps worst register, estimated after the tree | run 29, 37bcaf7 | open (not routed) |
| macro clock lead over interface registers | about 50 ps | 42.4 ps mean (14.2 to 55.0), estimated | run 29, 37bcaf7 | open (not routed) |
| hold buffers | recorded (aim under 3,000) | 1,375 | run 29, 37bcaf7 | recorded |
| SLVT share | at most 35% of cells | 6.0% placed | run 18, 7d27d6a | met |
| starting utilization | 52% | 51.8% | CI floorplan, 37bcaf7 | met |
| clock skew at port registers | at most 50 ps | 119.7 ps | run 11, 551db39 | open |
| clock slew | at most 60 ps | 477.1 ps | run 11, 551db39 | open |
| slew, capacitance, fanout | within limits | 2,149 pins over the slew limit at SS | run 11, 551db39 | open |
| routing | no overflow, no violation | no overflow; 76,842 violations after round 2 | run 34, run 30's tree with every eighth rail stack | open |
| DRC | no class of error beyond a stock block's | 7,892 judged markers in 26 broken rules, on 233 of the die's 1,161 windows (`--seed 6`) | run 30, fb04277 | open |
| metal spacing of the whole GDS, M2 to M7 (own check, `make check-spacing`) | no gap under the layer's minimum spacing (18 nm on M2 and M3) | 7,670 places: M2 1,349, M3 5,243, M4 399, M5 449, M6 229, M7 1 | run 34, run 30's tree with every eighth rail stack | open |
| LVS | clean | 752 shorts | run 16, 665a1d4 | open |
| GDS without V7, M8, V8, M9 | no shape | none | run 12, 71f50bc | met |
| antennas | clean | 0 violations | run 12, 71f50bc | met |
| static IR drop per rail at the workload | at most 2.5% | 4.30% (VSS) | run 12, 71f50bc | open |
| equivalence, synthesized to final netlist | pass | 6 of 6 | run 12, 71f50bc | met |
| no control output unknown after reset | pass | pass on the final netlist | run 12, 71f50bc | met |
| scan chains shift end to end | every chain | 16 of 16 | run 12, 71f50bc | met |
| early sign-off run on the grid database | no failure | sdc, constrained, exceptions, placement pass | CI, 37bcaf7 | met |

The insertion delay is counted from the start of the clock edge at the SDC's driving cell, so it includes the 49 ps
of the port driver. The design is flat, so the sign-off command's timing across levels does not apply.

The RTL changes since the freeze at 6b3f4c5, with their reasons and figures, are in
`runs/rtl_changes_after_freeze.rst`, and every run in `runs/runs.rst`.

## Building and testing

You need the installed tools of this machine: `signoff` (the sign-off command, required; only its SIGNOFF PASS
signs the design off), OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, OpenROAD, Yosys with
read_slang, SymbiYosys (`sby`) with Yices, Verilator, Icarus Verilog, KLayout's Python module in `$PYTHON_EXE`,
Python 3 with NumPy, and GNU make.

The test command is `make ci`, which `.ci/run` calls after checking the tools. It runs the bench, mutants and
coverage on the RTL (`signoff run --only lock,design,bench,mutants,coverage`), the formal check of the `COMMIT`
take (`make formal`), the self-test of the metal spacing check on small layouts with and without known gaps
(`make check-spacing-test`), the non-ADDB rate of the split-unit strips (`make rate-nonaddb`), the unit intervals of
256x256 pictures in both modes with long output stalls (`make rate-pictures`), then synthesis, floorplan and grid,
the floorplan check (`make check-grid`) and the early sign-off run on the grid database (`make early-grid`). At the
present cell count placement takes too long for CI, so CI stops at the grid. `.ci/run` on clean clones of 37bcaf7
(1,589 s) and f72bc3b (1,487 s) passed with an empty HOME, with the same figures. `.ci/run` on clean clones of
3d75164 (1,382 s) and 2f76d9b (1,458 s), which add the spacing check and its self-test and change no RTL, test case
or flow stage, passed with those figures again and the self-test passing. The commits after 2f76d9b up to c2802f2
change only documents, run records, the routed layout picture and `signoff/pending`. `.ci/run` on a clean clone of
cc2d7e6, whose grid stage keeps every eighth rail stack, passed with an empty HOME in 1,584 s with the same figures
(bench 16 of 16, mutants 27 of 30 and 16 of 20, coverage 99.6% of lines and 99.2% of branches, formal, the spacing
self-test, rate-nonaddb 828 and 902, rate-pictures 48 of 48, the grid checks and the early-grid run). The commits
after cc2d7e6 add `scripts/thin_rail_stacks_db.tcl`, which CI does not run, and change only run records,
`signoff/pending` and this file.

`make signoff` rebuilds everything from a clean checkout to the GDS, runs the project's own checks and the full
sign-off run, and records `runs/signoff.csv`.

| target | what it does |
|---|---|
| `make bench`, `make mutants`, `make coverage` | sign-off bench checks on the RTL |
| `make formal` | proof that a `COMMIT` executed at a picture start is taken by that picture, on the register port and unit control (a few seconds) |
| `make rate-pictures`, `make rate-nonaddb` | unit intervals on full-size pictures, outside the sign-off command |
| `make cases`, `make model` | regenerate the bench cases from the reference model, run the model's checks |
| `make unit-cells` | generic cell count of each unit against the specification's budget |
| `make synth` ... `make gds` | flow stages (synth, floorplan, pdn, place, scan, cts, grt, route, final, gds); each saves a database under `build/flow/` and reruns only when the content of its inputs changes |
| `make own-checks` | the project's own checks on the final layout |
| `make check-spacing`, `make check-spacing-test` | every metal gap of the whole GDS on M2 to M7 against the minimum spacing (`scripts/check_spacing.py`, one of the own checks), and its self-test |
| `make views`, `make check-views` | hand-off views in `build/views/` (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, the SDC of each mode), and the check of the views against each other, the GDS and the interface |
| `make path-groups`, `make ir`, `make picture`, `make picture-routed`, `make ir-map` | violating paths by group, drop estimate, layout pictures, drop map |

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench, SRAM models, netlist testbenches for the reset and scan simulations |
| `formal/` | formal check of the `COMMIT` take (SymbiYosys) |
| `model/` | reference model, case generator, cycle model, full-size picture generator |
| `tests/cases/` | generated bench cases (generator in `model/`) |
| `constraints/` | SDC for the func, shift and capture modes |
| `flow/` | stack script, ORFS settings and the flow stages |
| `scripts/` | the project's own checks, counts and pictures |
| `signoff/` | sign-off configuration, locked limits, `signoff/pending` |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records and excerpts |
