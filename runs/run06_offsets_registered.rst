Run 6: deblocking offsets registered
====================================

Run 5's worst path ran from the working-buffer bank select ``u_unit_control.drain_bank`` through the per-bank
select of the alpha, beta and chroma QP offsets into the edge decision's QP index stage. The offsets are constant
during a drain, so commit 6b3f4c5 takes them from registers. The CI target ran again on a fresh clone of that
commit, with the same flow and 12 threads, and passed.

.. list-table::
   :header-rows: 1

   * - figure
     - run 5 (83c053a)
     - run 6 (6b3f4c5)
   * - WNS at SS with OCV (ps)
     - -40.0
     - -21.3
   * - TNS (ns)
     - -4.3
     - -0.41
   * - pins over the slew limit
     - 30
     - 9
   * - hold before the tree (ps)
     - -195
     - -190
   * - placed cells
     - 142,976
     - 143,089
   * - SLVT share
     - 10.7%
     - 10.8%

The worst path (excerpts/run06_place_setup.txt) is now inside the HTDF engine, from ``u_htdf_engine.sum_first``
through the accumulation and rounding into the output register ``out_luma``. Global placement diverged again near
the end (GPL-0324) and went back to an overflow of 0.194, as in run 5. The floorplan check and ``signoff --early``
passed as before.
