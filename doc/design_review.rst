Design review
=============

The architecture plan was reviewed before design work, from the requirements
and the plan alone. Each finding below was shown with a failing case, and the
plan was changed as the fix column says before it became the
`specification <specification.rst>`__. No requirement was eased. Where the
design that followed differs from the fix first written into the plan, the
fix column says so. The last column names the testbench test
(``+test=NAME``, most of them named after their case in ``tests/cases``), the
check or the run that covers the finding. Findings R2-1 to R2-6 came from a
second review of the changed architecture, held in the same way, and R3-1 to
R3-6 from a third review of the non-ADDB row pass once it was built. Findings L-1
to L-18 were found later, by the reference model, the testbench, the mutant check, placement, routing and
synthesis, and L-19 to L-21 by a review of the merged redesign steps at a078089, which ran its own cases
through the reference model and a Verilator build of the testbench. L-22 and L-23 were found in the steps
merged in af6bd97 by the mutant run and by synthesis, and L-24 by a review of those steps at 4f2455b, held in
the same way. L-25 records the survivors of the mutant run of 065eeda, L-26 a result of CI of 1f0c9d5, L-27
the unit intervals of pictures coded in split-unit order, L-28 a reading of the capture constraints against
the documents, L-29 the survivors of the mutant run of 37bcaf7, and L-30 the metal spacing of the routed GDS
of fb04277. Findings I-1 to I-10 came from a review
of the implementation at commit ce1e1bf, made by reading the repository, its run records, excerpts and
pictures, without running a flow.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 35 20

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-1
     - Intra 8x8 CUs A at (0,0) and B at (8,0), both with residual. B is
       predicted from the HTDF-filtered column 7 of A, which this block
       computes and never returns to reconstruction.
     - serious
     - None inside the block, because the requirements place the HTDF here
       and give it no return port. The dependency is stated in the
       `integration notes <integration.rst>`__ and listed as an open system
       item.
     - ``htdf`` (case ``htdf_rules``: adjacent filtered intra CUs, input taken as the
       standard's reconstruction)
   * - DR-2
     - An intra 16x16 CU with no coded residual at slice QP 32 is filtered
       by the standard but not by a rule of "blocks with a coded residual".
     - serious
     - The standard's selection rule with every branch. It works on the
       slice QP, which the record carries beside the CU QP.
     - ``htdf`` (case ``htdf_rules``: one CU per branch)
   * - DR-3
     - The first CU of the unit at (640,320) needs row 319 at columns 639
       to 648, and a CU at (696,320) needs the corner (704,319). Neither is
       in the bank during phase A.
     - serious
     - Phase A reads luma row 63 of the unit above, columns -1 to 64, from
       the luma line buffer before the HTDF starts. Column -1 comes from a
       corner register (R2-4).
     - ``htdf`` (case ``htdf_rules``: two unit rows, filtered CUs on the top edge and at
       the top-right corner)
   * - DR-4
     - Two inter 4x8 CUs with residual side by side. In ADDB mode the
       standard never filters x=4, and the plan did.
     - serious
     - ADDB mode uses the 8x8 grid with windows centred on its points. Luma
       rows 60 to 63 are p3 to p0 of the edge at row 64 and are stored
       before deblocking. Added later, chroma is filtered only on the edges
       of chroma blocks, which record bits 52 and 53 mark, because two intra
       8x4 CUs from a 16x4 region share one chroma block and have a luma
       edge on the 8x8 grid with no chroma edge.
     - ``addb_narrow_cu`` (4-wide CUs, and intra 8x4 and 4x8 pairs)
   * - DR-5
     - With ``sps_addb_flag`` clear, case A (right-first split, 4-wide intra
       CUs at x=12, 16, 20, QP 40, chroma columns 6 to 11 of 100, 100, 120,
       110, 100, 100) gives 100, 109, 111, 108, 102, 100 in the standard's
       order and 100, 108, 112, 107, 103, 100 in position order. The CUs
       must be at least 16 high, because shorter intra CUs share their
       parent's chroma block and have no chroma edge there. In case B
       an edge at x=60 of unit n-1 changes columns 58 to 61 after unit n
       has copied them.
     - serious
     - The plan's fix is both modes, with edges filtered in the standard's
       CU visit order and the left margin taken after the previous unit's
       last edge that changes it. The reference model computes this mode.
       The design that was built keeps the ADDB windows for the drain and
       filters the unit first in a row pass, with vertical chroma edges
       ordered by a CU decoding index that the fill numbers. Column 15 is
       finished by the unit on the right, which takes it from the margin
       store before its horizontal edges and rewrites its line-buffer words
       (specification, Non-ADDB mode).
     - ``nonaddb_order`` (cases A and B, the ``nonaddb_rows`` picture of
       three unit rows, straight and paused, and the clipped pictures of
       ``nonaddb_clipped``)
   * - DR-6
     - A toggle handshake loses a pending write when ``rst_n`` alone is
       asserted after an odd number of accesses, and ``cfg_rst_n`` alone
       flips the toggle and starts a phantom access.
     - serious
     - Four-phase level handshake, idle in reset on both sides, each
       reset also synchronized into the other domain, and fixed rules for
       a request that meets either reset.
     - ``resets`` (each reset alone after odd and even access counts,
       request pending, request in the first cycle after each reset)
   * - DR-7
     - 4320/64 = 67.5. With a height of 68 units the next picture's first
       unit fills the missing half, and with 67 the last 32 rows are lost.
     - serious
     - Width and height in luma samples (multiples of 8), clipped last unit
       row and column, counts from the clipped size, and a sticky error on
       a misplaced ``_last``.
     - ``partial`` (136x96) and ``last_errors``
   * - DR-8
     - Width set to 2, then ``rst_n`` alone. The register gate never opens
       during reset, so the width stays 2, and at power-up gated flops stay
       unknown.
     - serious
     - Every ``clock_gate`` enable is ORed with the inverted synchronized
       reset, and the specification gives the minimum reset length.
     - ``scripts/reset_sim.py`` (four-state, no control output unknown
       after a power-up reset, a mid-traffic ``rst_n`` and a ``cfg_rst_n``)
       and ``resets`` (every register read after a mid-traffic ``rst_n``).
       The simulation failed on the frozen RTL (``alf_sample_last``
       unknown after power-up) and passes with the fix made after freeze
       (run 8).
   * - DR-9
     - A one-unit picture followed by a 2x1 picture, with the width written
       during the first picture's phase B, makes its unit not the last of
       its row.
     - moderate
     - Size and mode registers are shadowed, taken up at a picture start
       and carried with each bank through both phases. The design adds
       ``COMMIT``, so that the set is taken only when it is complete
       (R2-6).
     - ``pictures`` (three sizes back to back, writes in mid-picture)
   * - DR-10
     - Sample beats are still accepted on the two or three edges after
       ``rst_n`` falls.
     - moderate
     - The `interface <interface.rst>`__ gives the edge, counted from the
       pin, at which each port closes and reopens for each reset, and what
       becomes of beats accepted before it closes.
     - ``resets`` (each reset in mid-traffic, edges checked)
   * - DR-11
     - 512 edge segments at 9 bits are 4,608 bits against 4,160 spare bits
       in the bank, and double-buffered registers would cost about 9,200
       flops.
     - serious
     - Changed from the plan's fix. Each block keeps a 24-bit compact record
       in its narrow word next to its top-row copy, 6,144 bits per bank in
       the 256x64 macro. bS and the activity tests are computed in phase B
       from the records and samples, so no edge results are stored and no
       spare words are used.
     - The word map in the specification, and ``workload`` (every edge
       filtered)
   * - DR-12
     - With 2 um halos a 15 um pin channel leaves rows of 11 um, which the
       14 um row rule removes, so macro interface registers land far from
       their pins.
     - serious
     - Pin channels of at least 18 um, and the two edge-record macros
       stacked in one 84 um column.
     - Floorplan check in CI (row widths, keep-outs, pin sides, macro
       orientation). The first global route (run 8) left heavy overflow,
       and the pin channels are the first suspect.
   * - DR-13
     - 2,868 macro inputs with 50 ps of hold need about 14,000 buffers,
       which the cell and area plan left no room for.
     - moderate
     - Cells planned at 12,000 to 14,700 um2, outline about 360 x 225 um,
       and macro clock pins hung about 50 ps ahead of their interface
       registers. The first synthesis already gives 18,653 um2 of cells,
       so the outline grew to 386 x 242 um.
     - ``scripts/count_cells.tcl`` at the first clock-tree run (run 8):
       157,555 placed cells and 13,148 hold buffers. The macros' clock
       lead came to about 22 ps instead of 50 ps (run 7 and run 8).
   * - DR-14
     - Reading neighbour words for every HTDF block gives about 881
       accesses in a 780-cycle phase A.
     - moderate
     - Changed from the plan's fix. The HTDF works per 4x4 block with 9
       lanes (3 cycles per block, the fill's rate) and takes neighbours
       from registers, so a block costs one wide read, one wide write and
       one narrow read. With the planned 8 lanes a block would take 4
       cycles and phase A about 1,039. Phase B drains each window directly
       from its staging registers with no write-back. A picture one unit
       wide cannot overlap the phases and takes about 1,700 cycles per
       unit, so the limit applies to pictures at least two units wide. Since
       1bdcd0f each window of a CU is issued once (16, 20 or 25 windows a
       block), and 8 lanes also hold the limit (``workload`` 918 cycles a
       unit); the default stays at 9.
     - Port-occupancy table in the specification from the cycle model, and
       ``workload`` and ``narrow_bigcu``
   * - DR-15
     - The IR estimate used the die average (4.3 mV/f). The worst column,
       a south-wall 256x256 with the logic band above, is about 6.5 mV/f,
       which at 40% of M7 per rail leaves about 1 mV for vias, M6 and
       rails.
     - moderate
     - Grid sized from the worst column, M6 straps spreading along the
       macro walls, M7 denser over the 256x256 columns and the band.
     - Static IR estimate at the first floorplan and on each grid variant
       (run 9), and ``signoff`` ir at every full run with sources at the M7
       strap ends on the north and south edges (runs 10 and 12)
   * - R2-1
     - A 128x128 CTU sends its four 64x64 units in z-order, so the unit to
       the left is no longer the previous unit and the above-right corner
       rules break.
     - serious
     - None in the block. Only 64x64 CTUs are supported, which the
       specification and the integration notes state. This stays an open
       item.
     - None, because the stream is not supported
   * - R2-2
     - If the HTDF waits for a complete 64x64 CU, phase A of a unit of
       such CUs takes about 1,297 cycles.
     - serious
     - The HTDF processes a block row of a CU once the next block row of
       the same CU is in the bank, so it lags the fill by about one CU block
       row and phase A takes about 868 cycles.
     - ``narrow_bigcu`` (the ``bigcu`` case, four units of 64x64 intra CUs
       in a row: the interval between the last beats of the two inner units
       must be at most 1,000 cycles, 892 measured at commit d2f7a9e) and the
       cycle model
   * - R2-3
     - With L cycles of HTDF latency per CU, 64 dependent 8x8 CUs take
       64 (11 + L) cycles.
     - moderate
     - The HTDF works per 4x4 block, 25 windows in 3 cycles with 9 lanes,
       and takes the ring from frontier registers without a bank round
       trip, so it keeps up with the fill. Since 1bdcd0f a block issues only
       the windows it owns (16, 20 or 25), and since cc6a52c the ring comes
       from stores addressed by position.
     - ``workload`` (8x8 intra CUs, all HTDF-filtered), 891 cycles per unit
       on 6bb3dc9
   * - R2-4
     - After a pause on the sample link, the HTDF of unit n reads the
       above-left sample from line-buffer column 64n-1, which phase B of
       unit n-1 has rewritten meanwhile. The deblocker's corner block has
       the same fault.
     - serious
     - Unit n-1 keeps the corner sample and the corner block in registers
       from its line-buffer read.
     - ``htdf`` (second pass of ``htdf_rules`` with the sample link idle
       for 1,500 cycles before each unit of the second unit row, and of
       ``htdf_extremes`` with both links idle)
   * - R2-5
     - A core reset of the minimum length falls between two ``cfg_clk``
       edges, and an access executed just before it runs again.
     - serious
     - The core's acknowledge flop and the request synchronizer are reset
       only by the port reset, so the core remembers the executed access.
     - ``resets`` (minimum-length ``rst_n`` swept over every offset up to
       the acknowledge)
   * - R2-6
     - A picture starts with a mixture of old and new size registers when
       they are written around its start.
     - serious
     - Size, mode and offset registers are taken together at a picture
       start, and only when ``COMMIT`` is pending.
     - ``pictures`` (writes without ``COMMIT`` have no effect, back-to-back
       pictures of different sizes)
   * - R3-1
     - A 256x192 picture whose units are each sixteen 4x16 intra CUs in four
       64x16 strips, with the 64x16 and 32x16 nodes split vertically and
       coded right first, which the standard allows. Inner units take 1,654
       to 1,659 cycles in either mode, against 933 to 1,095 with the HTDF
       off and 832 (ADDB) or 949 (non-ADDB) for the same CUs without split
       units. L-8 had recorded 1,017 as the worst such unit.
     - serious
     - The HTDF engine holds the side rings of split-unit CUs in block-row
       stores and no longer reads them again from the bank. Inner units of
       ``suco_strips`` (this case) take 791 to 826 cycles with ``MODE.addb``
       set (832 to 834 before the fix of L-11) and 869 to 903 with it clear,
       the latter after the fix of R3-2.
     - ``suco`` (flag set held to the limit); ``make rate-nonaddb`` (both
       modes held)
   * - R3-2
     - 256x256 pictures with ``MODE.addb`` clear. Units of the last column
       take 1,018 to 1,038 cycles, of the last row 1,023 to 1,043, the
       corner 1,090 to 1,110, and true inner units 963 to 983. In phase B the
       bank's wide macro carries 769 accesses a unit (256 row-pass reads, 256
       write-backs, 225 window reads, 32 for row and column 15), the pass
       also stalls on window reads that do not touch the bank, and each
       row's write-backs end before the next row's reads start.
     - serious
     - Fixed. The windows still read the bank, because draining
       them from the row registers would need two more rows of registers.
       The pass no longer waits for a write state after each row: its
       line-buffer and margin writes go beside the bank accesses, it
       writes back each block as soon as it is final, and a waiting chroma
       edge takes its neighbour's result from the filter output. The last
       block row goes to the line buffer only, and the pass itself writes
       the line words of row 15 and the margin words of column 15, which
       were read again from the bank after the last window, 48 bank
       accesses fewer. A window starts once its own blocks are back. The
       HTDF's top ring of most units is fetched during the fill before, so
       those fills no longer wait behind the pass's row -1 reads. A unit of
       the last column starts its pass during the last window row of the
       unit before, and every pass holds its bottom row until its first
       window row has read the top margin. The corner unit of 8x8 CUs,
       where phase A sets the interval, took 1,009 cycles on 7eccda4,
       because its fill ended only about 50 cycles before the previous
       unit's last beat. The shorter fill of L-11's fix (964dff3 and
       9febccc) brings it to 986. On 9febccc inner units take 847 to 904
       cycles, the last row 971 to 999, the last column 876 to 923 and 958
       to 959 with 8x8 CUs, and the corner 984 to 986. The margin record of a column-15 block now takes the
       motion bit of its left neighbour when that was decoded later, as the
       line words do, where the removed column job took the bit of the block
       above. No bench case tells the two apart, so that choice is not
       tested. The bottom-row hold also guards the top margin against a
       long stall of the output link, which no bench run reaches. The stall
       runs of ``make rate-pictures`` reach it: with the hold removed in a
       copy of the RTL, 12 of its 16 stall runs failed, while every bench
       run passed.
     - ``make rate-nonaddb`` (``suco_strips``, both modes held); ``make
       rate-pictures`` (256x256 pictures by position, and 16 non-ADDB runs
       with output stalls of 100 to 800 cycles)
   * - R3-3
     - The only bench case with ``MODE.addb`` clear is one unit row
       (``nonaddb_order``, 128x64). The block row above the unit and its
       line-buffer write-back, the corner write, the rewrite of column 15 of
       the unit on the left, margin merges across unit rows, the last unit
       row, clipped units, tile columns and chroma QP offsets are not
       reached, and two mutants there survive.
     - moderate
     - The run ``nonaddb_order`` now also plays ``nonaddb_rows`` (192x192,
       three unit rows, chroma QP offsets, straight and paused) and
       ``nonaddb_clipped`` (136x104 and 200x72), which catch both mutants.
       Ten further pictures passed bit-exact outside the bench.
     - ``nonaddb_order``; ``signoff`` mutants (29 of 30, 20 of 20)
   * - R3-4
     - The row pass holds 17 x 272 + 17 x 264 = 9,112 flops of row
       registers and about 3,000 more, with four 160-bit and four 80-bit
       17-to-1 selects. A generic-gate synthesis of the RTL grows from
       122,629 to 215,917 gates. The plan budgets about 8,000 cells for the
       whole transpose stage, and the outline and the drop estimate predate
       the change.
     - serious
     - Open. Only chroma needs reordering across the row, since luma edges
       in one direction do not interact, so luma can pass through a short
       window. The outline follows from the next mapped synthesis. Since
       e24b232 the row pass filters on the window filters and has no filter
       lanes of its own, and since e0f47f8 its vertical luma segments are
       filtered as the blocks arrive, without a select from the row
       registers. At f651506 the transpose stage's own logic has 101,056
       cells against 119,965 in a generic Yosys synthesis with the hierarchy
       kept, and the luma and chroma filters 39,717 and 14,873 against
       34,296 and 9,982 (runs/deblocking_cells.rst). The two rows of 17
       blocks, their write-back and line-word selects and the chroma and
       horizontal picks remain.
     - ``gloucester_dbf:size`` in ``signoff/pending``
   * - R3-5
     - The case generator sets split-unit coding on any vertical split 8 to
       64 wide, including 8-wide and square nodes, which the standard cannot
       signal. DR-5 case A and the reversed chain of fifteen 4-wide CUs in
       the specification cannot occur in a conforming stream.
     - minor
     - Open. Explicit trees can now follow the standard's split-unit rule,
       which ``suco_strips`` uses, and the model's self-check tests the
       rule. The random trees of the other cases still set the flag on any
       vertical split.
     - ``suco``, ``nonaddb_order``
   * - R3-6
     - The port-occupancy table of the specification covers ADDB mode only.
       In non-ADDB phase B the bank's wide macro is busy about 80% of the
       unit's cycles, and the next unit's top-row fetch can wait about 30
       cycles behind the pass's line-buffer accesses (not measured).
     - minor
     - The specification gives the non-ADDB accesses per macro. In phase B of
       an inner unit the wide macro carries 721 accesses, 0.80 of the phase
       in ``suco_strips`` and 0.82 with 8x8 intra CUs, and each line-buffer
       macro 0.05 to 0.06. The fetch waits 15 to 17 cycles, only behind the
       pass's reads of row -1, and phase A grows by about as much (921 to
       936 cycles with 8x8 CUs). Counted at the macro pins on commit
       1da3e5e, with a Verilator build of the testbench and a probe outside
       the repository. The fix of R3-2 has since moved the fetch of most
       units into the fill before.
     - ``suco`` (``suco_strips``, non-ADDB picture); a 256x256 model picture
       of 8x8 intra CUs outside the bench
   * - L-1
     - Intra 8x4 CUs from a 16x4 parent have a luma edge on the 8x8 grid but
       no chroma edge in the standard, which filters chroma only at the edges
       of chroma regions. Taking the chroma edge from the CU edge changed 151
       Cb and 155 Cr samples of ``addb_narrow_cu``.
     - serious
     - The record carries a chroma edge flag for the left and the top edge
       (bits 52 and 53), and the edge decision enables chroma from it.
     - ``addb_narrow_cu``, ``addb_random``, ``suco``
   * - L-2
     - Placement with the first RTL: the vertical or horizontal view of the
       staging registers was selected in front of the luma filter, so the
       path from the window state ran through the select and the whole first
       filter stage (-146 ps at SS).
     - serious
     - The staging registers feed the filters directly and each pass writes
       its result back transposed. The edge decision registers its index
       stage.
     - Placement runs 1 and 4 (runs/runs.rst)
   * - L-3
     - A long run of small CUs after a slow split-unit stretch can fill the
       HTDF engine's CU queue (26 of 32 entries seen), and the fill had no
       way to wait.
     - serious
     - The engine gives the fill a ``queue_ready`` that holds the info link
       while four or fewer entries are free.
     - ``htdf`` (case ``htdf_queue``: a 64x16 CU, then bands of small
       selected CUs each followed by four 4x4 CUs; the bench checks that both
       input links are held together for at least 6 cycles in every unit while
       the output link is ready. On 976f5be the queue reaches 29 of 32
       entries and the fill waits 112 cycles.) The check shows the fill
       stopping, not the threshold of four free entries, and a faster engine
       may no longer fill the queue with this case.
   * - L-4
     - The first synthesis of the full RTL has 139,373 cells against about
       50,000 planned. The HTDF engine is about 66,000 (planned 16,000) and
       the eight-line luma filter about 24,000 (planned 6,000).
     - moderate
     - Open (see I-1). Fewer HTDF lanes could not help while each block
       computed its 25 windows, because below nine lanes a unit of 8x8 intra
       CUs needed more than 1,000 cycles; since each window is issued once,
       8 lanes hold the limit. The cell area is within
       the plan's figure before scan, tree and repair.
     - Run 3 (runs/runs.rst)
   * - L-5
     - The grid estimate on the placed design drops 3.8% on VDD (limit 2.5%)
       with 66 mW of cells at the tool's default activity.
     - serious
     - Open. The grid was widened to 40% of M7 per supply over the 256x256
       columns. The figure is an estimate until the workload's activity is
       used.
     - Run 2 (runs/runs.rst)
   * - L-6
     - Non-ADDB mode (``sps_addb_flag`` clear) is not built in the RTL.
     - serious
     - Built as a row pass in phase B ahead of the windows (specification,
       Non-ADDB mode). The row pass has not yet had the review that an
       architecture change needs.
     - ``nonaddb_order``
   * - L-7
     - Pictures one unit wide run each unit's phase A after phase B of the
       unit above (about 1,700 cycles per unit), and the first unit of each
       unit row of a two-unit-wide picture waits for the unit above right
       (about 1,700 cycles at each row start).
     - minor
     - None for one unit wide. The 8K picture is 120 units wide, where it
       does not occur. The wait of the two-unit-wide picture is gone (R4-1).
     - ``narrow_bigcu``, ``pictures`` (intervals printed)
   * - L-8
     - Split-unit (right-to-left) streams need extra working-buffer reads
       for HTDF neighbours that no frontier register holds (0.05 to 0.13 per
       block). In the engine's own tests the worst such unit took 1,017
       cycles in phase A.
     - moderate
     - Open. A frontier register for the left column of the CU on the right
       (about 960 flops) would remove most of these reads. The limit of
       1,000 cycles is met on the sustained workload, which is in decoding
       order without split units. Since 5eb3e2e the slot that waits for a
       read issues from the fallback register as its data arrives (L-12).
     - ``suco`` (function only, interval not checked)
   * - L-9
     - The grid joined every M1 rail to every M7 strap through a via stack
       as wide as the strap. Under the straps the stacks blocked about half
       of M3 and M5, and the first global route of the full design (run 8)
       left 85,971 nets with overflow.
     - serious
     - Stacks of two cuts a layer at a 78 nm cut pitch. On run 8's
       placement the router's M3 and M5 resources rose by 77% and 67%, and
       FastRoute removed all overflow. The static drop rose by 0.65 points
       at the tool's default activity.
     - Run 9 (global routes of run 8's placement) and the global route of
       every full run
   * - L-10
     - After two rounds of detailed routing, the band's heavy M7 columns,
       which join each rail to M7 every 1.344 um, hold 3.5 times as many
       router markers per area as its light columns (every 2.688 um), at
       the same cell and pin density; 41.8% of the listed markers touch
       VDD or VSS. The sign-off routing check finds 62,960 markers and
       11,193 shorts.
     - serious
     - Open. Each rail now keeps its stack under every eighth strap of
       its net, staggered from rail to rail so that every strap still
       draws current, and both end stacks of each rail segment
       (``flow/rail_stacks.tcl``). With every fourth, run 16 left 38,512
       violations after round 2 against 63,611, for 0.5 to 0.7 mV more
       worst drop in the flow's estimate; every eighth took run 30's
       99,865 to 76,842 (run 34). The macro grid's M6 enclosures and the light
       columns' stacks are the next causes.
     - ``scripts/column_density.tcl`` on run 12's layout,
       ``scripts/stack_thinning_trial.tcl`` (drop estimates, and round 0
       on the variants), the routing check of run 13, and run 16
   * - L-11
     - In ADDB mode a unit of the last unit column or the corner unit takes
       more than 1,000 cycles, which the cycle model's 869 and 977 did not
       show. On 256x256 pictures of 8x8 intra CUs with every edge filtered
       the last column takes 1,020 cycles and the corner 1,032, and with
       random coding trees or split-unit strips the corner takes 1,002. The
       ``workload`` run gives the same units 1,020 and 1,032 but judges only
       the average of 955.
     - moderate
     - Fixed. These units drain the picture's right and bottom flush
       windows (72 and 81 windows against 64) over the output link, and
       their fill had cycles to spare. An HTDF slot now issues in the cycle
       its last ring samples are in the output register (964dff3), the
       line-buffer jobs of row 15 and column 15 write the second half of a
       2x2 group while the next group issues (44d852c), and the fill goes
       from one unit to the next without an idle cycle (9febccc). On
       9febccc the last column takes 987 cycles and the corner 999, and
       with random coding trees or split-unit strips the last column takes
       920 to 922 and the corner 998.
     - ``make rate-pictures`` on commit 9febccc
   * - I-1
     - The RTL of 976f5be synthesizes to 266,997 cells against about 50,000
       planned, and the sign-off cell bar of 75,000 (1.5 times the plan) fails. With the
       hierarchy kept, Yosys gives the row pass's own logic in
       ``transpose_stage`` 119,965 generic cells, the luma filter 34,296, the
       HTDF engine 51,424 plus nine lanes of about 1,935 each, and the rest
       of the block about 22,000 (``runs/unit_cells.rst``).
     - serious
     - Open. Each unit has a budget in the specification (Cell budget).
       The first steps (6bb3dc9) take the HTDF ring from stores addressed by
       position, issue each window of a CU once with partial sums carried
       to the next block and the block below, and let the row pass use the
       window filters: 228,383 generic cells against 250,473, every bench run
       bit-exact, every unit of ``make rate-pictures`` within 1,000 cycles.
       The engine still rounds each block to whole slots, so 8 lanes are the
       fewest that hold the limit, and its 8,573 flops and the row pass's two
       17-block rows keep the block about 2.9 times its budget. The next
       steps move that state into SRAM words, with a review of their own.
       The engine's first such step (ed7f740 to 9859cb8) keeps column 63
       of each unit in spare words of luma pair 3's narrow macro and takes
       the engine from 55,803 to 53,326 generic cells. It has not yet had
       that review. The specification (HTDF, Ring stores) gives the reason that
       keeps each other store in flops. With the row pass's current luma
       row as a chain (901cc32) and edge filters that share adders between
       modes (af42416), the merge 9c62a2b has 183,921 generic and 226,279
       synthesized cells, every bench run bit-exact, 30 of 30 and 20 of 20
       mutants caught. A review of the merged steps at a078089 by a
       reviewer outside them ran the 12 bench runs, 344 runs of its own
       pictures in both modes under four stall settings, a 7680x128
       picture in both modes and 200,000 filter vectors against the
       reference model, and found no fault in the RTL. Its three findings
       are L-19 to L-21. Three later steps, each on its own branch and
       merged in af6bd97, take the block to 163,411 generic cells and
       212,171 synthesized (CI of af6bd97): the HTDF
       lanes' inverse transform as a butterfly, narrower sums and single
       accumulators for the own samples (engine 47,831), the row pass's
       selects of column pairs and quads, one margin copy and the order
       bits found at arrival (56,120), and filters that test magnitudes
       against the table entries and select each output once (29,415 and
       12,233). Every bench run stays bit-exact and no unit's interval
       moves. A review of these steps at 4f2455b ran the 12 bench runs,
       86 cases of the earlier review and six HTDF stress pictures at 6,
       9 and 12 lanes, checked the filters' quarter tests and clips
       exhaustively and 300,000 filter vectors against the model, and
       found one minor fault (L-24), fixed by stating the lane limit. Three
       more steps, each on its own branch from e9caef8 and merged in
       1f0c9d5, take the block to 148,846 generic cells (9b03685) and
       203,264 synthesized (CI of 1f0c9d5): filters whose ADDB logic serves
       four lines a cycle and takes a transfer in two halves (luma 20,812,
       chroma 9,808), an engine with fewer terms and flight entries and
       registered fallback compares (43,468), and a row pass that decides
       its write-back pick and row move a cycle ahead (56,911, about 3,000
       mapped cells more, for its placed paths). A review of these steps at
       1f0c9d5 by a reviewer outside them ran 284 runs of its own pictures
       with checkers of the filters' caller rule and of every registered
       term against the form it replaced, 3.3 million filter lines against
       the model under every legal spacing and resets between the halves,
       and an exhaustive check of the merged HTDF terms at 6 to 12 lanes,
       and found no fault. It noted the corner unit at exactly 1,000 cycles
       (L-26). The mutant run leaves five survivors in the registered row
       end (L-25). The two rows of 17 blocks and the HTDF ring stores and
       accumulation keep the block about 1.9 times its budget.
     - ``runs/unit_cells.rst`` (per-unit counts before and after), the
       bench, ``make rate-pictures``
   * - I-2
     - ``make signoff`` takes an estimated 10 to 11 hours on run 18's
       297,501 nets, longer than any run can last here, and CI stops at the
       grid instead of global placement with ``signoff run --early`` on the
       placed database.
     - serious
     - Open. Follows from I-1. Once the redesigned RTL is frozen, CI runs
       the flow through global placement, with the early sign-off run and
       the floorplan check on the placed database.
     - ``make ci``
   * - I-3
     - The clock tree's insertion delay is 392 to 586 ps over 15 to 17
       buffer levels (run 18) against 350 ps; macros lead their interface
       registers by about 5 ps instead of 50; clock slew reaches 477 ps at
       236 clock pins against 60 ps; port-register skew is 119.7 ps against
       50 ps. ``flow/cts.tcl`` is the stock builder with picked settings.
     - serious
     - Partly fixed. ``flow/cts.tcl`` builds a designed tree: a BUFx24
       root and one trunk into the band, balanced two-way and four-way
       levels on double-width wires routed on M5 to M7, leaves of at most 40
       registers within 50 um that do not reach over a macro, each clock
       gate copied into every leaf of its registers, and each macro clock
       pin fed from the branch that leads its interface registers by about
       50 ps. On a copy of run 18's scan database (run 20) the estimated
       insertion is 289.3 to 343.7 ps to the registers (429.6 ps at most
       when the branch nets are estimated at single width), the macros lead
       by 49.0 ps on average, port-register spread is 43.5 ps at SS and the
       worst clock-pin slew 49.2 ps at TT. On af6bd97's own placement (run
       27) the estimate is 271.2 to 331.7 ps to the registers over 8 buffer
       levels, and the macros lead by 32.8 to 54.1 ps (46.7 on average).
       None of this is routed or extracted yet.
     - ``scripts/check_insertion.tcl`` and the sign-off clock checks on the
       routed design
   * - I-4
     - Hold repair adds 14,278 buffers (run 18), most at the 2,868 fakeram
       inputs, about 10% of the placed cells.
     - serious
     - Partly fixed. With the designed tree of I-3, 6,908 hold buffers
       (run 20, against 14,278 in run 18) and 7,055 on af6bd97 (run 27),
       none of them at a macro input and 3,691 of the chains ending at a
       scan input. ``flow/scan_reorder.tcl`` regroups the chains by clock
       leaf after the tree, and hold repair may use the kit's delay cells:
       1,342 hold buffers on run 27's database, in a trial and again with
       the whole stage (setup -220.1 ps after repair, against -216.5 ps),
       most of the rest on the ``cfg_clk`` register port's paths (240 ps
       hold uncertainty). Not yet routed or run on the netlist of 1f0c9d5.
     - Hold-buffer count in each run record
   * - I-5
     - Detailed routing stops after round 2, which leaves 38,512 violations
       (run 16), 39.9% of them on the supply (rail stacks at every rail and
       strap crossing, the macro grid's M6 enclosures). In the heavy columns
       the straps take about 80% of M7, and the core has no M6 straps.
     - serious
     - Partly fixed. The macro grids' vias lie only where two straps
       cross, rails keep a stack every 5.6 to 6.1 um (59,591 stacks against
       106,945) and the band has M6 straps (run 22). The heavy columns
       still give 77% of M7 to the grid. The grid is not routed yet, and
       the router's round bound is still to be removed.
     - Routing check of ``make signoff``
   * - I-6
     - The static drop is 3.98% (VDD) and 4.30% (VSS) at the workload's
       157.9 mW against 2.5%. For a grid fed at the north and south strap
       ends under a uniform load, the worst drop is about
       P Rs / (8 V 1.6 f) for a 1.6:1 outline, with f the share of M7 width
       given to one net, whatever the outline's size.
     - serious
     - Partly fixed. Run 19 checked the estimate against
       ``analyze_power_grid``: the analysis falls as 1/f as the estimate
       does and reads 75 to 79% of it. The grid in the flow (run 22) is
       sized for the specification's 132 mW with 0.386 and 0.354 of M7 a
       net, which the estimate puts at 16.1 mV on M7, and has M6 straps
       across the band. On a copy of run 18's placement at 132 mW it reads
       12.6 and 12.4 mV against 20.8 and 22.2 mV for run 18's grid, and its
       stage takes about a minute. Not yet judged on a layout of the
       redesigned block.
     - Sign-off ``ir`` at the workload's activity
   * - I-7
     - Setup misses by 367.3 ps at SS with extraction on runs 11 and 12
       (inside the luma filter, over nets that the unfinished route left
       long) and by 704.4 ps after placement of the non-ADDB RTL (run 18,
       row pass).
     - serious
     - Open. The placed miss is structural and goes with the row pass
       redesign of I-1. The routed miss is judged again on the redesigned
       block.
     - Sign-off timing in every mode and corner
   * - I-8
     - ``flow/floorplan.tcl`` sizes the core from the synthesized cell area,
       so every RTL change moves the die (391.014 um wide at freeze, 452.196
       on 976f5be).
     - moderate
     - Open. The outline becomes constants in ``flow/floorplan.tcl``,
       derived in the specification from the frozen netlist at 52% and
       1.6:1. The sign-off limits now hold the die at most 96,283.3 um2.
     - Sign-off ``die_area_um2``, ``scripts/check_floorplan.tcl``
   * - I-9
     - Mutants #2 and #23 survive in the HTDF output-register compare
       (``rtl/htdf_engine.sv``, ``out_match``); two branches of the row
       pass's result stage are not reached; the gate-level bench has not
       run on a netlist since non-ADDB mode; no case fills the HTDF CU
       queue (L-3).
     - moderate
     - Partly fixed. Case ``htdf_queue`` fills the queue (L-3). Case
       ``htdf_ring`` takes ring samples from the block filtered just before
       in four directions, but #2 and #23 survive it: each changes the
       compare of one of the 36 ring positions, and the four samples that a
       slot takes from one neighbour block always become valid in the same
       cycle, so #23 changes no output and no cycle, and #2 only delays a
       slot by one cycle (once in ``narrow_bigcu``, three times in
       ``htdf_ring``), which no output check can see. The gate-level bench
       passes every run on the synthesized netlist of 6c6ca0d
       (``signoff run --only gatesim``, 673 s); the final netlist has none.
       Since 6e8297e the compare is one registered result for each of the
       nine neighbour blocks, which the 36 positions read. On 9859cb8 no
       mutant survives there; the one survivor of the draw (22) keeps
       ``corner_column`` at a unit's start, which changes no output because
       ``corner_valid`` is cleared in the same cycle (``signoff run --only
       lock,design,bench,mutants -j 3``: 29 of 30 and 20 of 20).
       The clear of ``start_corner_valid`` at a unit's start is covered by
       ``htdf_top_right``, which fails without it (a scratch copy of the RTL
       of 24d4f32 without the clear fails at output beat 1,876).
     - ``htdf`` (cases ``htdf_ring``, ``htdf_queue``, ``htdf_top_right``),
       mutants and coverage in CI, sign-off ``gatesim``
   * - I-10
     - The README is 33 KB of run history, and its targets table mixes
       figures of three RTL versions.
     - moderate
     - Fixed. The README is short, with one figure per target from one
       named run and commit, and the history of the RTL changes after the
       freeze is in ``runs/rtl_changes_after_freeze.rst``.
     - README
   * - L-12
     - The bench's own cases are not held to the limit of 1,000 cycles per
       unit, and two corner units exceed it: 1,023 cycles in
       ``htdf_extremes`` and 1,003 in ``htdf_ring`` (976f5be). In
       ``htdf_queue``, two units wide, unit (0,1) takes 1,688 cycles.
     - moderate
     - Fixed in 5eb3e2e. The limit applies to every unit of a picture at
       least two units wide, so the ``htdf`` run now holds every unit of its
       straight passes to it. On 908d17b the corners take 998 cycles in
       ``htdf_extremes`` and 999 in ``htdf_ring``, but unit (2,0) of
       ``htdf_extremes`` takes 1,017: its bank is free only once unit (0,0)
       has drained, its phase A of about 922 cycles on the small CUs
       coded right to left at its left edge then ends 140 cycles after the
       last beat of unit (1,0), and it drains 72 windows. That picture is
       three units wide, so R4-1 is not the cause. Unit (0,1) of
       ``htdf_queue`` takes 1,726 cycles, which is R4-1.
       The fill of (2,0) ends at link rate, 770 cycles after its start, with
       no stop for the CU queue, and the HTDF engine ends 149 cycles later.
       Its left 16 columns are CUs coded right to left whose ring columns on
       both sides are decoded (L-8), and 33 fallback reads kept slots
       waiting 198 cycles in all (37 in (1,0), which holds the same CUs
       coded left to right). While the fill runs, the wide macro carries
       three accesses in each block's three cycles, so the engine cannot
       make up the wait. A slot now issues from the fallback register in the
       cycle its data arrives, and a stale cancel no longer delays a new
       fallback request. Phase A of (2,0) takes 889 cycles and the unit 986.
       With R4-1 fixed, the worst units of the ``htdf`` run take 998 cycles
       in ``htdf_extremes`` ((2,1)), 995 in ``htdf_ring``, 998 in
       ``htdf_queue`` and 998 in ``htdf_top_right``. On 5eb3e2e the bench
       passes 16 of 16 (``signoff run --only lock,design,bench``), ``make
       rate-pictures`` 24 of 24 with 998 cycles at the worst unit, and
       ``make rate-nonaddb`` passes (inner units of ``suco_strips`` at most
       826 cycles with the flag set and 902 with it clear).
     - ``htdf`` (fails on 908d17b at ``htdf_extremes`` (2,0) and
       ``htdf_queue`` (0,1))
   * - L-13
     - ``flow/ir.tcl`` gives each instance a power with
       ``psm::set_inst_power``, which adds to the tool's own power instead
       of replacing it: with every instance at 1e-12 W the solve still read
       75.4 mV on run 18's placement. It also reads ``place.odb``, in which
       50,202 repair buffers have no supply connection, because placement
       runs no ``global_connect``.
     - moderate
     - Fixed. ``flow/ir.tcl`` runs ``global_connect``, sets the activity
       to zero and loads the grid with the specification's 132 mW, macros
       at their stated power and cells in proportion to their area.
       Sign-off ``ir`` is not affected.
     - Runs 19 and 22
   * - R4-1
     - Review of the redesigned HTDF engine and row pass (76f4cd3). In a
       picture two units wide every first-column unit below the first unit
       row takes 1,600 to 1,800 cycles in both modes (128x192 random trees:
       (0,1) 1,693 and (0,2) 1,776 with ``MODE.addb`` clear). Top-ring
       column 64 of unit (0,m) is written by unit (1,m-1), the unit just
       before, so the bank rule does not order them, and ``unit_control``
       waits for the drain instead. Without that wait, beat 2,402 of the
       128x192 picture is wrong.
     - moderate
     - Fixed in cb712c8. The engine's bottom row store still holds row 63
       of unit (1,m-1) when the top ring of unit (0,m) arrives, so column 64
       of that ring is copied from its column 0, the two-unit wait is
       dropped, and Phases and banks says so. This was the cause of the 1,688 cycles of
       L-12. Checked with the ``picture_rates`` run of the testbench on
       four pictures 128 wide (192 and 256 high, random trees and 8x8 intra
       CUs, among them the 128x192 picture of this finding), each with a
       selected CU at the top right of a first-column unit, in both modes
       and with long output stalls: every output beat matches, and every
       unit takes 998 cycles or fewer (first-column units 791 to 973).
       Unit (0,1) of ``htdf_queue`` takes 887 cycles (1,726 before). The
       bench passes 16 of 16, ``make rate-pictures`` 24 of 24 and ``make
       rate-nonaddb`` passes on cb712c8.
     - ``htdf`` (case ``htdf_top_right``: 128x192, the top-right CU of every
       first-column unit reads (64, 64m-1), sent in both modes, every unit
       held to the limit). It fails on 908d17b with every output beat
       correct: (0,1) and (0,2) take 1,595 and 1,691 cycles with
       ``MODE.addb`` set and 1,677 and 1,772 with it clear.
   * - L-14
     - The testbench writes a picture's set and ``COMMIT`` after the
       picture's first record is transferred, while the output link is held
       so that both banks hold units of the picture before. The interface
       has the picture start when its first unit enters phase A, after the
       ``COMMIT``, so the picture must take the new set. The RTL takes the
       set when the first record or beat of a picture reaches an idle fill
       (``commit_take`` in ``unit_control``), before a bank is free, and
       output beat 5,128 is wrong.
     - moderate
     - Fixed in ac68735. The idle fill leaves idle, and takes the set, only
       when the bank of the picture's first unit is free, and sizes that
       unit from the taken set in the next two cycles (Phases and banks).
       This adds three cycles at the first unit of each picture. The
       ``pictures`` run of a Verilator build passes on ac68735, and the bench passes 15 of 16 on
       91b150c (``signoff run --only lock,design,bench``, ``htdf`` failing
       on L-12) and 16 of 16 on 5eb3e2e.
     - ``pictures`` (late ``COMMIT``, fails on 908d17b)
   * - L-15
     - The testbench holds ``alf_sample_ready`` low while each unit's last
       beat is offered and reads the counts and ``STATUS``. ``UNIT_COUNT``
       already counts the held unit, and at the picture's last beat
       ``PICTURE_COUNT`` counts the picture and ``picture_active`` reads 0,
       because the counts and ``picture_active`` follow the end of the
       drain, which comes once the last beat has entered the output link's
       buffer. The interface counts a unit once its last beat is
       transferred.
     - minor
     - Fixed in 91b150c. Each beat in the output link carries a picture-end
       flag beside the unit's last flag. The counts step when a beat with
       those flags is transferred at the port, and ``picture_active`` is 1
       while a picture lies between its start and the transfer of its last
       beat. The ``last_errors`` run of a Verilator build passes on 91b150c,
       and the bench passes 16 of 16 on 5eb3e2e.
     - ``last_errors`` (last beats held, 4 of 8 reads wrong on 908d17b)
   * - R4-2
     - The specification stops the fill while fewer than four queue entries
       are free; the RTL stops it with four free (``queue_used < 12``).
     - minor
     - Fixed in 3d49edc. The specification (HTDF, Engine) and L-3 say four
       or fewer.
     - ``htdf`` (case ``htdf_queue``)
   * - R4-3
     - The engine's cycles per 8x8 CU read 11 at 8 lanes; they are 12 at 8
       lanes and 11 at 9.
     - minor
     - Fixed in 3d49edc. Throughput and port occupancy gives 12 or 11
       cycles at 8 or 9 lanes.
     - Specification review
   * - L-16
     - A mutant that holds ``nofilt_top`` (compact record bit 15) at 0
       where the row pass enables a horizontal luma edge survives, because
       no case has a horizontal edge on a slice or tile boundary that is not
       filtered. The case generator set tile columns only.
     - minor
     - Case ``unfiltered_rows`` in 24d0cd1: a 128x128 picture with a tile
       row at 64 (the edge between the line-buffer margin and block row 0)
       and a 128x64 picture with unfiltered rows 24 and 40 inside its units,
       each sent in both modes. In copies of the RTL the ``partial`` run
       fails with the bit held at 0 in the row pass's horizontal luma
       enable (output beat 5,102, non-ADDB, unit (0,1), luma row 62) and in
       the horizontal luma enable of ``edge_decision`` (beat 1,633, ADDB,
       unit (0,1), luma row 61). With the 128x64 pair alone, both fail
       inside a unit, at luma row 22 above the unfiltered row 24. The
       chroma enables of both paths, held the same way, fail at beats
       5,108 and 1,640 (Cb rows 30 and 31 of the same windows).
     - ``partial`` (case ``unfiltered_rows``)
   * - L-17
     - A picture whose last unit column is narrow breaks the unit limit for
       the first-column unit that follows it, in both modes. The narrow unit
       drains in a few hundred cycles, and phase A of the next unit cannot
       start before the bank of the unit two places earlier is free. With
       random coding trees unit (0,1) took 1,391 cycles after a last-column
       unit 8 wide (200x136) and 1,387 in a 72x136 picture (1,594 on
       908d17b), and 968 to 1,099 after one 40 wide (104x192). Two units
       together stay below 2,000 cycles. 7,680-wide pictures have no narrow
       unit column. Found on pictures made outside the bench on 9859cb8.
     - moderate
     - Open. The specification (Throughput and port occupancy) states the
       exception. A fix needs a third bank or a fill that starts before the
       bank is free, which is an architecture change.
     - None yet: no bench case has a narrow last unit column held to the
       limit
   * - L-18
     - The interface row "``COMMIT`` written at the edge of a picture start"
       says that the take wins and the picture takes the set. The RTL takes
       only a ``COMMIT`` that is pending before that edge, so one executed
       at exactly that edge goes to the next picture. This was so before
       ac68735 too.
     - minor
     - Fixed in e9d2e80. The take also takes a ``COMMIT`` that the register
       port executes at the start edge (``commit_write``), as the interface
       states. From the port the execution edge is known only to within one
       ``clk`` edge, so a port-level run cannot say which of the two rules it
       sees, and the interface now also gives what you see there: that
       picture or the next takes the whole set, and the ``COMMIT`` is never
       lost. The bench passes 16 of 16 on e9d2e80 (``signoff run --only
       lock,design,bench``). Its ``COMMIT`` sweep in ``pictures`` changes
       over one cycle earlier than on a078089 and passes on both.
     - ``make formal`` (the take at the start edge, proved by induction on
       the register port and unit control; fails on a copy with the old
       take), ``pictures`` (sweep of ``COMMIT`` over the start edge)
   * - L-19
     - Case ``commit_race`` with both banks free: the beats of picture 1 are
       sent with its records held, and ``COMMIT`` is executed once 4 beats
       and no record have been taken. The interface had a picture start no
       earlier than its first record and asked for the ``COMMIT`` before
       that record, but the RTL (``picture_start`` in ``unit_control``) and
       the specification (Phases and banks) start a picture on its first
       record or beat. The picture kept the old set, and the ``COMMIT`` went
       to the next picture.
     - moderate
     - Fixed in the interface in 4dfb997, with the RTL unchanged, because a
       start on the first record alone would stall a source that sends a
       unit's beats first. A picture starts at the edge after the first
       transfer on either input link once a bank is free and the fill is
       idle, the ``COMMIT`` must be complete before that transfer, and
       "Where requests meet" has a row for a ``COMMIT`` after the first
       beat. The ``pictures`` run checks that the picture keeps the old set,
       the next picture takes the new one and every beat arrives. A copy of
       the bench that expects the old rule fails on the same RTL.
     - ``pictures`` (``COMMIT`` after the first beat)
   * - L-20
     - ``UNIT_COUNT``, ``PICTURE_COUNT`` and ``picture_active`` change at
       the ``clk`` edge after the transfer of a unit's last output beat,
       because b56211c registers the transfer before them. The interface
       still had them change with the transfer, so a read executed at the
       next edge returned the old value, which the interface did not allow.
     - minor
     - Fixed in the interface in 5faf2cf (Programmed and taken set, and the
       row for reads while a last beat waits). The RTL keeps the register,
       which takes ``alf_sample_ready``'s input delay out of the counters.
     - ``last_errors`` (last beats held, ``UNIT_COUNT`` read while units
       leave). The bench cannot aim a read at one edge, so the lag itself is
       not tested.
   * - L-21
     - The specification gave the 16-bit line record as zero in ``[15:10]``
       and rebuilt a margin block's compact record with every edge and
       motion bit 0, because a margin block was said to be always on the P
       side. The RTL packs six edge flags into ``[15:10]`` (``line_record``
       in ``transpose_stage``), and ``buffer_access`` rebuilds the margin
       record from them. The row pass needs them for the vertical luma edges
       of rows 62 and 63 in row -1 and the horizontal edges of column -1,
       from the edge above block (-1, 0), and the ADDB windows for the
       vertical edges of the top margin and the horizontal edges of the left
       margin. A model written from the specification would filter none of
       these edges.
     - minor
     - Fixed in the specification in 68da4df. Line buffers gives the record
       bit by bit as the RTL packs it, and Working buffer lists the edges
       whose Q is a margin block and the rebuilt record. The reference model
       decides every edge at picture level, has no line record and needed no
       change. Leaving out the lines whose Q is a margin block changes 487
       samples of ``addb_random`` and 1,335 of ``nonaddb_rows`` in the
       model.
     - ``addb_random``, ``nonaddb_order`` (case ``nonaddb_rows``),
       ``partial`` (case ``unfiltered_rows``)
   * - L-22
     - In d87a284 to f60f666 the row pass wrote a chroma block into its copy
       of the margin word through a part-select whose base was the block
       row. Yosys turns that into a shift and mask that reach outside the
       block, so the design as Yosys reads it failed the five non-ADDB bench
       runs while the RTL passed them under Verilator. The ordinary bench
       cannot see such a difference. The mutant run, which simulates the
       design as Yosys reads it, stopped before drawing a mutant.
     - moderate
     - Fixed in e190492: each position is written under a compare with its
       fixed position. The five runs pass on the design as Yosys reads and
       flattens it, and the mutant run of e190492 and the CI of af6bd97
       pass. The synthesized netlist of af6bd97 (from its CI) passes all 12
       bench runs from all four starts (``signoff run --only gatesim -j 4``
       with its own ``--out``; the final-netlist item cannot run without a
       layout).
     - ``mutants`` (its run without a mutant), ``nonaddb_order``,
       ``partial``, ``suco``
   * - L-23
     - The edge filters' synthesized timing follows the flat ABC run more
       than their RTL. The same logic gave -28.6 ps at 26 endpoints and
       +38.6 ps at none in two syntheses (66df11f and 44dfd90, which
       differ only in how two terms are written), and 5482e65, whose logic
       is that of 2f37458, gave -12.7 ps where 2f37458 gave +27.9 ps. The
       merge af6bd97 meets with +15.7 ps at SS with pin loads only.
     - moderate
     - Open. The margin of each filter stage is recorded for each netlist
       (``runs/deblocking_cells.rst``), and no layout of these filters has
       been timed. The cause is structural: the row pass's late lines reach
       the four-tap step in the apply stage (``runs/deblocking_cells.rst``,
       What remains), which a change of the transpose stage would move.
     - ``scripts/violating_paths.tcl`` on each ``make synth`` netlist
   * - L-24
     - Since 9debe76 a block's last slot adds the partial sums from the
       block above and the block on the left, which assumes that the block
       before has passed its own last slot, so every block needs two slots.
       Blocks issue 16, 20 or 25 windows, so this holds up to 15 lanes. With
       ``HTDF_LANES`` at 16 and the bench's lane limit raised in a copy,
       ``workload``, ``htdf`` and ``addb_random`` fail (output beats 19, 55
       and 144), and the same runs pass on aab2618, the commit before. The
       RTL built at 16 lanes without a warning, and the specification did
       not state the limit. Found by the review of the steps merged in
       af6bd97.
     - minor
     - Fixed by stating the limit: the specification (HTDF, Engine) gives 6
       to 12 lanes and why, and ``htdf_engine`` stops elaboration with
       ``$fatal`` outside that range. Yosys stops with "$fatal encountered"
       and Verilator with USERFATAL at 16 lanes and at 5, and both build the
       default of 9.
     - Elaboration of ``htdf_engine`` (``make synth``, the bench build)
   * - L-25
     - The mutant run of 065eeda, whose row pass decides the end of a row a
       cycle ahead and registers it, leaves five survivors in
       ``transpose_stage``: #2 makes the horizontal chroma ready of column 4
       read ``loaded_above[5]``, #22 counts column 11's vertical luma segment
       as done when another column's segment leaves the filter, #29 holds
       column 2's luma term of ``vertical_settled_new`` at 1, #95 holds
       column 4's whole term at 1, and #103 holds column 8's
       ``row_vertical_done`` at 1 in that term. The bars are met (27 of 30
       and 18 of 20). The same run on the RTL of 1f0c9d5 draws the same
       five, as #1, #23, #30, #95 and #102, with the same counts. CI of
       37bcaf7 draws four of them, as #1, #25, #95 and #104, and not the
       luma term of column 2.
     - minor
     - None. By the argument below the mutated term never decides the
       outcome in a reachable state, so no stimulus kills them, and they
       stay listed as surviving. The argument is not a formal proof. In #2 the ready term also takes
       ``row_vertical_settled[4]`` and ``[5]``, which contain
       ``loaded_above[4]`` and ``[5]``, so it is the same function with
       either index. The other four reach only the end test, which also
       needs ``loaded_new > 16``, so all 17 blocks of the row have arrived,
       in column order and at most one a cycle. A vertical luma segment is
       filtered two cycles after its right block arrives, so the luma
       segments of columns 2, 4 and 11 are done at least two cycles before
       column 16 arrives (#22, #29 and the luma half of #95). A vertical
       chroma segment that is still open in a cycle with no chroma issue is
       not ready. With every block up to column 15 loaded, it can only be
       waiting for a neighbour that is itself open and not in the filter,
       and that neighbour (column 3, 5, 7 or 9) holds the end test false by
       itself (#103 and the chroma half of #95). Rows bounded by vertical
       segments alone do not change this: tall 4-wide CUs coded right to left
       (``suco_strips`` sent with ``MODE.addb`` clear) give rows bounded by
       a reversed chroma chain alone, but the chain issues a segment in
       every cycle until its last one, and stalls move arrivals, not the
       filter's two-cycle step. Each mutant, applied by hand to a copy of
       the RTL of 1f0c9d5, passes the 12 bench runs and three
       ``backpressure`` runs (seeds 3, 5 and 11) that carry
       ``nonaddb_rows``, ``suco_strips``, ``nonaddb_order`` and
       ``nonaddb_clipped`` through the input gaps and output stalls. A
       monitor in the unmutated copy evaluated each mutated end test beside
       the real one in every cycle of those 15 runs: over 2,542 row ends it
       never differed, and the rest of the end test never held while the
       mutated column was open. The 15 runs also pass with every column's
       term of ``vertical_settled_new`` held at 1, so the bench does not
       show that any column's vertical term is needed. No formal proof was
       made.
     - ``mutants`` (the five are counted as survivors), ``suco``,
       ``nonaddb_order``, ``partial``
   * - L-26
     - Since ab7fe39 the filters take an ADDB transfer in two halves and
       return it three cycles after it enters, one more than before. The
       corner unit of each 256x256 picture with ``MODE.addb`` set then takes
       exactly 1,000 cycles in ``make rate-pictures`` (998 before), so the
       limit of at most 1,000 is met with no margin. Found by the review of
       the steps merged in 1f0c9d5 and by CI of 1f0c9d5.
     - minor
     - Open. The limit is met. Any further cycle on the corner unit's
       window path breaks it, so a later change there must be judged by
       ``make rate-pictures``.
     - ``make rate-pictures`` in CI
   * - L-27
     - 256x256 pictures whose middle 16x16 CUs are right-first pairs
       (``right_first_pairs``: the CTU split ternary vertically, the middle
       32x64 part into 32x16 nodes with the split-unit flag set, every CU
       intra with a coded residual) took 1,019 cycles in an inner unit and
       1,120 in the corner unit with ``MODE.addb`` set, 1,024 and 1,092 with
       it clear, on 866cd9b. The same layout with 16x4 CUs took 1,262, and
       its mirror image 1,122. The side column store kept one column per
       block row, so the right CU of a pair replaced the column that its
       partner needed on its left and its own left column was never kept.
       Blocks also leave in raster order, so a CU coded right to left
       replaced its right neighbour's left column and the start corner of
       its row before its own last block had read them. The left CU of each
       pair read both side columns back through fallback reads (62 a unit)
       on the wide macro that the fill uses in every cycle of phase A.
     - serious
     - Fixed in 2a95e36. Each block row keeps a right, a left and a spare
       column, each tagged and open until the block it faces leaves, and a
       new column goes to the spare entry when its side's entry is open.
       The left column of a first block and the start corner are held until
       the CU's last block in that row has read them. Because the split-unit
       flag is signalled only on 64x32, 64x16 and 32x16 nodes, a block row
       of a legal stream has at most three open columns, two of one side
       (specification, Ring stores). This is an argument, not a formal
       proof. The engine grows from 43,468 to 51,447 generic cells. A
       review of c736cf2 outside the change played 1,785 pictures of its own
       in both modes (4,990 bench runs, 1,540 with long output stalls),
       checked the argument against the standard's signalling rule, and
       found no fault. Every output beat matched the model, and no unit held
       to the limit took more than 1,000 cycles. It noted that a column
       whose flag clears in the cycle of a write can be replaced, which
       costs only a corner read (12 fallback reads in one unit at most),
       and that the specification did not say how narrow a last unit column
       must be to make the exception. Both are now stated there.
     - ``make rate-pictures`` (``right_first_pairs``,
       ``right_first_pairs_16x4``, ``mirror_pairs_16x4``,
       ``random_intra_suco``), each over the limit on 866cd9b, and ``htdf``
       (case ``htdf_pairs``: the pair layouts and their mirror, corners next
       to a wider CU and held left columns, whose corner unit takes 1,075
       cycles on ab669ae, the commit without the spare column)
   * - L-29
     - The mutant run of CI of 37bcaf7 leaves three survivors in the side
       column stores of 2a95e36 (27 of 30 and 16 of 20 caught with the four
       of L-25). #29 removes the only write of ``corner_column[8]``, which
       has no reset and keeps its start value (15 in the mutant run). #96
       holds the spare tag of block row 3 at its cleared value, so that
       entry never answers. #106 holds the condition of the top-ring load
       at 0 in the always block that also writes the held left column.
     - minor
     - None in the design. The case ``htdf_pairs`` was added for the fourth
       survivor of the first draw (#21, a spare tag rewritten at every
       output block), and kills it by an output mismatch. It also kills #29
       when the start value is an even block column from 4 to 14, by a
       wrong corner, but a start value of 15 is the column of no corner
       that a CU can take: a 4-wide CU at an odd block column gets its
       height from its parent's vertical split, so its left sibling has the
       same top. #96 only turns that entry's hits into fallback reads of the
       same filtered block, so the output cannot change, and it adds at
       most about three reads to a unit (30 against 7 in the whole ``htdf``
       run), with every interval of that run unchanged. It would show only
       in a unit whose engine ends within a few cycles of the limit, and
       none was found. #106 acts only when a block leaves the engine in the
       cycle of the top-ring load, which cannot happen, because a block is
       loaded only after the ring, and a monitor over the 12 bench runs saw
       it zero times. These are arguments, not formal proofs, and the three
       stay listed as survivors.
     - ``mutants`` (counted as survivors), ``htdf`` (case ``htdf_pairs``)
   * - L-28
     - The capture constraints cut the hold check between ``clk`` and
       ``cfg_clk`` on the condition that the tester pulses the two clocks in
       separate cycles, and no document gave that condition. With
       ``test_mode`` high the register port's paths from ``cfg_clk``
       registers into ``clk`` registers (request address through the
       read-data select into the response register, request write data into
       the programmed set) have no synchronizer, and the ``cfg_clk`` tree is
       about 200 ps shorter (run 27: ``cfg_clk`` registers at 95 to 97 ps,
       ``clk`` registers at 271 to 332 ps). A test program that pulses both
       clocks on one capture edge races on those paths, and sign-off does not
       see it.
     - moderate
     - Fixed by a rule for the test program. The integration notes (Clocks)
       and the specification's mode table state that ``clk`` and ``cfg_clk``
       never pulse in the same capture cycle, and why.
     - ``constraints/capture.sdc``, the integration notes (Clocks). No
       simulation of a test program is run.
   * - L-30
     - The routed GDS of fb04277 (run 30, detailed routing bounded to round
       2) holds M2 and M3 gaps under the kit's 18 nm at line ends and jogs,
       for example on M3 at (2.889, 96.636) um (14 nm) and on M2 at
       (207.999, 121.383) um (8 nm). The sign-off command's drc reads
       sampled windows of a die this large (233 of 1,161 on run 30 with
       ``--seed 6``), and its deck misses some gaps at short edges: that
       run covered the first place and reported no M3 marker there, and no
       M2.S.1 or M3.S.1 marker anywhere. No check of the project showed
       them.
     - serious
     - The check is fixed, the layout is not. ``scripts/check_spacing.py``
       measures every gap of the whole GDS on M2 to M7 against the
       technology LEF's minimum spacing, short edges included, and is one of
       ``make own-checks``, so ``make signoff`` fails on such gaps. On run
       30 it finds 10,831 places (M2 1,553, M3 7,461, M4 to M7 1,817).
       8,713 lie at markers of the detailed router, which left 99,865
       violations after round 2; the rest have no marker in its report,
       which leaves out markers beyond 10,000 of a type. As far as that
       report shows, they are the router's unresolved violations, and they
       are open until detailed routing runs to its end
       (``signoff/pending``, detailed_routing and drc_whole_die_spacing).
       Of three changes tried on run 30's databases, keeping every eighth
       rail stack instead of every fourth (``flow/rail_stacks.tcl``) took
       the violations after round 2 to 76,842 and the gaps to 7,670 (run
       34); a graded global-route reserve cost 521 ps of estimated setup
       (run 32), and a reroute of the marker nets rerouted the whole die
       with more violations (run 33).
     - ``make check-spacing``; ``make check-spacing-test`` in CI (a layout
       with five known gaps, one without, and one with a zero-width wire);
       run 30 (``runs/run30_routed_spacing_fb04277.rst``); runs 31 to 34
       (``runs/run31_34_spacing_attempts.rst``)
