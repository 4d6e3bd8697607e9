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

The worst path after the tree (``excerpts/run08_cts_setup.txt``) runs in the HTDF engine from ``ring_x0`` into
``fallback_request``, and 90 ps of its violation come from the launch register's late clock (464 ps against
375 ps at the capture register). Nine pins still break the 320 ps slew limit, up to 851 ps, as after placement
(``excerpts/run08_cts_electrical.txt``). The macro trim and the clock skew report are in
``excerpts/run08_cts_clock.txt``, the global-route figures in ``excerpts/run08_global_route.txt``.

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

A quick FastRoute of the same database with one round of overflow removal (``make congestion-map``, 36 s)
mapped the overflow. The layers are used lightly on average, and the overflow is spread over the central band,
with a dense line along the west and south edges of ``u_luma_line_wide_2`` (``doc/congestion_grt.png``). M6,
the only horizontal layer that can cross the macros (their obstructions cover M2 and M4), carries half of it.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             2359279        736494           31.22%             4 /  3 / 1659
   M3             1420561        488713           34.40%             1 /  9 / 8303
   M4             1937912        529185           27.31%             4 /  2 / 8696
   M5             1291289        294932           22.84%             1 /  7 / 4018
   M6             1970981        542481           27.52%             6 /  1 / 23419
   M7              757698         97237           12.83%             1 /  3 / 914
   Total          9737720       2689042           27.61%            17 / 25 / 47009

A later FastRoute of the same database with its overflow removal allowed 50 rounds took about 2 minutes a round
(15 rounds in 34 minutes) and was stopped there, so a full global route of this placement needs well over an hour.

So the overflow is local, in the densest part of the band and where east-west routes cross the north wall,
rather than a shortage of tracks. The pin channels themselves, with two 256x256 pin edges each, show little of
it. The next pass should spread the band (a lower placement density there, or soft blockages along the wall's
inner edge) and let FastRoute run its overflow removal to the end, which took longer than 45 minutes here.

Detailed routing
----------------

The first attempt stopped at once, because this OpenROAD takes the routing layers from ``set_routing_layers``
only (DRT-0509). The second started at 18:48 and was stopped at 19:49, still initializing its guides (DRT-0178),
to leave the machine to the CI check of the landed commit. No routed database, GDS or full sign-off run came out
of this pass, and ``runs/signoff.csv`` was not recorded. The clock-tree and global-route databases remain the
starting point of the next pass.

Other checks on the clock-tree database
---------------------------------------

The scan shift simulation (``scripts/scan_shift.py``) passed on the netlist written from the clock-tree database,
with the hold buffers in place: all 16 chains shifted 1,154 cycles without a mismatch, each chain with as many
inversions as flops. The four-state reset simulation failed on the synthesized netlist of this RTL
(``alf_sample_last`` unknown for 1,147 cycles after power-up), which the first change after freeze fixes.

``signoff run --early`` on the clock-tree database passed placement (taps for all 157,555 cells), sdc (33 items),
constrained (26) and exceptions (3), with 110,340 timed endpoints.
