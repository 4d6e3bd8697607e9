Run 23: placement of a merge of the redesign steps
==================================================

What was run
------------

``make place FLOW_THREADS=4`` on a worktree of commit da75610 (the first merge of the row pass, HTDF and grid
branches: the row pass on a luma chain up to 0fe79ce, the HTDF engine up to ed7f740 with the fix of design review
R4-1, and the grid of run 22), starting from its own ``make synth``. The edge filters of af42416, the control
fixes of 5eb3e2e and the later HTDF steps are not in it. Nothing after placement was run. The log lines are in
``excerpts/run23_place_log.txt`` and the worst path in ``excerpts/run23_place_worst_path.txt``.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesized cells
     - 235,595
   * - cell area after scan replacement
     - 31,008 um2 (18,653 um2 before scan at the freeze of 6b3f4c5)
   * - die at 52% and 1.6:1
     - 437.454 x 275.130 um (120,355 um2), against the goal of 96,283.3 um2
   * - grid stage
     - about 1 minute (the stage's log, 17:01 to 17:02)
   * - placement stage
     - 98 minutes 22 seconds at 4 threads
   * - placed cells, design area
     - 256,441 cells (LVT 27.8%, RVT 66.9%, SLVT 5.3%), 63,404 um2, 54%
   * - setup at SS, placed, ideal clocks
     - -344.7 ps, -1,216.8 ns total
   * - worst path
     - ``u_unit_control.rows_width8[0]`` to ``u_transpose_stage.bank_write_data[54]``
   * - slew
     - 1,262 pins over the limit before repair, 3 after; worst reported 1,327 ps at ``_346491_/B``

What it decided
---------------

At this size the flow through global placement takes about 100 minutes at 4 threads, so CI through global
placement (design review I-2) still waits for a smaller netlist. The die is 25% over the goal, because the cell
area after scan is 1.66 times the freeze's. The grid of run 22 ran in the flow on a new netlist and both nets
passed the flow's connection check.

What was not checked
--------------------

The clock tree, routing and every sign-off check. The placed timing was not grouped by path.
