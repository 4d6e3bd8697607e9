RTL changes after the freeze
============================

The RTL was frozen with ``rtl/`` as it stood at commit 6b3f4c5, which is the RTL of run 8. This record keeps the
reason and the figures of each later change, in order. The layout of runs 11 and 12, as the sign-off run 13
measures it, has a die of 391.014 x 246.240 um (96,283.3 um2) and a core of 386.694 x 241.920 um (93,549.0 um2).
The figures that the README gave before (391.068 and 386.748 um wide) are one placement site (54 nm) wider:
``flow/floorplan.tcl`` sizes the core from the synthesized cell area, so the width moves by a site when synthesis
changes, and the outline is not yet held fixed by the flow.

A later RTL change needs a reason from a report, a review or a failing test, written in its commit. The first such
change holds ``alf_sample_last`` low while no beat is offered, because the four-state reset simulation failed on
the frozen RTL. Run 8 does not include it, and runs 10 to 16 do.

The second change builds non-ADDB mode (commits f4f2986 to 4c9a800), because the bench run ``nonaddb_order`` failed
on the frozen RTL, as ``signoff/pending`` had listed since the first full pass; those commit messages do not state
that reason. Synthesized with it, the design has 241,198 cells, and the floorplan stage sizes the core at 435.402 x
272.160 um and the die at 439.722 x 276.480 um (121,574.3 um2), a clean clone of 26e7d8f before placement. The
outline above is that of the layouts of runs 11 to 16, which predate the change.

The third change (commit a309dc9) adds side-column stores to the HTDF engine, because design review finding R3-1
measured about 1,655 cycles a unit on a legal pattern of split units; it adds 2,157 flops.

The fourth (commits faf4f1c to 28f4189, ca91843 and 7eccda4) reschedules the non-ADDB row pass and the HTDF's
top-ring fetch, because finding R3-2 measured units over 1,000 cycles with ``MODE.addb`` clear; it adds 494 flops,
and 7 more since.

The fifth (commits 92e6d1d to 735b525) shortens the paths that run 17's placed timing named: the width tests are
registered at the picture start, the draining unit's record is registered, the row filter's input stages and the
line-buffer write word load every cycle, the HTDF engine's output block tests are registered, and the row filter
forms its outputs for both signs and selects late (22 flops, no cycle added). Synthesized at 735b525, the design
has 252,206 cells and misses by 220.5 ps at 7,244 endpoints with pin loads only (1,040.1 ns in all), against 293.0
ps and 1,446.6 ns for run 17's netlist; the row filter's writes into the row registers remain
(runs/excerpts/synth_path_groups_735b525.txt). No layout has these changes yet.

On the RTL of 735b525 the floorplan stage sizes the die at 446.742 x 281.070 um (125,565.8 um2) and the core at
442.422 x 276.750 um (122,440.3 um2), in CI on a clean clone of 57cc8e0. On the RTL of 473f744 it sizes the die at
451.710 x 284.040 um (128,303.7 um2) and the core at 447.390 x 279.720 um (125,143.9 um2), in CI on a clean clone
of 473f744. On the RTL of 976f5be, with all nine changes, it sizes the die at 452.196 x 284.310 um (128,563.8 um2)
and the core at 447.876 x 279.990 um (125,400.8 um2), in CI on a clean clone of 976f5be, where the synthesized
netlist has 266,997 cells and misses by 34.6 ps at 170 endpoints with pin loads only
(runs/excerpts/synth_path_groups_976f5be.txt).

The sixth change (commits 0bbd4ff to 237ef32) shortens the HTDF engine's and the chroma filter's groups in the
synthesized timing of 735b525: the lanes' inverse transform takes fixed operand signs, the accumulators hold the
rounding offset before each first slot and the output sum is clipped by a late select, the lane windows are
selected by a one-hot copy of the slot, the fallback request's block tests run beside the missing-sample search,
and the chroma filter selects its clipped delta in the apply stage (38 registers more in the netlist, no cycle
added: every bench run prints the same lines at the same cycles). Synthesized at 237ef32, the design has 250,220
cells and misses by 278.4 ps at 7,202 endpoints (1,330.3 ns in all). The HTDF engine's violating endpoints go from
311 to 209 and their total from 19.5 to 10.5 ns, with the worst at the lane inputs (-230.9 against -169.7 ps), the
chroma filter's from 49 to 9 (worst -102.3 to -51.0 ps), and the output sum of the engine meets with 271.3 ps to
spare (runs/excerpts/synth_path_groups_237ef32.txt).

Note that these groups take their delay from the worst path of the whole netlist. Synthesis maps the flat design in
one ABC run, which gives up speed for area on every path up to the delay of its worst one, so while the row pass
misses by more than 200 ps the other groups move by tens of ps from one netlist to the next with no change in their
own logic (the row pass itself went from -220.5 to -278.4 ps with its RTL unchanged). Synthesized alone with the
same settings, the chroma filter meets with 250.8 ps to spare, and misses by 313.2 ps once a 16-by-8-bit divider is
mapped in the same run. The luma filter's groups (-148.2 and -175.1 ps at 237ef32) have this cause only: alone it
meets with 192.6 ps to spare, so its RTL is unchanged.

