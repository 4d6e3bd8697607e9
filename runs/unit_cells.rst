Cells of each unit
==================

``make unit-cells`` synthesizes the RTL with Yosys's generic gates and the hierarchy kept, and adds up each
unit's modules and clock gates. The table gives its output for the RTL at freeze, for the RTL before the
redesign of design review finding I-1 (ce1e1bf, the same RTL as 976f5be), for the RTL after its first steps
(6bb3dc9), for three later steps each measured on its own branch (the row pass on a luma chain, 901cc32; the
HTDF engine steps that end at 9859cb8; the edge filters that share adders between their modes, af42416), for
their merge (9c62a2b), for the edge filter steps that end at 66df11f, for the HTDF engine steps that end at
9debe76, and for the row pass's pair selects, margin copy and arrival state (e190492), each on its own branch
from a078089, and for their merge with the ``COMMIT`` take of design review L-18 (af6bd97), and, on their own
branches from e9caef8 (whose RTL is af6bd97's apart from the HTDF lane check of 2a386b0), for the edge filters whose
ADDB logic serves four lines a cycle (ab7fe39 and 994d5d7), for the HTDF engine steps that end at fc57b7a and for the
row pass's registered write-back pick (5a3d6d8), and for the HTDF side column stores (2a95e36). The budget column is
the specification's present budget, derived from the sign-off bar of 75,000 synthesized cells.
The freeze figures were taken with the same script on an archive of 6b3f4c5's ``rtl/``. Runs of the same
command move an unchanged module by up to about 200 cells, and by up to about 1,300 when other modules change
(``deblocking_cells.rst``).

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 6 6 6 6 6 6 6 6 6 6 6 6 6 6 6 6

   * - Unit
     - Budget
     - 6b3f4c5 (freeze)
     - ce1e1bf
     - 6bb3dc9
     - 901cc32
     - 9859cb8
     - af42416
     - 9c62a2b
     - 66df11f
     - 9debe76
     - e190492
     - af6bd97 (merge)
     - ab7fe39 (filters5)
     - 994d5d7 (filters5)
     - fc57b7a
     - 5a3d6d8 (rowpass5)
     - 9b03685 (merge)
     - 2a95e36 (htdf6)
   * - HTDF engine with its lanes
     - 14,200
     - 56,650
     - 68,833
     - 55,803
     - 55,956
     - 53,326
     - 55,816
     - 53,519
     - 53,647
     - 47,870
     - 53,588
     - 47,831
     - 47,923
     - 47,878
     - 43,389
     - 47,915
     - 43,468
     - 51,447
   * - Staging, windows, drain and row pass
     - 10,300
     - 7,973
     - 119,974
     - 100,531
     - 63,571
     - 99,913
     - 100,496
     - 64,120
     - 65,314
     - 63,450
     - 56,539
     - 56,120
     - 56,170
     - 56,161
     - 55,934
     - 56,907
     - 56,911
     - 56,379
   * - Luma edge filter
     - 10,300
     - 34,220
     - 34,298
     - 39,775
     - 39,801
     - 39,726
     - 34,186
     - 34,228
     - 29,486
     - 34,213
     - 34,233
     - 29,415
     - 21,566
     - 20,850
     - 29,441
     - 29,438
     - 20,812
     - 20,826
   * - Chroma edge filter
     - 3,900
     - 9,752
     - 9,984
     - 14,855
     - 14,879
     - 14,857
     - 14,271
     - 14,267
     - 12,176
     - 14,260
     - 14,268
     - 12,233
     - 9,966
     - 9,819
     - 12,166
     - 12,233
     - 9,808
     - 9,808
   * - Edge decision
     - 5,200
     - 8,029
     - 8,000
     - 8,035
     - 8,020
     - 8,047
     - 8,023
     - 7,981
     - 7,983
     - 8,023
     - 8,010
     - 7,980
     - 8,055
     - 8,012
     - 8,018
     - 8,030
     - 8,015
     - 8,017
   * - Buffer access and fill
     - 4,800
     - 7,672
     - 7,016
     - 7,016
     - 7,016
     - 7,428
     - not recorded
     - 7,428
     - 7,428
     - 7,428
     - 7,428
     - 7,426
     - 7,426
     - 7,426
     - 7,426
     - 7,426
     - 7,426
     - 7,426
   * - Control, register port and links
     - 2,300
     - 2,230
     - 2,350
     - 2,350
     - 2,350
     - 2,331
     - not recorded
     - 2,360
     - 2,360
     - 2,360
     - 2,360
     - 2,388
     - 2,388
     - 2,388
     - 2,388
     - 2,388
     - 2,388
     - 2,388
   * - Whole block
     - 51,000
     - 126,544
     - 250,473
     - 228,383
     - 191,611
     - 225,646
     - 222,176
     - 183,921
     - 178,412
     - 177,622
     - 176,444
     - 163,411
     - 153,512
     - 152,552
     - 158,780
     - 164,355
     - 148,846
     - 156,309

What changed between ce1e1bf and 6bb3dc9:

- HTDF engine (cc6a52c to c5ab48d). The tagged frontier took about 27,600 of the engine's own 51,305 cells,
  measured by synthesizing the engine alone with its tagged reads cut out. The ring now comes from stores
  addressed by position, each window of a CU is issued once with partial sums carried to the next block and
  the block below, the CU queue has 16 entries, and the slot sums and accumulators are carry-save pairs. At 8
  lanes the engine has 53,800 cells; 8 lanes hold every limit (``workload`` 918 cycles a unit on average,
  ``make rate-pictures`` worst unit 999), 7 do not (``workload`` last column 1,019, corner 1,031). The
  default stays at 9 lanes, because the testbench expects 9 in the version register.
- Deblocking (e24b232 to f651506). The row pass uses the window filters instead of its own lanes, filters
  its vertical luma edges as their blocks arrive and keeps a chroma strength per column. The timing repairs
  of f651506 made both filters larger than before. Where the transpose stage's cells go is in
  ``deblocking_cells.rst``. The two rows of 17 blocks of the row pass remain.

On 6bb3dc9 every bench run passes (16 of 16, ``signoff run --only design,bench``), ``make rate-pictures``
passes 24 of 24, and ``make rate-nonaddb`` passes (worst inner unit 826 cycles with ``MODE.addb`` set and 902
with it clear). The budget is missed by about 2.9 times. The engine's 8,573 flops alone take about what its
budget leaves after eight lanes, and the row registers keep the transpose stage about six times over, so the
next steps move state into SRAM words, which changes ``buffer_access`` and needs a design review.

What changed between 6bb3dc9 and 901cc32 (``transpose_stage.sv`` alone): the current row's luma is a chain that
shifts as blocks arrive, the horizontal luma edges are filtered in the slot of the block on their right, the picks
select among only the columns that they can reach, the row registers are written column by column, and the line
words, corner, vertical luma lines and tail blocks reuse registers that the pass already holds
(``deblocking_cells.rst``). Every bench run and ``make rate-nonaddb`` and ``make rate-pictures`` pass with the
same intervals as before. The two rows of 17 blocks remain (9,282 flip-flops), and the transpose stage is still
about four times its budget.

What changed between b56211c and e190492 (``transpose_stage.sv`` alone, on a branch from a078089, whose RTL is that
of b56211c): the line words and the write-back take their blocks from one select of column pairs and quads, the
margin word is kept as one copy into which each margin write puts its block, the order of neighbouring vertical
chroma edges and the strength row of each vertical edge are found as the blocks arrive, and the vertical chroma
pick takes both of its blocks from one select of three columns (``deblocking_cells.rst``). On a078089 the same
command gives the transpose stage 64,029 cells and the whole block 183,914; on e190492 it gives 56,539 and 176,444,
7,490 and 7,470 fewer, and the other units moved by the run-to-run spread only. The stage keeps 14,702 flip-flops,
of which the two rows of 17 blocks are 9,195, and stays about 3.5 times its budget. On e190492 every bench run
passes (16 of 16, ``signoff run --only lock,design,bench -j 3``), ``make rate-pictures RATE_JOBS=3`` passes 24 of
24 with main's intervals, ``make rate-nonaddb`` passes (826 and 902), and ``make synth`` gives 218,613 cells
(227,262 in CI of db9e178). Its timing by ``scripts/violating_paths.tcl`` misses at 8 endpoints inside the edge
filters' apply stage by at most 7.5 ps, which the flat ABC run moves from one synthesis to the next
(``deblocking_cells.rst``). The mutant run on e190492 catches 30 of 30 and 20 of 20.

On the merge af6bd97 of the three branches with the ``COMMIT`` take of design review L-18 (e9d2e80), ``make
unit-cells`` gives the whole block 163,411 cells, 20,503 fewer than a078089, against 19,445 from the three branches'
own drops added up. ``.ci/run`` on a clean clone of af6bd97 (28 minutes) passes: bench 16 of 16, mutants 30 of 30
and 20 of 20, coverage 99.5% of lines and 99.2% of branches, ``make formal``, ``make rate-nonaddb`` (826 and 902)
and ``make rate-pictures`` (24 of 24, worst unit 998). Its ``make synth`` gives 212,171 cells, and
``scripts/violating_paths.tcl`` on that netlist finds no violating endpoint (worst +15.7 ps). The block is still
2.1 times its budget, and the synthesized count 1.41 times the sign-off bar of 150,000.

What changed between e9caef8 and 5a3d6d8 (``transpose_stage.sv`` alone): the row pass forms its write-back pick
a cycle ahead and registers it with the select index and the pending flags, and its margin copy takes each
final block a cycle after the margin write (``deblocking_cells.rst``). The change is for placed timing, not for
cells. The transpose stage gains 787 cells against af6bd97 (13 flip-flops and the pick on the next values of
the pass registers), and the other units moved by the run-to-run spread only. Every bench run prints the same
lines at the same cycles as on main, ``make rate-nonaddb`` passes (826 and 902), ``make rate-pictures
RATE_JOBS=3`` passes 24 of 24 with the intervals of the specification (worst unit 998), and ``make synth`` gives
212,385 cells with no violating endpoint under ``scripts/violating_paths.tcl`` (worst +32.5 ps). The mutant run
catches 30 of 30 and 20 of 20.

Where the engine's cells go
---------------------------

The engine was also synthesized alone (Yosys ``read_slang`` and ``synth`` on ``htdf_engine``, ``htdf_lane`` and
``clock_gate``, hierarchy kept, 9 lanes), once as it stands and once with one part cut out, to see what each
part costs. Cutting a store's read also removes its flops and its writes, so each cut counts the whole store.
The cuts of single stores overlap by about 600 cells, so they add up to more than the cut of every store.
On 6bb3dc9 the engine's own module had 38,470 cells and each lane 1,930 to 1,946 (151 flops). The
partial-sum chain and the left-unit store are measured again after their steps.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Part of the engine's own module
     - Cells, 6bb3dc9
     - Cells, ed7f740
     - Flops, 6bb3dc9 / ed7f740
   * - Every ring store with its reads and writes
     - 14,255
     - 12,399
     - 3,796 / 2,696
   * - Top row (66 samples)
     - 2,569
     - not cut again
     - 660
   * - Bottom row (64 samples)
     - 3,717
     - not cut again
     - 640
   * - Right edge and left unit (2 x 64 samples), then four left-unit entries with their read-back
     - 3,210
     - 1,255
     - 1,280 / 180
   * - Side column (64 samples and 16 tags)
     - 3,079
     - not cut again
     - 736
   * - Corners (2 x 16 entries)
     - 2,252
     - not cut again
     - 480
   * - Read of the partial-sum chain, 16 ways, then 5
     - 1,386
     - 453
     - (chain 896, carries 70)
   * - Everything else: lane inputs, slot sums and accumulators, output adders, patch, queue, read buffers,
       blocks in flight, fallback read
     - 22,829 (the rest)
     - 22,713 (the rest)
     - 4,777 / 4,794

Of the other flops, the accumulators and slot sums take 1,029, the wide read buffer 744 (three blocks of 248
bits), the blocks in flight 472 (320 of them chroma, carried only to be written back), the CU queue 400, the
patch 384, the output register 256, the narrow read buffer 120 and the fallback block 100. The lanes add 1,359
flops.

What changed between 6bb3dc9 and 9859cb8:

- 794cf09 reads the partial-sum chain only at the five entries that a CU width can select (engine alone: own
  module 38,470 to 37,303 cells).
- ed7f740 moves column 63 of each unit out of the right-edge and left-unit stores into words 192 to 223 of
  luma pair 3's narrow macro, and the next unit reads back four block rows of it at a time (own module 37,303
  to 35,565 cells, flops 8,573 to 7,490; ``make unit-cells`` gives the engine 52,833). ``buffer_access``
  gains a 40-bit write-data select, an address and enable select for that macro, and the grant.
