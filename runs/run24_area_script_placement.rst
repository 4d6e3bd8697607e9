Run 24: placement of the netlist from ABC's area script
=======================================================

What was run
------------

``make synth ABC_AREA=1`` and then ``make place ABC_AREA=1 FLOW_THREADS=4`` on a worktree of commit a078089 (RTL of
b56211c), with no other change to the flow. The speed script's netlist of the same RTL is the one that CI of
db9e178 synthesized. The log lines are in ``excerpts/run24_place_log.txt``.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - area script (run 24)
     - speed script (CI of db9e178; run 23 for placement, RTL of da75610)
   * - synthesized cells
     - 224,754
     - 227,262
   * - synthesized setup at SS, pin loads only
     - +73.0 ps
     - +21.2 ps
   * - ABC's run time
     - 167 s
     - 391 s
   * - cell area after scan replacement
     - 28,847 um2
     - 31,008 um2 (run 23)
   * - die at 52% and 1.6:1
     - 429.678 x 270.270 um
     - 433.296 x 272.430 um (CI), 437.454 x 275.130 um (run 23)
   * - global placement, routability passes
     - 6.53% to 6.60% of tiles overflowed, weighted congestion 1.17
     - 6.15% to 6.34% (run 23)
   * - global placement, end
     - diverged in 1 region at overflow 0.15 (iteration 890)
     - diverged in 1 region, finished at iteration 488 (run 23)
   * - timing-driven repair inside global placement
     - 4,500.7 um2 (+11.5%)
     - 4,621.3 um2 (+11.0%) (run 23)
   * - detailed placement
     - failed on one flop, ``u_htdf_engine.carry_chain[11][14]`` (DPL-0036)
     - legal (run 23)
   * - time to the failure
     - 83 minutes at 4 threads
     - 98 minutes for the whole stage (run 23)

What it decided
---------------

The flow keeps the speed script, because ``make place`` stops with the area script's netlist. Both runs diverged in
global placement and both estimated about 6% of the routing tiles overflowed, so the divergence is not the area
script's alone: the placer sees a crowded die at this cell count. The one cell that detailed placement could not
legalize was not traced to a cause.

What was not checked
--------------------

Where the cell stood after global placement, the congestion map, and placed timing. No run repeated the speed
script's placement on this RTL.
