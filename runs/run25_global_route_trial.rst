Run 25: global route of run 23's placement
==========================================

What was run
------------

A scratch OpenROAD script outside the repository read run 23's ``place.odb`` (commit da75610, 256,441 placed cells,
the grid of run 22) and ran the settings of ``flow/global_route.tcl``: signals on M2 to M7, clocks on M5 to M7, a
layer adjustment of 0.10 on M2 to M7, ``pin_access`` and ``global_route -allow_congestion``, at 4 threads. There
was no clock tree and no repair after placement, so the clock nets were routed as ideal nets and the timing is an
estimate only. The log lines are in ``excerpts/run25_grt_log.txt``.

Results
-------

.. list-table::
   :header-rows: 1

   * - layer
     - capacity left after blockages and adjustment
     - usage
   * - M2
     - 85.9%
     - 47.5%
   * - M3
     - 86.8%
     - 45.0%
   * - M4
     - 83.3%
     - 29.8%
   * - M5
     - 83.5%
     - 15.9%
   * - M6
     - 87.7%
     - 24.4%
   * - M7
     - 67.9%
     - 3.5%
   * - all
     -
     - 32.7%, no overflow

The router needed 14 of its extra iterations to remove the overflow of its first pass, and took 23 minutes 50
seconds (25 minutes 41 seconds with pin access). Total wire length is 3,462,108 um over 259,285 nets. Setup at SS
with the routed estimate reads -588.1 ps worst and -2,242.1 ns total, against -344.7 ps and -1,216.8 ns at
placement: without a tree the clock nets load the registers' clocks as long wires, so these figures do not
describe the routed block.

What it decided
---------------

At this cell count and with the grid of run 22, the die of run 23 routes globally with no overflow, and the placer's
estimate of about 6% overflowed tiles (runs 23 and 24) overstates the congestion. The grid leaves M7 two thirds of
its tracks, of which signals use 3.5%. Detailed routing, the tree and timing repair were not run.