- accacad, 6e8297e and 9859cb8 repair the timing of these steps (next section). The two registered compares
  cost about 500 cells, so the engine ends at 53,326.

On 9859cb8 ``signoff run --only lock,design,bench -j 3`` passes 16 of 16 (891 cycles a unit in ``workload``),
``make rate-pictures`` passes 24 of 24 (worst unit 998), and ``make rate-nonaddb`` passes (worst inner unit
902 with ``MODE.addb`` clear). The engine is 2.4 times its budget. The nine lanes alone take 17,419 cells, so
with the ring stores as they are the budget cannot be met; the reasons that keep the other stores in flops
are in the specification (HTDF, Ring stores). The ``make unit-cells`` figure of buffer access and fill rose
by about 400 cells, more than its change explains; part of it is within the run-to-run spread of about 200
cells, which was not measured again.

Timing of the synthesized netlist
---------------------------------

Each engine step was followed by ``make synth`` and ``sta`` with ``scripts/violating_paths.tcl`` on
``build/flow/synth.v`` (SS, pin loads only), grouped by ``scripts/path_groups.py``.

.. list-table::
   :header-rows: 1
   :widths: 14 14 16 14 42

   * - Commit
     - Cells
     - Worst slack (ps)
     - TNS (ns)
     - Failing endpoints in the engine and buffer access
   * - ed7f740
     - 252,129
     - -74.2
     - -3.7
     - 1, from ``write_valid`` through the new grant to the address of luma pair 3's narrow macro
   * - accacad
     - 244,509
     - -95.8
     - -27.2
     - 84 in the engine, worst -69.8, from ``patch_bx`` through ``out_match`` and the lane inputs into the
       lanes' first adders
   * - 6e8297e
     - 249,509
     - -62.6
     - -12.4
     - 15 in the engine, worst -20.0, from ``flight_head`` through the chain select into the output adders
   * - 9859cb8
     - 251,275
     - -46.9
     - -3.8
     - none (engine worst +1.9, that macro address +184.5)

