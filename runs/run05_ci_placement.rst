Run 5: full RTL placed by CI
============================

The CI target (`make ci`) ran on a fresh clone of commit 83c053a with 12 threads: the bench through the sign-off
command, synthesis, floorplan, grid, placement, the floorplan check and `signoff run --early`. It passed in
74.6 minutes, most of it in timing-driven global placement and the electrical repair of 145,881 nets.

.. code-block:: text

   floorplan: utilization 51.8% (cells 18655, taps 311, macros 29366 um2, core 93353 um2)
   worst slack max -40.0
   tns max -4327.4
   Design area 49042 um^2 53% utilization.
   place: LVT 32723 cells (22.9%)  RVT 94963 cells (66.4%)  SLVT 15290 cells (10.7%)
   check_floorplan: PASS, 15 checks
   PASS placement, exceptions, constrained, sdc (signoff --early)

The worst setup path (excerpts/run05_place_setup.txt) starts at ``u_unit_control.drain_bank``, the select of the
working-buffer bank that phase B reads, and runs through the read-data select and the record unpacking into the
edge decision's index stage. It is the only group among the 20 worst endpoints. It is 10 ps inside the bar of
-50 ps (5% of the period) that this stage must meet, and it is the next RTL change: the compact records should be
registered after the bank select, as the data are.

Global placement diverged near the end (GPL-0324) and went back to the snapshot at an overflow of 0.193, above the
placer's 0.1 target, so the density around the central band needs attention before routing. 30 pins still break
the 320 ps slew limit after the electrical repair (excerpts/run05_place_electrical.txt), the worst at 874 ps. Hold
before the clock tree is -195 ps on the ``reg_*`` inputs, where the port clock's 240 ps uncertainty applies, and is
left for the repair after the clock tree. The IR drop was not estimated in this run.

The placed count is 142,976 cells without taps (153,669 instances with 10,675 taps and the 18 macros), against the
estimate of 155,000 to 165,000 after the clock tree and hold repair that are still to come.
