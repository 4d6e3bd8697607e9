Run 29: placement and clock tree of the side column stores
==========================================================

What was run
------------

``make place FLOW_THREADS=6`` in the main checkout, on the RTL of c736cf2, which is the RTL of CI of 37bcaf7 (the
side column stores of 2a95e36; 213,420 synthesized cells, die 427.086 x 268.650 um). Synthesis, floorplan, grid
and placement ran in that build. ``scripts/violating_paths.tcl`` then timed the placed database (placement
parasitics, SS) and ``scripts/path_groups.py`` grouped its violating endpoints. The log lines are in
``excerpts/run29_place_log.txt`` and the groups in ``excerpts/run29_place_path_groups.txt``.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 29 (37bcaf7)
     - run 28 (1f0c9d5)
   * - placed cells, design area
     - 228,179 cells (LVT 27.8%, RVT 66.4%, SLVT 5.7%), 59,901 um2, 54%
     - 218,978 cells, 58,361 um2, 53%
   * - setup at SS, placed, ideal clocks
     - -290.5 ps, -225.0 ns total, 3,357 violating endpoints
     - -268.4 ps, -389.2 ns total, 3,768 violating endpoints
   * - placement stage
     - 74 minutes at 6 threads
     - 68 minutes at 6 threads
   * - global placement
     - diverged twice and went back to the snapshots of iterations 459 and 1,105; 5.35% of tiles overflowed in the
       last routability pass
     - diverged in 1 region, 5.7%

The side column stores add about 9,000 placed cells and no violating group of their own. The engine's groups are
its patch load from ``patch_by`` (107 endpoints, -126.4 ps) and the wide read's kind select (338, -72 ps). The
worst endpoints are elsewhere:

- The edge-record read of the row above (``u_edge_line_0``) into the row pass's registered row-move column (17
  endpoints, -290.5 ps), through about twenty levels of logic after the macro's 240 ps clock-to-output.
- Inside the luma filter, the apply stage into the two output halves (about 400 endpoints, down to -236.3 ps).
- The row pass's chroma pick from ``row_vertical_valid`` and ``row_vertical_column`` into the chroma filter's
  samples (160 endpoints, down to -188.8 ps).
- ``u_buffer_access.tag_chroma_pair`` into the row's chroma registers (1,127 endpoints, -117.1 ps, against
  -228.2 ps in run 28).

What it decided
---------------

The side column stores cost area but no timing at placement. The fixes that run 28 named (the chroma half of a bank
read, the chroma pick's column and the filters' half selects) still apply, and the row move's column now needs its
edge-record term registered as well.

Clock tree
----------

``make cts FLOW_THREADS=6`` then ran on the same build (scan stitching, the designed tree of ``flow/cts.tcl``, the
scan order by leaf of ``flow/scan_reorder.tcl``, setup and hold repair), and ``scripts/check_insertion.tcl`` on its
``cts.odb`` with placement parasitics. The lines are in ``excerpts/run29_cts_log.txt`` and
``excerpts/run29_cts_insertion.txt``.

.. list-table::
   :header-rows: 1

   * - figure
     - run 29 (37bcaf7)
     - run 27 (af6bd97, with the scan order by leaf)
   * - insertion to the clk registers
     - 272.0 to 335.6 ps (mean 307.7, skew 63.6), 8 buffer levels
     - 271.2 to 331.7 ps (mean 309.7, skew 60.5), 8 buffer levels
   * - macros ahead of their interface registers
     - 14.2 to 55.0 ps, 42.4 on average
     - 32.8 to 54.1 ps, 46.7 on average
   * - setup at SS before and after repair
     - -442.8 ps at 6,420 endpoints, -168.7 ps (-169.0 ns) at 4,503 after
     - -220.1 ps (-891.4 ns) after
   * - hold
     - 922 endpoints before repair, 1,375 hold buffers, +9.0 ps after (estimate)
     - 1,342 hold buffers, +9.2 ps after
   * - scan links between clock leaves
     - 17,360 before the reorder, 2,373 after
     - 16,992 before
   * - cells, area, stage time
     - 232,137 cells, 61,108 um2, 55%; 51 minutes at 6 threads
     - 59 minutes at 4 threads

The worst path after repair ends in the luma filter's second output half (``lines_second``), as in run 27. Before
repair the worst endpoint is the enable of a leaf gate of the row registers (``u_gate_rows``). The macro behind
``u_luma_line_wide_3`` leads its registers by only 14.2 ps, the least of the 18, against about 50 in the plan.

What was not checked
--------------------

Routing, extraction and every sign-off check of this layout.