accacad made the grant wait for every line buffer to be idle, so that phase B's selects to that macro are those
of ``luma_addr``. 6e8297e registers the compare of the patch's neighbours with the output register, and 9859cb8
the head block's chain entry, both from the values that their registers load at each edge, so no cycle
changes. The engine paths of accacad and 6e8297e existed before these steps: the engine RTL of accacad is that
of ed7f740, whose synthesis had none. The edge filters, which no step changed, move between -41.7 and -95.8 ps
from one synthesis to the next, so a single synthesis shows the mapping's spread as much as the RTL. The
remaining failing endpoints are all in the edge filters and their inputs from the transpose stage.

Between 6bb3dc9 and af42416 only the edge filters changed (the RTL of 908d17b is that of 6bb3dc9). For a segment
with bS 4 the decide stage's sums form the strong filter's common terms on the normal filter's adders, and the
four-tap filter's p1 and q1 steps share adders with the normal filter. The luma filter falls by 5,589 cells and the
chroma filter by 584. Both stay over budget, for the reasons in ``deblocking_cells.rst``. The other units moved by
run-to-run noise only. On af42416 every bench run passes (16 of 16), ``make rate-pictures``
passes 24 of 24 and ``make rate-nonaddb`` passes, with the same worst units as 6bb3dc9.

