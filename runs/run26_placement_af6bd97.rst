Run 26: placement of af6bd97
============================

What was run
------------

``make place FLOW_THREADS=8`` in the clean clone of commit af6bd97 that its CI had built to the grid, so the
synthesis, floorplan and grid are CI's (212,171 synthesized cells, die 426.600 x 268.380 um). The worst path was
read afterwards by a scratch OpenROAD script outside the repository (``place.odb``, ``func.sdc``, placement
parasitics). The log lines are in ``excerpts/run26_place_log.txt`` and the path in
``excerpts/run26_place_worst_path.txt``.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 26 (af6bd97)
     - run 23 (da75610)
   * - placed cells, design area
     - 230,472 cells (LVT 28.8%, RVT 65.2%, SLVT 6.0%), 59,854 um2, 54%
     - 256,441 cells, 63,404 um2, 54%
   * - setup at SS, placed, ideal clocks
     - -318.5 ps, -992.6 ns total
     - -344.7 ps, -1,216.8 ns total
   * - placement stage
     - 88 minutes 48 seconds at 8 threads
     - 98 minutes 22 seconds at 4 threads
   * - global placement
     - diverged in 1 region, 5.3% of tiles overflowed in the last routability pass
     - diverged in 1 region, 6.2%

The worst path starts at ``u_transpose_stage.cur_valid`` and ends at ``bank_write_data[160]``: about 460 ps from the register
through the select logic of the write-back pick, then a select net that fans out to the 240 data bits through
seven buffers (about 580 ps), then the last AND-OR. The next worst endpoints are all bits of ``bank_write_data``. Run 23's worst
path ended at the same register from the unit control's width compare; f60f666 registered the column presence, so
the path now starts inside the transpose stage, but the fan-out of the select across the band remains.

What it decided
---------------

The write-back select of the row pass is the placed bottleneck of the block, by its fan-out and not its logic: the
pick is decided late in the cycle and its select then travels to 240 flops spread over the band. The fix belongs
in the transpose stage (the pick decided a cycle earlier and registered as a one-hot select, or the write-back
data registered at the pick and written a cycle later), not in the flow. At 8 threads the stage is only 10%
faster than at 4, because global placement runs mostly on one thread.

What was not checked
--------------------

Paths other than the worst group, the count of violating endpoints, the clock tree, routing and every sign-off
check.