The seventh change (commits d81a24a to c650625) gives the row pass's filters a result stage, because the filter and
the 17-column write into the row registers in one cycle were the largest group of 735b525's synthesized timing
(about 6,100 endpoints) and of run 17's placement. Every reader of the row registers takes a result that is still
in the stage from it, so the schedule is unchanged (every bench run prints the same cycles, and the inner units of
``suco_strips`` take 869 to 903 cycles with ``MODE.addb`` clear). The chroma QP of each loaded block is mapped once
and kept with the row, which takes the threshold lookup off the segment pick. With the sixth and seventh changes,
the synthesized netlist of 473f744 has 265,753 cells and misses by 45.2 ps at 593 endpoints with pin loads only
(7.0 ns in all), all of them in the row pass's filter stages and picks except two
(runs/excerpts/synth_path_groups_473f744.txt). No layout has these changes yet. Run 18 placed the RTL of 735b525
and shows a second structural group, which synthesis with pin loads does not: about 3,800 endpoints from
``drain_bank`` through a deep bank condition and a wide buffer tree into the row pass's load enables, up to -704.4
ps (runs/excerpts/run18_place_path_groups.txt).

The eighth change (commit 9108432) registers the row pass's bank and unit record in the unit control, because run
18 placed that group, whose condition compared ``drain_bank`` with the pass's bank offset before it selected the
record fields. The register loads the bank selected after each edge, so it holds the same value in every cycle and
no cycle moves. Synthesized at 9108432, the design has 269,299 cells and misses by 28.2 ps at 51 endpoints with pin
loads only (0.3 ns in all, runs/excerpts/synth_path_groups_9108432.txt), and ``drain_bank`` reaches none of the
group's endpoints. The move of the current row into ``prev_*`` is still selected by the pass's end condition, about
12 gate levels deep, which drives about 4,200 loads, so the placed group is expected to shrink but not to close.

The ninth change (commits 964dff3 to 9febccc) shortens phase A and the line-buffer jobs, because ``make rate-
pictures`` measured units over 1,000 cycles at the picture's edges (design review L-11, and the non-ADDB corner of
R3-2). An HTDF slot issues in the cycle its last ring samples are in the engine's output register, the row-15 and
column-15 jobs write the second half of a 2x2 group while the next group issues, and the fill goes on to the next
unit of a picture without an idle state. Every unit of the 256x256 pictures then takes at most 999 cycles in ADDB
mode and 999 with ``MODE.addb`` clear, every output beat matches the model, and ``workload`` averages 922 cycles
(runs/excerpts/rate_pictures_9febccc.txt). Synthesized at 9febccc (before the eighth change was merged), the design
has 270,133 cells and misses by 8.0 ps at 9 endpoints with pin loads only
(runs/excerpts/synth_path_groups_9febccc.txt), a figure that moves by tens of ps between netlists, since synthesis
maps the flat design in one run.

The tenth change (commits ac68735 to 5eb3e2e) follows the bench's new checks of the interface and of the unit limit
(design review L-12, L-14 and L-15). The fill takes the programmed set only once the bank of a picture's first unit
is free, the counts and ``picture_active`` follow the transfer of the last beat at the output port, with a
picture-end flag beside the last flag in the output link, and an HTDF slot issues from the fallback register in the
cycle its data arrives. The bench passes 16 of 16 on 5eb3e2e (15 of 16 on 91b150c, 13 of 16 on int5), unit (2,0)
of ``htdf_extremes`` takes 986 cycles against 1,017, ``make rate-pictures`` passes 24 of 24 with 998 cycles at the
worst unit, and ``make rate-nonaddb`` passes. The change adds two flops for the second link flag and a two-bit
count of pictures in flight, drops the two registered drain-end flags, and adds a select of the fallback register
at each of the 36 ring positions of the lane inputs. On 5eb3e2e ``signoff run --only lock,design,bench,mutants``
catches 28 of 30 mutants and 20 of 20 in control logic. The survivors are a stuck bit of the row pass's record read
in the transpose stage and a stuck bit of the column compare of ``out_match`` in the HTDF engine, which, like the
compare mutants of design review I-9, can move only cycles. ``signoff run --only coverage`` reaches 99.5% of lines
and 99.0% of branches. The change has not been synthesized or timed.

A later change (commit e9d2e80) takes a ``COMMIT`` that the register port executes at the edge of a picture start
with that picture, because design review L-18 found that the RTL carried it over to the next picture against the
interface. The port flags the write in its execution cycle, and the take ORs the flag with ``COMMIT`` pending, so no
flop is added. ``make formal`` proves the take at that edge and fails on a copy with the old take. The bench passes
16 of 16 on e9d2e80 (``signoff run --only lock,design,bench -j 2``), and
``signoff run --only mutants,coverage -j 2`` catches 30 of 30 mutants and 20 of 20 in control logic and reaches
99.5% of lines and 99.1% of branches. The take's enable, about 50 flops of the taken set, now also starts at the
held request address, on a path that the 1.0 ns bound between ``cfg_clk`` and ``clk`` constrains. The change has not been
synthesized or timed.