Between a078089, whose RTL is that of b56211c, and 66df11f only the edge filters changed: the line tests and
delta clips compare magnitudes against the table entries of the edge decision's words, the normal filter's p0
and q0 share the four-tap filter's adders, each output sample takes its stepped value through one select, and
a strong side's full p2 and short p0 share one sum (``deblocking_cells.rst``). The same command on a078089 gives
34,236 and 14,267 for the filters and 183,914 for the whole block, so the filters fall by 4,750 and 2,091 cells.
The transpose stage and the edge decision, whose RTL did not change, come out 1,285 cells larger and 43 smaller
than on a078089, while a second run on a078089 reproduced its own figures exactly. Their spread therefore
follows the changes in other modules, not the run alone. Both filters stay over budget (1.8 and 2.0 times).
On 66df11f every bench run passes (16 of 16). 44dfd90 changes no logic after 66df11f and gives 29,486 and 12,225
for the filters and 178,231 for the whole block, and its mutant run catches 30 of 30 and 20 of 20.
HTDF engine steps of htdf4
--------------------------

The steps below change only ``htdf_lane.sv`` and ``htdf_engine.sv``. None of them moves a cycle, and after each
one ``signoff run signoff/gloucester_dbf.toml --only lock,design,bench`` (``-j`` 1 to 3) passes 16 of 16
(``workload`` 891 cycles a unit, lock not applicable in the worktree). The engine was synthesized alone after each step as in the
previous section (Yosys ``read_slang`` and ``synth`` on ``htdf_engine``, ``htdf_lane`` and ``clock_gate``,
hierarchy kept, 9 lanes).

.. list-table::
   :header-rows: 1
   :widths: 12 46 14 14 14

   * - Commit
     - Change
     - Own module, cells
     - Own module, flops
     - Nine lanes, cells
   * - a078089
     - none (the engine of 9c62a2b)
     - 36,168
     - 7,499
     - 17,443
   * - 351c50b
     - Lane: inverse transform as a butterfly, outputs of 12 bits
     - 36,000
     - 7,467
     - 15,775
   * - 1b93afe
     - Accumulators of 14 bits, partial sums of 13
     - 35,111
     - 7,357
     - 15,787
   * - 9cdca7d
     - Read buffers that shift down, output flags carried from the load
     - 34,948
     - 7,321
     - 15,775
   * - 8527e8d
     - Own samples accumulated as their slots leave the lanes, partial sums added at the output
     - 34,142
     - 6,897
     - 15,776
   * - 2f37458
     - Plain adders at the output and in the edge sums
     - 33,389
     - 6,897
     - 15,771
   * - 9debe76
     - Own samples in binary accumulators, partial sums added with the last slot
     - 32,217
     - 6,705
     - 15,844

The engine alone goes from 53,613 to 48,063 cells. ``make unit-cells`` gives the engine 47,870 and the block
177,622 on 9debe76, against 53,550 and 183,914 on an archive of a078089's ``rtl/`` run the same day. On 2f37458
it gives 48,962 and 178,674, and on 5482e65, which only renames wires in the lane, 48,973 and 178,376.

``make synth`` and the timing of its netlist (``sta`` with ``scripts/violating_paths.tcl``, SS, pin loads only)
give the table below. a078089 was synthesized from an archive of its ``rtl/`` in a build folder of its own
(``make synth BUILD=... RTL_FILES=...``). The engine column is the worst slack of any endpoint in
``u_htdf_engine``, from ``find_timing_paths`` on the same netlist.

.. list-table::
   :header-rows: 1
   :widths: 14 14 16 14 42

   * - Commit
     - Cells
     - Worst slack (ps)
     - Violating endpoints
     - Engine
   * - a078089
     - 227,280
     - +21.2
     - none
     - +43.0, from ``patch_by`` into a lane's first registers
   * - 2f37458
     - 221,800
     - +27.9
     - none
     - +56.8, from ``head_chain`` into ``out_luma``
   * - 5482e65
     - 221,980
     - -12.7
     - 16, all in the edge filters' ``lines_out`` (TNS -70.3 ps)
     - +15.6, from ``patch_by`` into a lane's first registers
   * - 9debe76
     - 218,061
     - +19.1
     - none
     - +37.3, from ``patch_bx`` into a lane's first registers (accumulators +40.0)

