Cells of each unit
==================

``make unit-cells`` synthesizes the RTL with Yosys's generic gates and the hierarchy kept, and adds up each
unit's modules and clock gates. The table gives its output for the RTL at freeze, for the RTL before the
redesign of design review finding I-1 (ce1e1bf, the same RTL as 976f5be), for the RTL after its first
steps (6bb3dc9), and for the RTL whose edge filters share adders between their modes (af42416). The freeze
figures were taken with the same script on an archive of 6b3f4c5's ``rtl/``. Runs of the same command move an
unchanged module by up to about 200 cells.

.. list-table::
   :header-rows: 1
   :widths: 32 13 13 13 13 13

   * - Unit
     - Budget
     - 6b3f4c5 (freeze)
     - ce1e1bf
     - 6bb3dc9
     - af42416
   * - HTDF engine with its lanes
     - 22,000
     - 56,650
     - 68,833
     - 55,803
     - 55,816
   * - Staging, windows, drain and row pass
     - 16,000
     - 7,973
     - 119,974
     - 100,531
     - 100,496
   * - Luma edge filter
     - 16,000
     - 34,220
     - 34,298
     - 39,775
     - 34,186
   * - Chroma edge filter
     - 6,000
     - 9,752
     - 9,984
     - 14,855
     - 14,271
   * - Edge decision
     - 8,000
     - 8,029
     - 8,000
     - 8,035
     - 8,023
   * - Buffer access and fill
     - 7,500
     - 7,672
     - 7,016
     - 7,016
     - 7,016
   * - Control, register port and links
     - 3,500
     - 2,230
     - 2,350
     - 2,350
     - 2,350
   * - Whole block
     - 79,000
     - 126,544
     - 250,473
     - 228,383
     - 222,176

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

Between 6bb3dc9 and af42416 only the edge filters changed (the RTL of 908d17b is that of 6bb3dc9). For a segment
with bS 4 the decide stage's sums form the strong filter's common terms on the normal filter's adders, and the
four-tap filter's p1 and q1 steps share adders with the normal filter. The luma filter falls by 5,589 cells and the
chroma filter by 584. Both stay over budget, for the reasons in ``deblocking_cells.rst``. The other units moved by
run-to-run noise only. On af42416 every bench run passes (16 of 16), ``make rate-pictures``
passes 24 of 24 and ``make rate-nonaddb`` passes, with the same worst units as 6bb3dc9.
