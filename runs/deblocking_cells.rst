Cells of the deblocking units
=============================

These counts come from a generic Yosys synthesis of the whole design with the hierarchy kept, the same script
on every commit (``read_verilog -lib`` of stubs for the two macros and the clock-gate cell, ``read_slang`` of
``rtl/*.sv`` with ``--top gloucester_dbf --keep-hierarchy``, ``synth -top gloucester_dbf``, ``stat``, about 4
minutes). A module's figure is its own logic, without its submodules. The same script on an unchanged module
moves by up to about 200 cells from one run to the next (the HTDF engine, which no commit here touches, gave
51,172 to 51,462).

Where the transpose stage's cells go
------------------------------------

On main (RTL of ce1e1bf), the transpose stage's own logic has 119,965 cells, 16,819 of them flip-flops. The next
table splits a synthesis of the transpose stage alone (120,058 cells, same script with ``--top
transpose_stage``). Each combinational cell is counted with the registers whose inputs it reaches, and split
evenly where it reaches several groups.

.. list-table::
   :header-rows: 1

   * - group
     - cells
     - of them flip-flops
   * - row registers, luma (two rows of 17 blocks, their load, result and move paths)
     - 28,202
     - 5,440
   * - segment picks and limits into the row pass's own filter lanes
     - 23,956
     - 586
   * - line-buffer, margin, corner and tail words of the row pass
     - 17,522
     - 2,742
   * - the row pass's own filter lanes and result registers
     - 15,581
     - 560
   * - row registers, chroma
     - 13,080
     - 2,720
   * - write-back to the bank (17-to-1 select of 240 bits)
     - 9,656
     - 248
   * - window gather, staging, drain and output
     - 8,238
     - 3,167
   * - control and the rest
     - 2,675
     - 279
   * - row records, CU indices and chroma QPs
     - 1,150
     - 1,008

About 111,000 cells belong to the non-ADDB row pass and about 8,000 to the windows.

Where the filters' cells go
---------------------------

Each filter was synthesized alone with the same generic script (``read_slang`` of the filter and
``rtl/clock_gate.sv`` with a black box for the clock-gate cell, ``synth -flatten``, ``stat``), then again with one
part cut out by forcing its select off, so that synthesis removes it. The difference is the part's share. Parts
share some logic, so the rows do not add up to the whole. Alone, main's filters give 39,862 and 14,857 cells
against 39,775 and 14,855 in ``make unit-cells``.

.. list-table::
   :header-rows: 1

   * - part
     - luma, 908d17b
     - luma, af42416
     - luma, 66df11f
     - chroma, 908d17b
     - chroma, af42416
     - chroma, 66df11f
   * - whole filter
     - 39,862
     - 34,129
     - 29,350
     - 14,857
     - 14,256
     - 12,185
   * - flip-flops
     - 1,637
     - 1,661
     - 1,703
     - 797
     - 797
     - 829
   * - strong filter (bS 4)
     - 13,151
     - 9,005
     - 6,867
     - 1,968
     - 1,610
     - 1,466
   * - normal filter (bS 1 to 3), decide sums, clips and adds
     - 11,576
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
   * - four-tap filter of the row pass
     - 8,995
     - 6,585
     - 6,512
     - 4,992
     - 4,686
     - 3,832
   * - line tests (alpha, beta, flat sides, near edge)
     - 5,914
     - 5,743
     - 3,979
     - 3,120
     - 3,235
     - 2,299

The column of 66df11f cuts the four-tap filter by holding the registered row bit at 0, and the line tests by
putting one sample bit in place of each test, so that the logic behind the tests stays. The same cuts of
a078089, whose filters are those of af42416, give 7,494 and 5,778 cells for luma and 4,692 and 3,257 for chroma,
so only the four-tap row of luma was cut differently before.

An adder takes about 5 generic cells per bit, so each two-input addition of samples costs 45 to 60 cells.
On main the luma filter forms 36 such additions per line for the strong filter, 12 for the normal filter's
deltas, 8 for the four-tap sum and p1 - q1 with their magnitudes, and 14 adders with their clips for the
outputs, ten of them the four-tap filter's own.

Little time is left for the decide stage. On main's synthesized netlist (SS, pin loads only) its registers meet
with these margins:

.. list-table::
   :header-rows: 1

   * - input into the decide stage's registers
     - slack (ps)
   * - outer samples p3, p2, q2, q3 (a wire from ``lines_in``)
     - 834 to 878
   * - row pass's luma lines 0 to 3 (vertical segment, from registers)
     - 650
   * - row pass's luma lines 4 to 7 (horizontal pick)
     - 30 to 39
   * - row pass's chroma lines and ``row_take_left_in``, ``row_take_right_in``
     - 39 to 138
   * - ADDB sums and tests from ``lines_in``
     - 75 to 200

The horizontal and chroma lines of the row pass therefore leave no room for arithmetic before the register, and
the ADDB sums none for their clips. A first rewrite did both: it moved the four-tap step and the ADDB clips into
the decide stage, kept the strong results in the sample registers and added one step per sample in the apply
stage. It gave 27,168 and 12,415 generic cells, but -443.1 ps synthesized at 3,052 endpoints, and was dropped.

Use of the eight lines
----------------------

Counters in a copy of main's filters outside the repository, on bench runs built by Verilator:

.. list-table::
   :header-rows: 1

   * - run
     - cycles
     - ADDB transfers (share of cycles)
     - of them with 8 lines filtered
     - row transfers (share)
     - of them with both luma segments' limits above 0
   * - ``workload``
     - 8,516
     - 1,022 (12.0%)
     - 930
     - 0
     -
   * - ``pictures``
     - 7,940
     - 540 (6.8%)
     - 328
     - 0
     -
   * - ``addb_random``
     - 5,884
     - 348 (5.9%)
     - 238
     - 0
     -
   * - ``suco`` (``suco``, then ``suco_strips`` with ``MODE.addb`` set and clear)
     - 28,844
     - 1,615 (5.6%)
     - 1,392
     - 10,185 (35.3%)
     - 7,844 (77.0%), one segment in 2,288, none in 53

An ADDB transfer comes in at most one cycle in eight, but 91% of those in ``workload`` filter all eight lines
at once, and a row transfer comes every cycle of the pass with both segments in 77% of them. The ports take and
return eight lines with a fixed latency of two cycles, so a filter of four lines used twice would change the
ports' timing. The eight lines stay.

Changes
-------

- e24b232: the row pass filters on the window filters, which are idle in non-ADDB mode. Their sample and output
  registers take the place of the pass's input and result registers, and the chroma filter forwards a waiting
  edge's shared sample from its own output register.
- e0f47f8: vertical luma segments are filtered in the cycle after their right block arrives, from halves of
  the arriving blocks, and the vertical pick serves chroma only.
- 2a5c7e0: the row keeps each chroma component's row 0 strength instead of its mapped QP.
- f651506: the timing changes below, and the order key and edge tests of each vertical segment are found as its
  right block arrives.
- af42416: the filters share adders between their modes. For a segment with bS 4 the decide stage's three luma
  sums form p2 + p1 + p0 + q0, q2 + q1 + q0 + p0 and p1 + p0 + q0 + q1 with their rounding (the chroma sum the
  strong p0), on the adders of the normal filter's deltas, and the apply stage forms the strong results from
  them with 10 additions a line instead of 36. The four-tap outer step of p1 and q1 shares its adder with the
  normal delta1, half the inner step takes one adder for both signs, and the four-tap sum is kept in carry-save
  form and added out with both signs. The four-tap filter stays in the apply stage, for the reason above.

.. list-table::
   :header-rows: 1

   * - commit
     - ``transpose_stage``
     - ``luma_edge_filter``
     - ``chroma_edge_filter``
     - ``edge_decision``
     - design
   * - ce1e1bf (main)
     - 119,965
     - 34,296
     - 9,982
     - 8,000
     - 250,473
   * - e24b232
     - 105,097
     - 35,513
     - 12,067
     - 8,025
     - 238,786
   * - e0f47f8
     - 100,093
     - 35,501
     - 12,067
     - 7,943
     - 233,626
   * - f651506
     - 101,056
     - 39,717
     - 14,873
     - 8,039
     - 241,949
   * - 908d17b (main, RTL of 6bb3dc9)
     - 100,531
     - 39,775
     - 14,855
     - 8,035
     - 228,383
   * - af42416
     - 100,496
     - 34,186
     - 14,271
     - 8,023
     - 222,176

2a5c7e0 was counted only with the transpose stage as top (transpose stage 102,494 to 101,204 and luma filter
35,515 to 33,632 against e0f47f8 counted the same way). The rows of 908d17b and af42416 are ``make unit-cells``,
whose edge decision and transpose stage moved by run-to-run noise only, since neither changed.

Synthesized timing
------------------

``make synth`` and ``scripts/violating_paths.tcl`` under ``sta`` on ``build/flow/synth.v`` (SS, ``func.sdc``,
pin loads only), then ``scripts/path_groups.py``:

.. list-table::
   :header-rows: 1

   * - RTL
     - worst (ps)
     - endpoints
     - total (ns)
     - cells
   * - 976f5be (main, from ``excerpts/synth_path_groups_976f5be.txt``)
     - -34.6
     - 170
     - -1.0
     - 266,997
   * - e0f47f8
     - -114.5
     - 1,490
     - -71.9
     - not read
   * - f651506
     - -22.0
     - 45
     - -0.3
     - 265,375
   * - e9bc598
     - -17.8
     - 19
     - -0.1
     - 244,428
   * - 0fe79ce
     - -22.4
     - 62
     - -0.5
     - 241,303
   * - 901cc32
     - -45.1
     - 299
     - -3.7
     - 237,712
   * - 908d17b, in the same flow as the next rows
     - -1.9
     - 1
     - -0.0
     - 255,231
   * - first rewrite of the filters, not committed
     - -443.1
     - 3,052
     - -617.2
     - 235,929
   * - luma filter of af42416 before its p1 - q1 with both signs, not committed
     - -25.6
     - 93
     - -0.7
     - 251,414
   * - af42416
     - none (worst +10.6)
     - 0
     - 0.0
     - 250,474
   * - 9c62a2b (merge of the row pass, HTDF, filter and control steps)
     - -56.3
     - 3
     - -0.1
     - 226,279
   * - b56211c (the output transfer registered before the counts)
     - none (worst +21.2)
     - 0
     - 0.0
     - 227,262
   * - af6bd97 (merge of the filter, HTDF and row pass branches with e9d2e80), CI netlist
     - none (worst +15.7)
     - 0
     - 0.0
     - 212,171
   * - a078089 (RTL of b56211c) with ABC's area script (``ABC_AREA = 1``)
     - none (worst +73.0)
     - 0
     - 0.0
     - 224,754

At e0f47f8 the worst group ran from the luma filter's sample registers to its output register (370 endpoints).
The non-ADDB step took its magnitude through a negation and its signed step through the mode select into the clip
adders that it shared with the normal filter, and the strong luma sums were chained to share a partial sum.
f651506 forms the sum with both signs, gives the non-ADDB step adders of its own for both signs, forms the strong
sums apart, clips the ADDB deltas in the apply stage, and registers the chroma order keys at the arrival. Its
worst group is the chroma filter's forwarding select into its output register (29 endpoints, -22.0 ps), then the
luma filter's apply stage (12 endpoints, -9.6 ps).

On e9bc598, 0fe79ce and 901cc32 every violating group starts and ends inside the luma and chroma filters or the
HTDF engine, which these commits do not change, apart from one window path of 901cc32 (``g_slot[].record_q`` to
the edge decision's ``index_chroma``, 1 endpoint, -1.9 ps), which they do not change either. No path from or to
a register of the row pass misses. The filters' groups still move with each flat ABC run: on 901cc32 the worst is
the chroma filter's apply stage from its row samples (41 endpoints, -45.1 ps), then its forwarding select from
``apply_take_left`` (66 endpoints, -40.1 ps) and the luma filter's apply stage (170 endpoints, -38.7 ps), while on
0fe79ce, whose filters are the same RTL, the worst is the forwarding select (27 endpoints, -22.4 ps). The figure of
901cc32 is therefore worse than main's by 23 ps and 254 endpoints with no change in the paths that miss. Two
variants of 901cc32 were synthesized the same way and not committed. With the chain's four-way select of the
horizontal luma lane written as a case statement, the worst was -38.3 ps at 155 endpoints (total -1.4 ns). With
the vertical luma segment's registered block halves of 0fe79ce put back, it was -32.8 ps at 66 endpoints (total
-0.6 ns, worst in the chroma filter's forwarding from its own output register) and 237,670 cells, 42 fewer than
901cc32, so those 240 flip-flops cost nothing after mapping. The worst luma-filter path of 0fe79ce and of 901cc32
runs through about 28 cells in both, with different gates. Up to 0fe79ce the synthesized timing matches main's.

908d17b's own run of the flow gives -1.9 ps at one endpoint, in the chroma filter's apply stage, against -22.0 ps
at 45 endpoints for the same filters at f651506: the flat ABC run moves every group with the worst path. The first
rewrite missed at 306 endpoints from the staging registers into the luma filter's decide stage (-340.0 ps), at 160
into the chroma filter's (-312.4 ps), and on the row pass's late lines through the four-tap step (down to
-415.9 ps), and groups outside the filters moved with them (the row pass's margin words to -329.2 ps). The
intermediate luma filter missed at 44 endpoints of its apply stage, nearly all p1 and q1, whose outer step took
p1 - q1 through two negations and then the mode select. With p1 - q1 formed with both signs, af42416 meets
everywhere. The slack of each filter stage, from the same netlists (worst endpoint of each group of registers):

.. list-table::
   :header-rows: 1

   * - registers
     - 908d17b (ps)
     - af42416 (ps)
   * - luma decide stage
     - 30.0
     - 33.5
   * - luma output register
     - 6.3
     - 10.6
   * - chroma decide stage
     - 38.8
     - 38.0
   * - chroma output register
     - -1.9
     - 19.7

``scripts/path_groups.py`` stops with ``FAIL, no violating endpoint in the file`` on af42416, because it groups
violating endpoints only.

One more step was synthesized and not committed. It gave the four-tap p0 and q0 one adder each for both signs, as
p1 and q1 have, in both filters (luma 33,715 and chroma 13,816 cells alone, 854 fewer than af42416, and 248,151
mapped cells). The sign then selects the limit's complement on the late path of the limit, and synthesis gave
-13.9 ps at 42 endpoints, 40 of them at the filters' output registers and 39 of those on p0 or q0 (bench 16 of
16). It stays out, because af42416 meets on the same paths with 10.6 ps to spare.

On the merge 9c62a2b the only paths that miss run from ``alf_sample_ready`` into the unit and picture counts of
``unit_control`` (3 endpoints, -56.3 ps), because those counts stepped on the port transfer in the same cycle.
b56211c registers the transfer first, and its netlist, which CI of db9e178 also synthesized (227,262 cells), has
no violating endpoint (worst +21.2 ps, ``make synth`` and ``scripts/violating_paths.tcl`` in a worktree of
db9e178).

ABC's area script (``strash``, ``dch``, ``map -B 0.9``, then buffering and sizing) gave the RTL of b56211c 1.1%
fewer cells, 3.7% less cell area (26,277 against 27,287 um2 without the macros, Yosys's ``stat``) and 52 ps more slack than the speed
script's five rounds of restructuring, and ABC took 167 s instead of 391. Its placement (run 24) stopped in
detailed placement on one flop after global placement had diverged, so the flow keeps the speed script and its
effect on placed timing is not known. Of the speed script's 227,262 cells, 28,793 are flip-flops and 19,518 are
``BUFx2``.

Two intermediate versions were synthesized and not committed. With the adders still shared and the
strong sums chained, the worst was -50.9 ps at 860 endpoints, in the strong luma sums. With the strong sums apart
and the keys registered, but the adders still shared, it was -84.0 ps at 942 endpoints, worst in the chroma
filter's non-ADDB step, which had not changed between the two. The flat ABC run moves every group with the worst
path, as the README notes for earlier netlists.

Checks
------

On f651506: ``signoff run signoff/gloucester_dbf.toml --only lock,design,bench -j 2`` passes 16 of 16 items
(lock is not applicable here). ``make rate-pictures RATE_JOBS=2`` passes 24 of 24 runs, and ``make
rate-nonaddb`` passes. The mutant run (``--only lock,design,bench,mutants -j 2``) ran on 2a5c7e0, not on
f651506: 28 of 30 drawn over all modules and 20 of 20 in control logic caught, with the two survivors in the
HTDF engine's output-register compare (``rtl/htdf_engine.sv``, ``out_match``) that main also has. Every commit's
bench runs were also compared line by line with those of main: e24b232 prints the same lines at the same
cycles, and e0f47f8 to f651506 end units 0 to 7 cycles earlier in the non-ADDB runs and print the same lines
otherwise. The old and new filters were compared outside the repository on 400,000 random cycles of both modes,
with no difference. The layout flow past synthesis was not run.

Luma chain and narrow selects
-----------------------------

On main (908d17b, the RTL of 6bb3dc9) ``make unit-cells`` gives the transpose stage 100,531 cells against its
budget of 16,000. Cutting pieces out of a synthesis of the stage alone showed where the indexing cost: the
indexed writes of vertical and horizontal results into the current luma row took about 15,600 cells, and the
240-bit write-back select about 8,800. Four commits take the indexing out where the pass's order allows it.

- a1727bc: the current row's luma is a chain that shifts as blocks arrive, newest first. A vertical luma result
  lands in the first four positions. The horizontal luma edge of a column is filtered in the slot of the block on
  its right, three cycles after that block arrives, so its lower block comes from the first four positions and
  its result lands in the first six. Chroma keeps its own horizontal pick, and the previous row stays by column.
- e9bc598: every pick selects among only the columns that it can reach, by a four-bit or three-bit index, and
  each column of the row registers has its own write enables instead of writes through a variable index.
- 0fe79ce: a row goes either to the bank or to the line buffer, so the line words take their lower luma block
  from the write-back select. The corner block is the upper half of the top margin's margin word, which is
  registered in the same cycle, and the horizontal luma lanes take only the rows that they filter.
- 901cc32: the vertical luma segment takes its lines from positions 0 and 1 of the chain, and the tail blocks of
  the pass go into columns 0 to 2 of the current row and the head of the chain (712 flops fewer).

The specification (non-ADDB mode, row pass) gives the argument for the chain. Counted with the transpose stage
as top, by the script above with ``--top transpose_stage``:

.. list-table::
   :header-rows: 1

   * - commit
     - ``transpose_stage``
   * - 908d17b (main)
     - 100,382
   * - a1727bc
     - 87,100
   * - e9bc598
     - 68,624
   * - 0fe79ce
     - 64,528
   * - 901cc32
     - 63,503

``make unit-cells``, hierarchy kept:

.. list-table::
   :header-rows: 1

   * - unit
     - budget
     - 908d17b (main)
     - 901cc32
   * - HTDF engine with its lanes
     - 22,000
     - 55,803
     - 55,956
   * - Staging, windows, drain and row pass
     - 16,000
     - 100,531
     - 63,571
   * - Luma edge filter
     - 16,000
     - 39,775
     - 39,801
   * - Chroma edge filter
     - 6,000
     - 14,855
     - 14,879
   * - Edge decision
     - 8,000
     - 8,035
     - 8,020
   * - Buffer access and fill
     - 7,500
     - 7,016
     - 7,016
   * - Control, register port and links
     - 3,500
     - 2,350
     - 2,350
   * - Whole block
     - 79,000
     - 228,383
     - 191,611

Only ``transpose_stage.sv`` changed, so the other rows differ by the run-to-run spread alone. On 901cc32 the
transpose stage has 14,955 flip-flops. Cutting pieces out of the stage alone gave, on e9bc598 before its
per-column writes, about 18,800 cells for the line-buffer, margin, corner and tail words, 11,100 for the four
chroma picks and 9,800 for the write-back select, and on e9bc598 itself 8,900 for the luma line word and 4,900
for the chroma line word. Written as an explicit tree of two-way selects, the write-back select came out only 500
cells smaller, and as a one-hot AND-OR 3,500 larger, so neither was kept.

The generic count charges a select by its inputs, while the flow's ABC run maps it to complex ASAP7 gates, so the
flat synthesis shrinks far less. ``make synth`` maps 901cc32 to 237,712 ASAP7 cells and e9bc598 to 244,428,
against 255,231 for the RTL of main (6bb3dc9, in CI). That is 17,519 fewer, while the generic count of the whole
block fell by 36,772.

Every commit was checked the same way. The twelve bench runs, built with Verilator outside the sign-off command,
print the same lines at the same cycles as those of main, and on an export of each commit ``signoff run
signoff/gloucester_dbf.toml --only lock,design,bench -j 3`` passes 16 of 16 items (lock not applicable), ``make
rate-nonaddb`` passes with the worst inner unit at 826 cycles with ``MODE.addb`` set and 902 with it clear, and
``make rate-pictures RATE_JOBS=3`` passes 24 of 24 runs with the same intervals as in the specification (worst
unit 998 cycles, the last unit row of 4x16 CUs coded right to left). On 901cc32 ``signoff run
signoff/gloucester_dbf.toml --only lock,design,bench,mutants -j 3`` passes: 27 of 30 mutants drawn over all
modules and 19 of 20 in control logic are caught, against 28 and 19 on main. The three survivors of main remain
(the HTDF engine's ``out_match`` twice and ``start_corner_valid``), and the new one is bit 15 of a current-row
record (``nofilt_top``) stuck at 0 where the horizontal luma edge is enabled. No case has a top edge on a slice or
tile boundary (the case generator sets tile columns only), so nothing tests that flag in either mode. The tests
were not changed. ``signoff run signoff/gloucester_dbf.toml --only coverage -j 4`` on 901cc32 passes with
99.5% of lines and 98.8% of branches. The gate-level bench and the layout flow past synthesis were not run.

On af42416: ``signoff run signoff/gloucester_dbf.toml --only lock,design,bench -j 3 --out build/signoff/bench``
passes 16 of 16 items, ``make rate-nonaddb`` passes (worst inner unit 826 cycles with ``MODE.addb`` set and 902
with it clear, as on main), and ``make rate-pictures RATE_JOBS=3`` passes 24 of 24 runs with the worst unit at 998
cycles. The twelve bench runs, built by Verilator from af42416 and from 908d17b, print the same lines at the same
cycles. Outside the repository the old and new filters ran side by side on 400,000 random cycles of both modes,
with resets, random parameter words and parameter words as the edge decision forms them, and samples spread
around one level per line with some at 0 and 1023. Every output matched in every cycle except in two cases. The
outer samples of 27,269 luma row results differ, the case of the specification's Filters section, and the output
register loaded in a reset cycle after a row transfer holds a different value, which nothing reads before the
next load (the chroma forwarding needs a vertical segment issued after reset). Seven single changes of the new RTL (a
constant, a carry, an operand) were each caught by the same comparison. The mutant run (``--only
lock,design,bench,mutants -j 3`` with its own ``--out``) catches 28 of 30 drawn over all modules and 19 of 20 in
control logic. The four drawn in the filters are caught, and the three survivors are those of main: the HTDF
engine's output-register compare (two) and the clear of ``start_corner_valid`` at a unit's start. Coverage
(``--only coverage -j 3``, on ab85d43, whose RTL is that of af42416) stays at 99.5% of lines and 98.6% of
branches. The layout flow past synthesis was not run.

Tests on quarters and common adders
-----------------------------------

On a078089 ``make unit-cells`` gives the luma filter 34,236 cells and the chroma filter 14,267, against budgets
of 16,000 and 6,000. Four commits take logic out of the filters with the ports and their latency unchanged, and
with every output unchanged for the parameter words that the edge decision forms:

- ec2b663: the edge decision scales alpha and beta by 4, so the filters read only the table entries (bits 31:24
  and 18:14 of a segment's word) and compare the quarter of each difference's magnitude with them. A negative
  difference is taken as its complement, one less than its magnitude, against a bound one less where its two
  low bits are zero. The near test and the delta clips compare the magnitude once in the same way, instead of
  two signed compares. The specification now gives the word's fields (Deblocking, Filters).
- 3c5f655: the normal filter's p0 and q0 share the four-tap filter's adders, one for each direction of each
  sample. The registered mode selects the operand, the inner step or delta0, and the sign selects the result.
- a6d7762: each output sample takes its stepped value through one select on registered bits, or else the
  strong result or the sample as it came. The nested selects before had kept a copy of the line for each mode.
- 66df11f: a side of a strong segment takes either the full form or the short one, so its full p2 and its
  short p0 share one three-input sum.

c263cb7 and 44dfd90 change no logic, only how two chroma terms are written, for a second run of the flat mapping
(below). Two other changes were measured alone and left out. The half step of p1 and q1 without its clip, which
never acts, gave 300 luma cells more, and a clip to 0 and 1023 read from the two top bits of the sum gave 16 and
43 more.

Each filter alone, with the script above:

.. list-table::
   :header-rows: 1

   * - commit
     - luma
     - chroma
   * - a078089 (main)
     - 34,129
     - 14,256
   * - ec2b663
     - 32,191
     - 13,189
   * - 3c5f655
     - 31,766
     - 12,864
   * - a6d7762
     - 30,230
     - 12,185
   * - 66df11f
     - 29,350
     - 12,185

``make unit-cells``, hierarchy kept:

.. list-table::
   :header-rows: 1

   * - unit
     - budget
     - a078089 (main)
     - ec2b663
     - 3c5f655
     - 66df11f
     - 44dfd90
   * - Luma edge filter
     - 16,000
     - 34,236
     - 32,317
     - 31,758
     - 29,486
     - 29,486
   * - Chroma edge filter
     - 6,000
     - 14,267
     - 13,261
     - 12,868
     - 12,176
     - 12,225
   * - Edge decision
     - 8,000
     - 8,026
     - 7,967
     - 8,011
     - 7,983
     - 8,008
   * - Staging, windows, drain and row pass
     - 16,000
     - 64,029
     - 65,140
     - 65,343
     - 65,314
     - 65,059
   * - Whole block
     - 79,000
     - 183,914
     - 182,134
     - 181,320
     - 178,412
     - 178,231

The transpose stage and the edge decision did not change, yet they come out up to 1,314 and 59 cells away from
their figures on a078089 (the edge decision on either side of its budget), which a second run on an export of a078089 reproduced exactly. Their RTL is the same,
so the spread comes with the changes elsewhere in the design rather than from the run, and the whole-block
figure falls by less than the filters do.

``make synth``, then ``scripts/violating_paths.tcl`` under ``sta`` on ``build/flow/synth.v`` (SS, ``func.sdc``,
pin loads only) and ``scripts/path_groups.py``. The worst slack of each filter stage comes from the same
netlists, with ``-slack_max`` raised to 60 ps in a copy of the script outside the repository:

.. list-table::
   :header-rows: 1

   * - commit
     - worst (ps)
     - endpoints
     - total (ns)
     - cells
     - luma decide
     - luma output
     - chroma decide
     - chroma output
   * - a078089 (main)
     - none (worst +21.2)
     - 0
     - 0.0
     - 227,262
     - 29.9
     - 21.2
     - 41.3
     - 24.7
   * - ec2b663
     - -31.7
     - 60
     - -0.5
     - 223,520
     - 3.2
     - -12.8
     - 6.0
     - -31.7
   * - 3c5f655
     - none (worst +23.0)
     - 0
     - 0.0
     - 224,946
     - 43.9
     - 23.0
     - 44.9
     - 25.0
   * - a6d7762
     - -9.3
     - 10
     - -0.0
     - 224,961
     - 12.3
     - -9.3
     - 22.6
     - 9.3
   * - 66df11f
     - -28.6
     - 26
     - -0.2
     - 223,102
     - 18.6
     - -0.9
     - 18.0
     - -28.6
   * - c263cb7 (no logic change)
     - the netlist of 66df11f
     -
     -
     -
     -
     -
     -
     -
   * - 44dfd90 (no logic change)
     - none (worst +38.6)
     - 0
     - 0.0
     - 222,592
     - 47.4
     - 45.0
     - above 60
     - 38.6

The flat mapping moves the filters' groups from run to run. The chroma output registers, whose RTL is the same
from a6d7762 to c263cb7, ran at +9.3 ps in a6d7762's netlist and -28.6 ps in 66df11f's, and ec2b663, whose paths
into the output registers are those of a078089 apart from the delta clips, missed by 31.7 ps where a078089 met
with 21.2 ps to spare. Every miss of these runs lies in the filters' two stages: in ec2b663 and 66df11f the worst
paths run from ``apply_take_left`` through the chroma forwarding select and the four-tap sum into the output
register (25 of 26 endpoints in 66df11f), and in a6d7762 from luma q0 and q1 registers through the four-tap sum
into p1, p0 and q1. c263cb7, which keeps
the chroma strong p0 at 10 bits, gave the flow a netlist identical to 66df11f's, so it was no second run.
44dfd90 puts the operands of the chroma strong q0 sum in another order, with the same logic, and meets
everywhere with 38.6 ps to spare. Its logic is the branch's last.

On every commit of these steps ``signoff run signoff/gloucester_dbf.toml --only lock,design,bench`` with its own
``--out`` (``-j 2``, and ``-j 1`` from c263cb7 on) passes 16 of 16 items, with lock not applicable in the
worktree and 891 cycles a unit in ``workload``. Outside the repository the filters of each commit ran side by side
with those of a078089 under Verilator on 400,000 random cycles of both modes, with resets, window and row
transfers in any mix, parameter words in the edge decision's form (random table entries, bS 0 to 7, tc as the
edge decision forms it or any 8-bit value), samples spread around one level per line with some at 0 and 1023,
and random row limits and forwarding bits. Every output and valid bit matched in every cycle. Three single
changes of the new RTL (a test bound, a carry, a rounding constant) were each caught by the same comparison.
On 44dfd90 the mutant run (``--only lock,design,bench,mutants -j 2`` with its own ``--out``) catches 30 of 30
drawn over all modules, with one more proved equivalent and replaced, and 20 of 20 in control logic. The four
drawn in the filters and the one in the edge decision are caught. ``make rate-pictures`` and ``make
rate-nonaddb`` were not run, because no step changes when a filter takes or returns lines. Coverage, the
gate-level bench and the layout flow past synthesis were not run.

Pair selects, margin copy and arrival state
-------------------------------------------

On main (a078089) a synthesis of the transpose stage alone gives 63,767 cells, 14,954 of them flip-flops (the
script above with ``--top transpose_stage``, the filters, the edge decision and ``clock_gate.sv`` read beside it).
Each combinational cell of that netlist was counted with the registers, submodule inputs and ports that it reaches,
split evenly where it reaches several groups, the way the first table of this record was made:

.. list-table::
   :header-rows: 1

   * - group
     - cells, a078089
     - flip-flops, a078089
     - cells, e190492
     - flip-flops, e190492
   * - line, corner and tail words of the row pass
     - 16,273
     - 705
     - 11,839
     - 705
   * - chroma picks into the chroma filter
     - 11,215
     - 0
     - 9,026
     - 0
   * - previous row (luma, chroma, records) with its move and result writes
     - 8,624
     - 4,417
     - 8,712
     - 4,417
   * - window gather, staging, drain and output
     - 7,282
     - 3,193
     - 7,294
     - 3,193
   * - current row's chroma and per-column state
     - 4,475
     - 1,994
     - 4,309
     - 1,865
   * - write-back to the bank
     - 4,480
     - 250
     - 3,014
     - 250
   * - luma chain
     - 4,007
     - 2,720
     - 4,005
     - 2,720
   * - luma picks into the luma filter
     - 3,849
     - 0
     - 3,788
     - 0
   * - margin word and right column
     - 1,518
     - 1,344
     - 2,552
     - 1,152
   * - control and the rest
     - 2,044
     - 331
     - 2,063
     - 400

The line words were the largest group. Beside the 16-way write-back select, a line word chose its upper luma
block 8 ways and its four chroma blocks 4 ways each. Five commits change the selects and the per-column state
that feeds them:

- aa3f734: one select of column pairs for luma and of column quads for chroma gives a line word whole, and the
  write-back takes its block from the selected pair and quad.
- d87a284: the margin word is read once, in its second block row, and each margin write puts its final block
  into that copy, so the 448 bits of held margin blocks are gone. Synthesis had already removed the bits of the
  held word that were never read, so the stage loses 191 flip-flops and no cells.
- 02404cf: the order of two neighbouring vertical chroma edges is found as the right block arrives and kept as
  one bit instead of an 8-bit key per column, each column keeps the strength row that its vertical edge had at
  the arrival, and the horizontal picks select the strength row that each column forms for its enable.
- f60f666: the vertical chroma pick takes both of its blocks from one 8-way select of three columns, and the
  column presence is registered in the stage, so the write-back pick starts beside it and not at the width
  compare on the unit control's record, where the worst placed path of run 23 begins.
- e190492: the copy of the margin word takes each final chroma block and record under a compare with its fixed
  position instead of through a part-select whose base is the block row (see the checks below).

Counted with the transpose stage as top, as above:

.. list-table::
   :header-rows: 1

   * - commit
     - ``transpose_stage``
     - flip-flops
   * - a078089 (main)
     - 63,767
     - 14,954
   * - aa3f734
     - 58,218
     - 14,954
   * - d87a284
     - 58,210
     - 14,763
   * - 02404cf
     - 59,473
     - 14,690
   * - f60f666
     - 56,422
     - 14,704
   * - e190492
     - 56,601
     - 14,702

02404cf takes logic out of every pick, yet the count rose by 1,263, because the synthesis mapped the chroma picks
to 1,166 fewer multiplexers and about 2,600 more AND and NAND cells. The same RTL with only its order bits gave
59,819 cells, and with its vertical strength rows as well 59,085, so the mapping of the picks alone can move this
stage by about 1,000 cells.

The generic count charges a select by its inputs, and the flow maps it to complex ASAP7 gates. Mapped outside the
flow with its settings (``synth -noabc -nordff``, ``abc`` with the ORFS speed script at 1,000 ps, the RVT SS
libraries and the flow's ``DONT_USE_CELLS``, hierarchy kept), the stage alone goes from 93,509 cells on a078089
to 88,320 on f60f666 (e190492 was not mapped this way). In the same mapping a 16-way select of 80 bits takes 2,412 cells written as an index and
1,924 written as an AND-OR of decoded terms, while its generic count rises from 2,110 to 2,504. The picks stay
indexed, because the budget is counted in generic cells, but the sign-off bar would gain from the AND-OR form.

On e190492 ``signoff run signoff/gloucester_dbf.toml --only lock,design,bench -j 3 --out build/so_c5`` passes 16 of
16 items (lock not applicable, ``workload`` 891 cycles a unit), and its twelve bench runs print the same lines at
the same cycles as those of a078089 built by Verilator, as do the runs of each earlier commit of the branch. ``make
rate-nonaddb`` passes (worst inner unit 826 cycles with ``MODE.addb`` set and 902 with it clear, as on main), and
``make rate-pictures RATE_JOBS=3`` passes 24 of 24 runs and prints the same lines as on an archive of a078089, so
every interval is main's (worst unit 998 cycles). ``make synth`` maps the design to 218,613 cells and the 18 macros
(218,631 instances and 55,848.0 um2 in its report), against 227,262 cells (227,280 instances, 56,652.9 um2) in the
CI run of db9e178, whose RTL is main's. The layout flow past synthesis was not run.

``scripts/violating_paths.tcl`` under ``sta`` on that ``synth.v`` finds 8 violating endpoints, worst -7.5 ps and
-14.6 ps in total, and ``scripts/path_groups.py`` puts them in three groups: 4 from the luma filter's
``apply_samples`` to its ``lines_out`` (-7.5 ps), 3 from the chroma filter's ``apply_take_left`` and 1 from its
``apply_take_right`` to its ``lines_out`` (-2.1 and -1.1 ps). Each starts and ends at a register of a filter, whose
RTL the branch does not change, and no path from or to a register of the row pass misses. The RTL of f60f666
differs from e190492's only in the margin copy's write, and its synthesis had no violating endpoint (worst +20.5
ps, main +21.2 ps), so these are the flat ABC run moving the filters' apply stage, as on the earlier commits above.

The first mutant run, on f60f666 (``--only lock,design,bench,mutants -j 3``), stopped before it drew a mutant. With
no mutant on, the five non-ADDB bench runs (``htdf``, ``suco``, ``partial``, ``pictures``, ``nonaddb_order``)
failed on the RTL as Yosys reads it (``htdf`` first at unit 7, window (0, 1), which reads the margin store).
f60f666 wrote each final chroma block and record into the margin copy through a part-select whose base was the
block row, which Yosys writes as a shift and a bit-wise select that reads outside the block, and that form does not
simulate as the RTL does. e190492 writes each position under a compare. Read by Yosys (``read_slang``, ``proc``,
``flatten``, ``write_verilog``) and simulated by Verilator, those five runs pass again. The flat synthesis of
f60f666 was not simulated, so its netlist was not checked either way. On e190492 the mutant run (``--only
lock,design,bench,mutants -j 3 --out build/so_mutants_c5``) passes: 30 of 30 mutants drawn over all modules and 20
of 20 in control logic are caught, with one more drawn mutant replaced as proved equivalent (an address bit of the
write to ``row_written``). Coverage, the gate-level bench and equivalence were not run.

What remains
------------

Against budgets of 16,000, 16,000, 6,000 and 8,000 cells, only the edge decision is met. The transpose stage is
56,539 cells (``make unit-cells`` on e190492). Its flip-flops alone are 14,702, of which the two rows of 17 blocks
are 9,195, so no select or write structure around them brings it to 16,000. The budget needs fewer stored bits. In
the steady state a block of the previous row goes back about three arrivals after the block below it comes in, so
about 20 blocks are live, but a chroma chain decoded right to left holds the whole previous row until the current
row is complete, and the bank's wide macro, busy 0.80 of phase B, leaves no room to write a block twice. The
selects that remain are on the previous row (write-back, line words, the horizontal luma edge's upper block) and on
the current row's chroma (vertical and horizontal picks), where the order of the chroma edges decides the column.
The filters grew because each now carries the four-tap filter for eight lines beside its ADDB logic, with adders of
its own for timing.

The filters are still 1.8 and 2.0 times their budgets on 66df11f. Each must take and filter eight lines in one
cycle in both modes at a fixed latency of two cycles. Of the luma filter's 29,350 cells alone, the line tests take
3,979, the strong filter 6,867 and the four-tap filter 6,512, and the normal filter's sums and clips most of the
rest. Of the two steps named here before, ec2b663 took the second, tests narrowed to the edge decision's words.
The first is still open:

- Present the row pass's horizontal luma lines and its chroma lines from registers, early in the cycle, as the
  vertical luma lines already are. The four-tap step could then be formed in the decide stage, and each output
  sample would take one adder in the apply stage in both modes. The first rewrite did this (27,168 and 12,415
  cells alone), but it also clipped the ADDB deltas in the decide stage, where they do not fit. This is a change
  of the transpose stage.

Registered write-back pick
--------------------------

Run 26 places af6bd97 at -318.5 ps. Its worst path starts at ``cur_valid``, takes about 460 ps through the
write-back pick, and the select then reaches the 240 bits of ``bank_write_data`` through seven buffers. The next
groups of that run end at ``row_write_luma_q`` and ``row_write_chroma_q``, which share that select for the line
words, and at the margin copy, whose enable came from the decision to write. Three commits on ``transpose_stage.sv``
alone, from main (e9caef8), move these decisions ahead of their fan-out without changing a cycle:

- 48d7d98: the pick is formed from the values that the pass registers take at the edge (arrivals, landing
  horizontal results, the write-back of the cycle, the row move) and is registered with the select index of the
  write-back and line words and the two pending flags. The margin copy takes its final block from the row
  registers a cycle after the margin write, under a registered enable.
- 2631102: a block that arrives lies to the right of every other block that can be ready, so the held blocks
  are picked without it and the arriving block is taken only when none is ready. This answers a -8.4 ps miss of
  48d7d98 from the edge-record line buffer's macro through ``return_record`` to ``write_chroma_pending``.
- 5a3d6d8: the arriving block's column selects its presence, open state and the previous row's record test, and
  the record is tested once after that select. This answers a -18.7 ps miss of 2631102 at two bits of
  ``write_index`` on the same path.

The specification (non-ADDB mode, row pass) gives the argument that the registered pick names the same block
in the same cycle. Outside the repository a copy of 5a3d6d8 with the old pick beside the new one compared pick,
valid bit, index and pending flags in every cycle of the pass in the ``suco``, ``htdf``, ``partial``,
``pictures`` and ``nonaddb_order`` runs and in the 24 runs of ``make rate-pictures`` (304,867 cycles of the
pass in all) and found no difference.

Pin-load timing of the synthesized netlist (``make synth``, then ``report_checks`` in ``sta`` to each register
group, SS, ``func.sdc``; the netlist before is that of the CI run of 2a386b0, whose RTL is main's):

.. list-table::
   :header-rows: 1

   * - endpoints
     - before (2a386b0)
     - 5a3d6d8
   * - ``bank_write_data`` (240)
     - +102.1 ps, from ``column_present[15]``
     - +482.9 ps, from ``write_index[2]``
   * - ``row_write_luma_q`` (320)
     - +81.8 ps
     - +303.6 ps
   * - ``row_write_chroma_q`` (320)
     - +81.5 ps
     - +460.1 ps
   * - margin copy (704)
     - +69.2 ps
     - +398.8 ps
   * - ``write_index`` (4)
     - not present
     - +81.3 ps, from the edge-record macro
   * - ``row_write_pick`` and its valid bit (6)
     - not present
     - +107.7 ps, from the edge-record macro
   * - pending flags (2)
     - not present
     - +80.8 ps, from ``row_number``
   * - whole design, ``scripts/violating_paths.tcl``
     - no violating endpoint, worst +15.7 ps
     - no violating endpoint, worst +32.5 ps
   * - cells of ``make synth``
     - 212,171
     - 212,385

Before, the worst ``bank_write_data`` path reaches its data flop at 849.9 ps, and the select signal that it takes
546 ps after the clock edge drives 925 loads through four buffer levels. On 5a3d6d8 the data flop is reached at
479.0 ps. The 240 data bits are selected by the four ``write_index`` flops (643, 2,725, 2,572 and 1,288 loads
through five to eight buffer levels, which the line words also use) and the two pending flags (160 and 80 loads),
with no logic in front of any of them. The lines of both reports are in
``excerpts/rowpass5_write_back_paths.txt``. Pin loads cannot show the placed fan-out, so the gain at placement
is not measured here. The registers of the pick now take the late paths instead, with 80.8 to 107.7 ps to
spare on 12 flops, from the edge-record macro's read among others, which a placement may narrow. The
netlists of 48d7d98, 2631102 and 5a3d6d8 map to 213,438, 214,180 and 212,385 cells, so the flat ABC run moves
the mapped count by about 1,800 cells between RTL that differ by a few hundred generic cells.

The transpose stage alone (script above with ``--top transpose_stage``) and its cells by group, counted as in the
table of a078089:

.. list-table::
   :header-rows: 1

   * - group
     - cells, e9caef8 (main)
     - flip-flops, e9caef8
     - cells, 5a3d6d8
     - flip-flops, 5a3d6d8
   * - line, corner and tail words of the row pass
     - 11,771
     - 704
     - 11,665
     - 704
   * - chroma picks into the chroma filter
     - 9,154
     - 0
     - 9,121
     - 0
   * - previous row (luma, chroma, records) with its move and result writes
     - 8,580
     - 4,417
     - 8,647
     - 4,417
   * - window gather, staging, drain and output
     - 7,280
     - 3,187
     - 7,289
     - 3,187
   * - current row's chroma and per-column state
     - 4,429
     - 1,912
     - 4,446
     - 1,912
   * - luma chain
     - 4,007
     - 2,720
     - 4,008
     - 2,720
   * - luma picks into the luma filter
     - 3,863
     - 0
     - 3,844
     - 0
   * - write-back to the bank
     - 2,962
     - 250
     - 2,975
     - 250
   * - margin word and right column
     - 2,613
     - 1,152
     - 2,462
     - 1,152
   * - control and the rest, with the write-back pick
     - 2,021
     - 360
     - 2,611
     - 373
   * - ``transpose_stage``
     - 56,680
     - 14,702
     - 57,069
     - 14,715

The copy of the margin word loses about 150 cells, because it now takes its block from the row registers and not
through the pending select. The pick on the next values of the registers adds about 590, so the stage grows by
389 cells here and by 787 under ``make unit-cells`` (56,907 against 56,120 on af6bd97, whole block 164,355
against 163,411), a difference that is within the run-to-run spread of that command for the rest.

No step of this branch removes cells. Taking the previous row's chroma at the move from the current row's next
value (the same vertical merge written once) gave 57,011 cells against 56,737 and was dropped. The groups above
are where the bits are: the line words choose their upper luma block and chroma quad among 8 pairs and 4 quads
and then among the tail, right-column and margin words, with 704 registers for the data (about 11,700 cells), and
the chroma picks select two blocks of three columns for the vertical segment and one of 17 for each side of the
horizontal one (about 9,100). Each select is already narrowed to the columns that its step can reach, so the
budget still needs fewer stored bits, as the section above gives.

Run 26 has further row-pass groups that this branch does not change: the row move from ``prev_valid`` into the
previous row (2,325, 1,350 and 262 endpoints, worst -133.4 ps), the chroma picks into the chroma filter (-251.0
ps from ``cur_valid``, -236.1 ps from ``loaded``) and the luma filter's inputs from ``loaded`` (-236.8 ps).
The move, like the pick, is decided late (``row_stream_done``) and then reaches every bit of the previous row.

On 5a3d6d8 ``signoff run signoff/gloucester_dbf.toml --only lock,design,bench -j 2 --out build/so_pick3`` passes
16 of 16 items (lock not applicable, ``workload`` 891 cycles a unit), and every line of its twelve runs, cycle
stamps included, is that of the CI run of 2a386b0, as for 48d7d98 and 2631102 (``-j 3``). ``make rate-nonaddb``
passes (worst inner unit 826 cycles with ``MODE.addb`` set and 902 with it clear), and ``make rate-pictures
RATE_JOBS=3`` passes 24 of 24 runs with the intervals of the specification (worst unit 998 cycles, the last unit
row of 4x16 CUs coded right to left). ``signoff run signoff/gloucester_dbf.toml --only
lock,design,bench,mutants -j 3 --out build/so_mutants`` on 5a3d6d8 passes: 30 of 30 mutants drawn over all
modules and 20 of 20 in control logic are caught, with one more drawn mutant replaced as proved equivalent (an
address bit of the write to ``row_written``, as on e190492), and its bench runs again print main's lines. The
layout flow past synthesis, the gate-level bench, coverage and equivalence were not run.