2f37458 and 5482e65 have the same logic, so the spread between their two syntheses (40 ps in the edge filters,
41 ps in the engine's path from the patch position into the lanes, which no step changed) is that of the
mapping. No synthesis has a violating endpoint in the engine. On 9debe76 the accumulators, which now take a
14-bit adder after three to five carry-save rows, meet with at least 40.0 ps to spare.

``make rate-pictures`` passes 24 of 24 on 351c50b (``RATE_JOBS=3``) and on 2f37458 and 9debe76
(``RATE_JOBS=1``), with the same interval in every unit (worst unit 998 cycles). On 5482e65 and on 9debe76
``signoff run signoff/gloucester_dbf.toml --only lock,design,bench,mutants -j 3`` catches 30 of 30 mutants and 20
of 20 in control logic (in each run one drawn mutant in the transpose stage was proved equivalent and replaced),
in 12 minutes. On 5482e65 and on 9debe76 ``make rate-nonaddb`` passes (worst inner unit of ``suco_strips`` 826
cycles with ``MODE.addb`` set and 902 with it clear, as on 9859cb8).

The lane's inverse transform shares z0 + m1, z0 - m1, m2 + m3 and m2 - m3 between its four outputs, with the
carry of each complemented table value in one adder of each pair. A Yosys SAT proof (``sat -seq 4 -set-init-zero
-prove``) shows the new lane's outputs, sign-extended, equal to those of the old lane for every window and table
index from a zero start. The widths follow from the ranges in the specification (HTDF, Engine). 8527e8d removed
the registered slot sums, so that each own sample's carry-save pair took every slot and the output added the pair
and the partial sums. With that, the output adder no longer needed its carry-select form (2f37458). 9debe76 then
adds each slot into a single accumulator through one adder, and the partial sums come with the last slot, so the
output only rounds and clips.

The accumulation is still the largest part after the ring stores. Cut from the engine of 5482e65 (the lane
outputs taken straight to the output register, so the part selects, the carry-save pairs, the partial sums, the
chain and the output adders go), the own module falls from 33,389 to 22,199 cells and from 6,897 to 5,412 flops.
9debe76 takes about 1,170 cells of it.

These parts were weighed and left as they are:

- The chroma of the blocks in flight (320 flops) cannot be read again at write time. The wide macro carries
  three accesses in each block's three cycles in phase A (0.98 of the phase in ``workload``), and it has no write
  mask.
- Eight lanes still fail the ``htdf`` run. The top left block of a CU takes four slots, and the engine cannot make
  up its waits for fallback reads while the fill runs (specification, Throughput). A copy of 5482e65's ``rtl/``
  with ``HTDF_LANES`` 8 at the top, built by Verilator as ``make rate-nonaddb`` builds the bench and run with
  ``+test=htdf`` alone, gives unit (2,0) of ``htdf_extremes`` 1,001 cycles and the corner unit (2,1) of
  ``htdf_ring`` 1,029, so the run fails. Every output beat matched.
- A registered table of the current table index, read by a 16-way select in each lane, gave 1,804 cells a lane
  against 1,756 with the tables as logic. Rounding the table index from the shifted magnitude gave 1,749 to 1,785,
  within the spread of the tool.
- Merging the lane selects of windows that several block kinds give to the same lane saved 81 cells, within the
  spread, and was not kept.

Edge filters in two halves
--------------------------

Between e9caef8 and ab7fe39 only the edge filters changed. Each decides an ADDB transfer in two halves of four
lines, a cycle apart, and returns it a cycle later than before, while the four-tap filter of the row pass keeps
eight lines a cycle (``deblocking_cells.rst``, ADDB logic in two halves). ``make unit-cells`` gives the luma filter
21,566 cells and the chroma filter 9,966, 7,849 and 2,267 fewer than on e9caef8, whose run in the same worktree
reproduced its column of af6bd97 exactly. The other units moved by 0 to 92 cells with unchanged RTL, and the whole
block falls by 9,899 to 153,512. Both filters stay over budget (1.35 and 1.66 times). ``make synth`` maps the
design to 202,928 cells, against 212,171 in the CI run of af6bd97.

994d5d7 clips each p0 and q0 adder on its own side and selects the luma strong results per line. The filters fall
to 20,850 and 9,819 cells and the whole block to 152,552 (1.30 and 1.64 times the filters' budgets), while ``make
synth`` gives 204,506 cells, 1,578 more than ab7fe39 (``deblocking_cells.rst``).
HTDF engine steps of htdf5
--------------------------

The steps below change only ``htdf_engine.sv``, on a branch from e9caef8. None of them moves a cycle: after each
one ``signoff run signoff/gloucester_dbf.toml --only lock,design,bench`` (``-j 2`` or ``-j 3``, lock not
applicable in the worktree) passes 16 of 16 with ``workload`` at 891 cycles a unit, and every run's log equals
that of e9caef8 line for line apart from Verilator's own timing lines. The engine was synthesized alone after each
step as in the sections above (Yosys ``read_slang`` and ``synth`` on ``htdf_engine``, ``htdf_lane`` and
``clock_gate``, hierarchy kept, 9 lanes).

.. list-table::
   :header-rows: 1
   :widths: 12 54 17 17

   * - Commit
     - Change
     - Engine alone, cells
     - Own module, cells
   * - e9caef8
     - none
     - 48,063
     - 32,217
   * - d2f91ab
     - Inner windows in column order 0, 2, 1, 3, and each sum adds only the terms whose windows can share a slot
     - 45,925
     - 30,091
   * - 363996a
     - Top and bottom rows chosen before one set of six reads
     - 44,538
     - 28,695
   * - 470d70c
     - Three entries for the blocks in flight
     - 44,285
     - 28,430
   * - fc57b7a
     - One select of the output and fallback registers for the patch refresh and the lanes
     - 43,570
     - 27,738

The engine alone goes from 48,063 to 43,570 cells. ``make unit-cells`` gives the engine 43,389 and the block
158,780 on fc57b7a, against 47,831 and 163,411 on an archive of e9caef8's ``rtl/`` run the same day, which
reproduces the figures of af6bd97 exactly. On 470d70c it gives 44,126 and 159,638. The units whose RTL did not
change move by up to 193 cells (the transpose stage 55,934 against 56,120), the spread that the first section
describes.

Of the four windows over a sample, the old accumulators added all four outputs in every slot, although most of
those windows are never in the same slot. With the inner columns in the order 0, 2, 1, 3, the windows at
diagonal corners of a sample are in columns of different parity. At elaboration each target puts the windows
that share no slot in any block kind into one term by OR, in the order of the four windows, and its sum adds the
terms, its old value and the partial sums in carry-save rows and one adder. At 9 lanes 46 terms remain of 82.
Every slot holds windows that need the same samples as before, so the slots wait for the same ring samples and
issue in the same cycles. The terms at other lane counts follow from the same rule: 47 at 6 lanes, 45 at 7 and
8, 52 at 10, 57 at 11 and 61 at 12.

At 6, 8 and 12 lanes (copies of the RTL with ``HTDF_LANES`` changed at the top) the bench on 470d70c gives every
run's log as on e9caef8 with the same lane count: 16 of 16 at 12 lanes, 15 of 16 at 8 lanes, where ``htdf``
fails on unit (2, 0) of ``htdf_extremes`` at 1,001 cycles and unit (2, 1) of ``htdf_ring`` at 1,029, and 13 of
16 at 6 lanes, where ``htdf``, ``suco`` and ``workload`` (1,114 cycles a unit) miss the limit. Every output
beat matches in all of them.

``make rate-pictures`` passes 24 of 24 on d2f91ab (``RATE_JOBS=3``, worst unit 998 cycles) and on 470d70c and
fc57b7a (``RATE_JOBS=2``), and on all three every run's log is the same. It was not run on 363996a alone.
``make rate-nonaddb`` passes on fc57b7a (worst inner unit of ``suco_strips`` 826 cycles with ``MODE.addb`` set
and 902 with it clear, as on 9859cb8), and was not run on the other steps.

``make synth`` and the timing of its netlist (``sta`` with ``scripts/violating_paths.tcl``, SS, pin loads only,
grouped by ``scripts/path_groups.py``) give the table below. The engine column is the worst slack of any
endpoint in ``u_htdf_engine``, from ``find_timing_paths`` on the same netlist. Each commit was synthesized from
an archive of its ``rtl/`` (``make synth FLOW_THREADS=3 RTL_FILES=...``, e9caef8 in a build folder of its own).

.. list-table::
   :header-rows: 1
   :widths: 14 14 16 22 34

   * - Commit
     - Cells
     - Worst slack (ps)
     - Violating endpoints
     - Engine
   * - e9caef8
     - 212,189 (212,171 in CI of 2a386b0, the same RTL)
     - +15.7
     - none
     - +33.2, from ``patch_by`` into a lane's first registers (accumulators +35.7)
   * - 363996a
     - 210,100
     - -2.4
     - 2, in the luma and chroma filters' ``lines_out`` (TNS -3.9 ps)
     - +6.2, from ``patch_bx`` into a lane's first registers (accumulators +26.3)
   * - 470d70c
     - 210,004
     - +32.5
     - none
     - +32.5, from ``head_chain`` into the accumulators
   * - fc57b7a
     - 210,349
     - +29.2
     - none
     - +42.2, from ``patch_bx`` into a lane's first registers (accumulators more than +52)

No synthesis has a violating endpoint in the engine. The two endpoints of 363996a are in the edge filters, which
no step changed, and are gone on 470d70c, whose filters have the same RTL. That is the spread of the flat ABC
mapping. The engine's paths also move by tens of picoseconds between syntheses: the path from the patch position
into the lanes had +6.2 ps on 363996a, more than +62 ps on 470d70c and +42.2 ps on fc57b7a. The sums now add the
late partial sums in the first carry-save row rather than the last, and still meet with at least +26.3 ps
(+35.7 on e9caef8). The
mapped count falls by 1,840 cells from e9caef8 to fc57b7a, less than the generic count, and rises by 345 cells from
470d70c to fc57b7a, whose engine has 737 generic cells fewer.

On fc57b7a ``signoff run signoff/gloucester_dbf.toml --only lock,design,bench,mutants -j 3`` catches 30 of 30
mutants and 20 of 20 in control logic, in 12 minutes. One drawn mutant, in the transpose stage, was proved
equivalent and replaced.

These were tried and not kept:

- Lane windows selected by the binary slot and the block kind instead of AND-OR over one-hot selects: 84 cells
  fewer in the engine alone, too few to tell from the spread of ``make unit-cells``.
- The first missing ring sample found by a one-hot mark and its block taken from the neighbour positions: 115
  cells fewer in the engine alone, for the same reason.

What remains, from cuts of the engine alone on 470d70c (own module 28,430 cells): the CU queue with its three
reads takes about 1,800 cells (cut by reading entry 0 only), the output and fallback registers' paths into the
patch about 1,000 and into the lanes about 900 (fc57b7a shares about 700 of these), and in each lane the three
gain tables about 500 of 1,754 cells and the adders of the inverse transform about 630. At 8 lanes the top left
block of every CU takes four slots, so a 4x16 or 16x4 CU takes 13 engine cycles against the fill's 12, and the
``htdf`` run fails as on e9caef8. The ninth lane can go only if the top left block's 25th window shares a slot
with another block's windows, which the accumulation by block does not allow.

Timing groups from the patch position
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 26 placed main at -318.5 ps (SS, placement parasitics), and 2,526 of its 10,323 violating endpoints are in
the engine. Nearly all of them start at ``patch_bx`` or ``patch_by`` and end in the wide read buffer, the
flight entries, the patch, the corner registers and the lanes' first registers. In the netlist of fc57b7a the
worst of these paths, from ``patch_bx`` into ``wide_fifo``, passes 25 cells: the compare of the patch's
neighbour positions with the fallback register's block, the fallback take of each ring position, the slot
issue, ``issue_last``, ``load_selected`` and ``wide_pop``, whose enables reach every entry of the wide buffer,
the patch, the flight entries and the corner registers.

Commit bc56d6a keeps the fallback compare in one flop per neighbour block, as the output-register compare
already was. Each flop is loaded from the position that the patch takes at the edge and from the fallback
register's held flag after it, so the slot issue and the load enables start from flops.

The table counts the endpoints in each group that a path from ``patch_bx`` reaches in the synthesized netlist,
with the worst slack of those paths (``sta`` with ``find_timing_paths -from -to``, SS, pin loads only, the same
setup as ``scripts/violating_paths.tcl``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Endpoints from ``patch_bx`` (flops in the group)
     - fc57b7a
     - bc56d6a
   * - ``wide_fifo`` (248)
     - 248, +173.7 ps
     - none
   * - ``flight_chroma`` (240)
     - 240, +153.4 ps
     - none
   * - ``patch`` (360)
     - 360, +146.5 ps
     - 160, +339.0 ps
   * - Corner values and columns (448)
     - 448, +121.9 ps
     - none
   * - ``narrow_fifo`` (40)
     - 40, +146.7 ps
     - none
   * - Lane registers ``t_q`` and ``t0_q`` (408)
     - 405, +42.2 ps
     - none
   * - Neighbour compare flops (14)
     - 7, +93.1 ps
     - 14, +432.1 ps

From ``patch_by`` the counts are the same, with +58.3 ps into the lanes and +109.1 ps into the patch on
fc57b7a, and +175.3 ps into the patch on bc56d6a. The 160 patch flops that remain are reached through the
ring-store selects and the flight compare of the refresh. ``ring_y0`` still reaches 60 patch flops and the 448
corner flops through the corner selects, at +126.6 ps and more on bc56d6a. The seven fallback compare flops
drive 1 to 6 loads each in ``build/flow/synth.v``, the output-register compare flops 2 to 6.

.. list-table::
   :header-rows: 1
   :widths: 16 18 22 22 22

   * - Commit
     - Cells (``make synth``)
     - Worst slack (ps)
     - Violating endpoints
     - Accumulators (ps)
   * - fc57b7a
     - 210,349
     - +29.2
     - none
     - +53.3, from ``final_window``
   * - bc56d6a
     - 209,533
     - +14.5
     - none
     - +26.3, from ``head_chain``

A copy of bc56d6a's ``rtl/`` outside the repository compared the fallback compare flops with the old
combinational compare in every cycle after reset and stopped on the first difference. There was none in the
12 bench runs (504,786 cycles, 27,020 of them with a hit) or the 24 picture-rate runs (675,296 cycles, 45,910
with a hit).

On bc56d6a ``signoff run signoff/gloucester_dbf.toml --only lock,design,bench -j 2`` passes 16 of 16 (lock not
applicable in the worktree) with every run's log as on e9caef8 apart from Verilator's timing lines, and ``make
rate-pictures RATE_JOBS=2`` passes 24 of 24, worst unit 998 cycles, with every log as on fc57b7a. The placed
timing of run 26 was not repeated, and neither ``make unit-cells`` nor the mutant run was run on bc56d6a.

The partial sums were also tried in the last carry-save rows of each accumulator, as on e9caef8, on top of
bc56d6a. The bench (``-j 1``) and ``make rate-pictures`` passed as above, and ``make synth`` gave 209,437
cells, but its netlist has one violating endpoint, -5.7 ps from ``head_chain`` into an accumulator, where
bc56d6a has +26.3 ps. The order was not kept. The accumulators' margin is +53.3 ps on fc57b7a and +26.3 ps on
bc56d6a, whose sums are the same, so it moves with the spread of the flat mapping.

Merge of the filter, HTDF and row pass branches
-----------------------------------------------

1f0c9d5 merges the three branches from e9caef8: the edge filters up to 994d5d7, the HTDF engine up to bc56d6a and
the row pass up to 065eeda (its registered write-back pick, row move, segment enables and index copies, whose cells
the column of 5a3d6d8 does not yet hold). 9b03685 moves one declaration of the row pass before its first use, which
``make unit-cells`` needs. Its column above is ``make unit-cells`` in a worktree of 9b03685: 148,846 generic cells
against 163,411 on af6bd97: the filters and the engine 15,391 fewer, the transpose stage 791 more.

Side columns per side
---------------------

``make rate-pictures`` failed on the two pictures that the bench added for split-unit order. In
``right_first_pairs`` the right CU of each 16x16 pair replaced the one side column of its block rows, the right
column of the unit's left 16x64 part, with its own right column, and its left column was never kept, so the
pair's left CU read both of its side columns back through fallback reads, 62 in each unit. In
``random_intra_suco`` a CU coded right to left replaced, with the left column of its first block in a row, the
left column of its right neighbour that its own last block in that row still had to read, and a CU wider than
one block replaced the start corner of its row at its top left block before its top right block read it.

ab669ae keeps one right column and one left column for each block row, holds the left column of a first block
until the row's last block leaves, and holds the sample above a CU's first column until its top right block
saves the corners. That leaves the block rows with two open columns of one side. ``right_first_pairs`` still
made 16 fallback reads in each unit, and a picture of the same layout with 16x4 CUs in the pairs and on both
sides (outside the repository) took 1,075 cycles at the corner unit, with 28 fallback reads in a unit.
2a95e36 adds a spare column of either side per block row and an open flag per column, and a column goes to
the spare entry when its side's entry holds an open column. A block row of a legal stream has at most three
open columns, two of one side (section on ring stores), so no open column is replaced.

The columns are ``make unit-cells`` in this worktree, the intervals ``make rate-pictures RATE_JOBS=4`` and the
fallback reads a Verilator build of the same bench with a monitor that is not kept.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - 866cd9b
     - ab669ae
     - 2a95e36
   * - HTDF engine with its lanes, generic cells
     - 43,468
     - 46,393
     - 51,447
   * - Whole block, generic cells
     - 148,846
     - 151,589
     - 156,309
   * - ``right_first_pairs``, slowest inner unit, ``MODE.addb`` set and clear
     - 1,019 and 1,024
     - 848 and 872
     - 828 and 872
   * - ``right_first_pairs``, corner unit, set and clear
     - 1,120 and 1,092
     - 1,000 and 984
     - 1,000 and 984
   * - ``random_intra_suco``, last unit column, set and clear
     - 1,074 and 1,046
     - 932 and 902
     - 932 and 901
   * - Fallback reads in one unit, ``right_first_pairs`` and ``random_intra_suco``
     - 62 and 43 at most
     - 16 and 10 at most
     - 0 and 4 at most
   * - ``make rate-pictures``
     - 32 of 36 runs pass
     - 36 of 36
     - 36 of 36

The worst unit of ``make rate-pictures`` is 1,000 cycles on both commits, the corner unit of every picture with
``MODE.addb`` set, as on 866cd9b for the pictures that passed there. With the flag clear the worst is 998, the
last unit row of ``suco_strips``. ``right_first_pairs`` now takes the intervals of ``intra_8x8`` in every unit.
The other generic counts of ``make unit-cells`` moved by up to 532 cells between runs on the same RTL.

Two stores of tagged columns per block row, each written with the latest column of either side and read
through a compare of both tags, were tried first, without the held column and corner. They took the engine to
48,846 cells with two entries and 51,589 with three, and the last unit column of ``random_intra_suco`` to 1,019
and 989 cycles with ``MODE.addb`` set. A spare column that moves into its side's entry when that entry's column
closes, and so needs no read select, was tried on top of 2a95e36. It lost the corners below the closed
columns and took the 16x4 picture above to 1,018 cycles, so it was not kept.

Pictures outside the repository were also played on 2a95e36, with and without ``MODE.addb``: six variants of the
pair layout (halves of 16x8, 8x16 or 16x4 CUs, 8-wide pairs, and a picture of 16x4 CUs coded left to right), two of
its mirror image (64x32 halves coded right first around 32x16 nodes coded left first, with 16x16 or 16x4 CUs, 1,028
and 1,122 cycles on 866cd9b and 1,000 and 1,005 on ab669ae), six random pictures with CUs up to 64x64 and the flag
drawn where the standard signals it, four more seeds of ``random_intra_suco``'s trees, and 13 random pictures whose
trees set the flag on any vertical split. Every unit took at most 1,000 cycles and every output beat matched the
model. Mutants and the flow were not run on either commit.
