Run 28: placement of the merge 1f0c9d5
======================================

What was run
------------

``make place FLOW_THREADS=6`` in a worktree of e11f978, whose RTL is that of 9b03685 and gives the same synthesized
netlist as CI of 1f0c9d5 (203,264 cells, die 422.334 x 265.680 um). Synthesis, floorplan, grid and placement ran
in that build. ``scripts/violating_paths.tcl`` then timed the placed database (placement parasitics, SS) and
``scripts/path_groups.py`` grouped its violating endpoints. The log lines are in ``excerpts/run28_place_log.txt``
and the groups in ``excerpts/run28_place_path_groups.txt``.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 28 (1f0c9d5)
     - run 26 (af6bd97)
   * - placed cells, design area
     - 218,978 cells (LVT 28.8%, RVT 66.1%, SLVT 5.1%), 58,361 um2, 53%
     - 230,472 cells, 59,854 um2, 54%
   * - setup at SS, placed, ideal clocks
     - -268.4 ps, -389.2 ns total, 3,768 violating endpoints
     - -318.5 ps, -992.6 ns total, 10,323 violating endpoints
   * - placement stage
     - 68 minutes at 6 threads
     - 89 minutes at 8 threads
   * - global placement
     - diverged in 1 region and went back to the snapshot of iteration 1,273; 5.7% of tiles overflowed in the
       last routability pass
     - diverged in 1 region, 5.3%

Every group of run 26 that started at ``cur_valid`` or ``prev_valid`` (the write-back, the row move, the margin
words, 6,300 endpoints) is gone, and the engine's groups from ``patch_bx`` to its read buffers, flight entries
and corner registers are gone too. What remains:

- ``u_buffer_access.tag_chroma_pair`` into the row pass's current-row chroma (1,357 endpoints, -228.2 ps) and
  into the window slots' chroma (312, -172.5 ps): the tag that selects which chroma half of a bank word a read
  returns reaches every chroma register of the row in the cycle of the read.
- The chroma pick of the row pass from ``row_vertical_column`` and ``vertical_chroma_present`` into the chroma
  filter's sample registers (320 endpoints, down to -266.7 ps).
- Inside the luma filter, the apply stage and the half selects ``first_half`` and ``second_half`` of ab7fe39 into
  the two output halves (about 500 endpoints, down to -268.4 ps).
- The engine's output-register compares ``near_out`` into the lanes (160 endpoints, -127.9 ps), and ``patch_by``
  into the patch (80, -116.5 ps).

What it decided
---------------

Against run 26 the merge has 61% less total negative slack and 63% fewer violating endpoints, most of it from the
row pass's registered controls, which cost about 3,000 mapped cells. The next fixes are the same kind: the chroma half of a bank read decided a cycle
earlier or registered near the row, the chroma pick's column registered, and the filters' half selects as
registered one-hot enables.

What was not checked
--------------------

The clock tree, routing and every sign-off check of this placement.
