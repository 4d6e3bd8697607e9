# Gloucester-DBF

Gloucester-DBF is the in-loop filter block of an EVC main-profile decoder for an 8K TV SoC. It takes
reconstructed 10-bit 4:2:0 samples in 64x64 units with 64 bits of coding information per 4x4 block, applies the
Hadamard transform domain filter (HTDF) to the luma CUs that the standard selects, deblocks luma and chroma edges
eight lines per cycle, and sends the filtered picture to the adaptive loop filter. It is implemented flat on a
seven-layer ASAP7 stack (signals on M2 to M7) at 1.0 GHz, with 18 single-port SRAM macros.

![Placed layout](doc/layout_place.png)

The picture shows the placed block (run 6, commit 6b3f4c5): SRAM macros in blue, standard cells in grey. The
luma line buffer stands on the north wall in mirrored pairs, the working buffer and the chroma line buffer on the south wall, the
two edge-record macros stacked at the east end, and the logic in the central band.

## Targets and results

Figures are from the run and commit named in each row. The design is not signed off: no routed database exists
yet, and the rows marked open are listed in `signoff/pending`.

| target | limit | measured | run, commit | status |
|---|---|---|---|---|
| core clock, SS 0.63 V 100 C, OCV 5%, 30 ps | 1.0 GHz, WNS no worse than -50 ps at placement | -21.3 ps, TNS -0.41 ns | run 6 (CI placement), 6b3f4c5 | met at placement; routed timing open |
| throughput, sustained workload | at most 1,000 cycles per unit | 955 | bench `workload`, 6b3f4c5 | met |
| throughput, 64x64 intra CUs (inner units) | at most 1,000 | 892 | bench `narrow_bigcu`, 6b3f4c5 | met |
| bench on the RTL | every run passes | 11 of 12 (non-ADDB run fails) | `make ci`, 6b3f4c5 | open |
| mutants | 26 of 30 and 14 of 20 | 30 of 30 and 20 of 20 over the 11 ADDB runs | `signoff --only mutants` on a copy of design.json without the non-ADDB run, 6b3f4c5 | open (the check needs all runs) |
| coverage | 90% of lines and branches | 99.1% lines, 98.3% branches over the 11 ADDB runs | `signoff --only coverage` on the same copy, d2f7a9e | open (the check needs all runs) |
| SLVT share | at most 35% of cells | 10.8% | run 6, 6b3f4c5 | met |
| starting utilization, outline 1.6:1 | 52% | 51.8%, core 386.3 x 241.7 um (aspect 1.599) | run 6, 6b3f4c5 | met |
| cells | about 50,000 placed | 143,089 placed (139,373 after synthesis, run 3) | run 6, 6b3f4c5 | open |
| static IR drop per rail | at most 2.5% | 3.80% VDD, 3.66% VSS (estimate, default activity) | run 2 | open |
| core insertion delay | at most 350 ps | no clock tree yet | | open |
| hold at SS and FF | met | -190 ps on reg_* inputs before the clock tree (ideal clocks) | run 6, 6b3f4c5 | open |
| constraints and taps (`signoff --early`) | PARTIAL with nothing failing | placement, sdc, constrained, exceptions pass | run 6, 6b3f4c5 | met |
| floorplan and scan targets (own check) | pass | 15 checks pass; chains not stitched yet | run 6, 6b3f4c5 | met |
| routing, DRC, LVS, antennas, GDS without V7/M8/V8/M9 | clean | not reached | | open |

## Status

Closed: the specification and interface (doc/), the reference model and cycle model (model/), the full RTL with
all 18 macros at full size, the self-checking testbench with its generated cases, constraints for the func, shift
and capture modes, the seven-layer stack script, synthesis, floorplan, power grid and placement stages, the
floorplan check, and CI.

Open:
- Non-ADDB deblocking (`sps_addb_flag` clear) is not in the RTL. The model computes it and the bench run
  `nonaddb_order` fails, so the mutant check cannot run on the full bench yet.
- The cell count is nearly three times the plan (HTDF engine and the eight-line luma filter).
- The IR-drop estimate is over the 2.5% limit at the tool's default activity.
- Scan stitching, the clock tree, routing, GDS and a full `signoff` run have not been done. Gate-level simulation,
  equivalence and crossings have not been run. Coverage and mutants were measured only over the eleven ADDB runs,
  with a copy of design.json that leaves out the non-ADDB run, since the sign-off checks need every run to pass.
- 128x128 CTUs are not supported: units must arrive in raster order of 64x64 units (integration notes).
- The decoder's intra prediction needs the HTDF-filtered right column and bottom row of each filtered CU, and this
  block has no port to return them. This is an open system item (integration notes).

## Building and testing

You need the installed tools of this machine: `signoff` (the sign-off command, required; only its SIGNOFF PASS
signs the design off), OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, OpenROAD, Yosys with
read_slang, Verilator, Icarus Verilog, KLayout's Python module in `$PYTHON_EXE`, Python 3 with NumPy, and GNU make.

The test command is `make ci`. It runs the bench on the RTL through `signoff run --only lock,design,bench`, the
flow to the placed database, the floorplan and scan target check, and `signoff run --early` on the placed
database. `.ci/run` checks the tools and calls it. On this machine it took 62 and 75 minutes with 12 threads (runs 6 and 5),
most of it in placement.

Other targets: `make cases` regenerates the bench cases from the model, `make model` runs the model's own checks,
`make platform` generates the seven-layer platform under `build/`, `make synth`, `make floorplan`, `make pdn` and
`make place` run the flow stages (each stage saves a database under `build/flow/` and reruns only when the content
of its inputs changes), `make ir` estimates the static drop, and `make picture` draws the layout.

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench and SRAM simulation models |
| `model/` | reference model, case generator, cycle model |
| `tests/cases/` | generated bench cases (with their generator in `model/`) |
| `constraints/` | SDC for the func, shift and capture modes |
| `flow/` | stack script, ORFS settings, floorplan, grid and placement stages |
| `scripts/` | the project's own checks and the layout picture |
| `signoff/` | sign-off configuration, locked limits, `signoff/pending` |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and run records |
