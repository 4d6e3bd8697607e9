Run 4: filter inputs registered
===============================

After the RTL changes that followed run 1, the full design was placed again to the point before setup repair.

.. code-block:: text

   before repair: WNS -88.6 ps, 261 failing endpoints (run 1 at the same point: -224.7 ps, 497 endpoints)
   worst endpoint: u_htdf_engine.fallback_request

The deblocking groups no longer appear among the failing endpoints. Synthesized alone at the same corner without
wires, the luma filter group has +160 ps, the chroma filter +179 ps, the edge decision +154 ps and the counters
+302 ps. The worst path moved to the HTDF engine, where the search for a neighbour sample that no frontier register
holds issues the fallback read in one cycle. The run was stopped during setup repair, so no final figure exists.
