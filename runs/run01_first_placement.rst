Run 1: first placement
======================

The first placement used the full floorplan, grid and constraints with every unit but the HTDF engine, which
was replaced by a stand-in of the same ports while its RTL did not yet elaborate. It was meant to judge the
floorplan, the grid and the worst paths of the other units.

.. code-block:: text

   worst slack max -145.7
   tns max -41408.8
   Design area 40041 um^2 53% utilization.
   place: LVT 24765 cells (29.2%)  RVT 44173 cells (52.1%)  SLVT 15862 cells (18.6%)

All failing endpoints were in the deblocking path. The worst path starts at the window state register of the
staging unit, fans out through a buffer tree to the select between the vertical and the horizontal view of the
staging registers, and runs through the whole first stage of the luma filter (about 30 logic levels, 1,092 ps of
arrival against 947 ps required). The edge decision (144 endpoints on its chroma parameters), the chroma filter and
a 32-bit picture counter failed by up to 132 ps.

The fix went into the RTL (run 4): the staging registers feed the filters directly and each pass writes its result
back transposed, the edge decision registers its index stage, and the counters step in 16-bit halves.

The grid of this run gave each supply 20% of M7 over the 256x256 columns and 5% elsewhere. Its IR estimate
(analyze_power_grid at the typical corner, 0.1 default activity) was 72.5 mV on VDD and 111 mV on VSS, against
17.5 mV, which led to run 2.
