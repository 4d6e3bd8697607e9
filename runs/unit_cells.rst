Cells of each unit
==================

``make unit-cells`` synthesizes the RTL with Yosys's generic gates and the hierarchy kept, and adds up each
unit's modules and clock gates. The table gives its output for the RTL at freeze, for the RTL before the
redesign of design review finding I-1 (ce1e1bf, the same RTL as 976f5be), for the RTL after its first steps
(6bb3dc9), for three later steps each measured on its own branch (the row pass on a luma chain, 901cc32; the
HTDF engine steps that end at 9859cb8; the edge filters that share adders between their modes, af42416), for
their merge (9c62a2b), for the edge filter steps that end at 66df11f, for the HTDF engine steps that end at
9debe76, and for the row pass's pair selects, margin copy and arrival state (e190492), each on its own branch
from a078089, for their merge with the ``COMMIT`` take of design review L-18 (af6bd97), and for the row pass's registered write-back pick (5a3d6d8, on its own branch from main at e9caef8, whose RTL is that of af6bd97 with an elaboration check). The freeze figures were taken with the same script on an archive of 6b3f4c5's ``rtl/``. Runs of the same
command move an unchanged module by up to about 200 cells, and by up to about 1,300 when other modules change
(``deblocking_cells.rst``).

.. list-table::
   :header-rows: 1
   :widths: 20 6 7 7 7 7 7 7 7 7 7 7 8 8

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
     - 5a3d6d8 (rowpass5)
   * - HTDF engine with its lanes
     - 22,000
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
     - 47,915
   * - Staging, windows, drain and row pass
     - 16,000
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
     - 56,907
   * - Luma edge filter
     - 16,000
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
     - 29,438
   * - Chroma edge filter
     - 6,000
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
     - 12,233
   * - Edge decision
     - 8,000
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
     - 8,030
   * - Buffer access and fill
     - 7,500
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
   * - Control, register port and links
     - 3,500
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
   * - Whole block
     - 79,000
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
     - 164,355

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
