Run 8: first full pass to the GDS
=================================

Run 8 is ``make signoff`` in a clean clone of the repository, started at commit 43bbbef with synthesis and
continued as the later stages were committed. Placement and scan stitching ran once (run 7). The clock-tree
stage ran three times, the global-route stage three times and the detailed-route stage twice, each time from the
database of the stage before it, because the make targets rerun a stage only when the content of its inputs
changes. The stages used 8 threads up to placement and 12 after it. The RTL is that of commit 6b3f4c5, which is
also the frozen RTL.

Clock tree
----------

The first clock-tree run timed the output ports as if the registers were clocked at zero and showed -405 ps on
``recon_sample_ready``: ``at_mean_arrival`` finds the mean-arrival register only once the tree exists, so the
stage now reads the SDC again after the tree is built. The second hung the macros on register-tree nets and was
stopped (run 7). The third kept the macros on the tree builder's macro tree and trimmed the early ones.

.. code-block:: text

   cts: before u_buffer_access.u_luma_line_narrow_2.u_macro: interface registers at 442.4 ps, macro at 380.8 ps,
        offset -61.7 ps, 1 delay buffers
   cts: after u_buffer_access.u_luma_line_narrow_2.u_macro: interface registers at 441.4 ps, macro at 479.0 ps,
        offset +37.6 ps, 0 delay buffers
   [INFO RSZ-0046] Found 5590 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 8129 hold buffers.
   worst slack max -36.5
   tns max -996.8
   worst slack min 8.8

The one delay buffer added took 99 ps instead of the 22 ps estimated, because a ``BUFx2`` RVT drives the macro's
25 fF clock pin. The trim should use a buffer sized for that load, and it is left as found in this run.

.. list-table::
   :header-rows: 1

   * - figure (clock-tree database, estimated parasitics)
     - value
   * - setup WNS / TNS at SS
     - -36.5 ps / -1.0 ns
   * - hold WNS, both corners
     - +8.8 ps
   * - ``clk`` register insertion, min / mean / max (own check)
     - 350.7 / 414.0 / 467.9 ps, skew 117.2 ps
   * - macro insertion, min / mean / max
     - 382.7 / 417.8 / 479.0 ps
   * - macro offset to its interface registers
     - -58.6 to +37.6 ps, mean -21.6 ps (plan -50)
   * - ``cfg_clk`` insertion
     - 72.3 to 77.2 ps
   * - placed standard cells (own count, without taps)
     - 157,555
   * - hold buffers, clock buffers
     - 13,148 and 813
   * - SLVT, LVT, RVT
     - 11.0%, 20.5%, 68.5%
   * - utilization
     - 53.9% (start 51.8%)

Global routing
--------------

FastRoute did not finish. With layer reserves of 0.25 to 0.45 it was still in its maze stage after 45 minutes,
and with 0.10 on every layer after 40 minutes (a stack trace showed ``FastRouteCore::mazeRouteMSMD`` both times),
so both runs were stopped. CUGR routed the same database in 46 s and left heavy overflow:

.. code-block:: text

   Nets with overflow: 85971.
   Total wire overflow:   221703
   [INFO GRT-0018] Total wirelength: 2390678 um
   [INFO GRT-0014] Routed nets: 160273
   global_route: routed
   worst slack max -1819.1
   tns max -507797.4
   worst slack min -321.2

Where the overflow lies was not mapped in this run. The first suspects are the pin channels: a
``fakeram7_256x256`` has 525 pins on its 84 um pin edge, and the mirrored pairs put two such edges, about 1,050
signal nets, into each channel of 34 to 37 um, which also holds the interface registers of both macros. The
placer's own estimate already showed 6.0% of its tiles overflowed (GPL-0042) before it diverged and reverted
(GPL-0324). The detours explain the timing at global route.
