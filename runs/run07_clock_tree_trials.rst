Run 7: clock-tree trials on the stitched placement
==================================================

Run 7 placed commit 9ec6d1c in a clean clone (``make place``, 8 threads, 55 minutes with synthesis) and stitched
the 16 scan chains. The clock-tree stage was then tried on the stitched database, first for the settings of the
tree builder and then for the way the 18 macros join the tree. Insertion delay is the late rising arrival at
the slow corner, counted from the start of the clock edge at the SDC's driving cell, so the 49 ps of the
``BUFx4`` driver on the port net are included. Every figure uses estimated parasitics with clock wires at M5.

.. list-table::
   :header-rows: 1

   * - figure
     - placement
     - after stitching
   * - WNS at SS with OCV (ps)
     - -20.2
     - -42.1
   * - TNS (ns)
     - -0.79
     - -3.20
   * - chains
     - 
     - 15 of 1,121 or 1,122 flops on ``clk``, one of 75 on ``cfg_clk``

Tree settings
-------------

The trials ran on an earlier placement of the same floorplan (6,851 register sinks) with the macros taken off the
tree. The tree builder balances every gated branch against the free one, and the clock gates that synthesis maps
to ``ICGx1`` RVT set the pace: the free branch carried four delay buffers of about 22 ps each. Larger buffers,
SLVT ``ICGx4`` gates and a buffer every 60 um helped; larger leaf clusters alone did not, and a buffer placed at
the port stopped the tree builder from building the tree below it.

.. list-table::
   :header-rows: 1

   * - trial
     - settings
     - register arrivals (ps), min / mean / max
   * - stock
     - ``BUFx4``/``x8``/``x12`` SLVT, clusters on
     - 58 / 375 / 442 (the low ones are ``cfg_clk``)
   * - a
     - clusters of 30 within 80 um
     - 370 / 408 / 457
   * - b
     - a, with ``BUFx12``/``x16f`` and a ``BUFx24`` root
     - 355 / 409 / 472
   * - c
     - a buffer at least every 100 um
     - 319 / 356 / 405
   * - d
     - stock, with ``ICGx4`` SLVT gates
     - 320 / 353 / 404
   * - e
     - b, c and d together
     - 301 / 341 / 397
   * - g
     - e, with a buffer at least every 60 um
     - 297 / 337 / 385
   * - k
     - g, with a buffer at the clock port
     - tree not built below the buffer

Trial g was kept. On the stitched full design it gave register arrivals of 316 / 368 / 405 ps.

Macros
------

The plan hangs the macros' clock pins on the register tree about 50 ps ahead of their interface registers. A
macro's clock pin loads 25 fF, as much as 40 register clock pins, and an M5 wire of 100 um adds about 2 kohm.
Three ways of doing that were tried after a tree built with the macros disconnected, and each failed:

.. list-table::
   :header-rows: 1

   * - hook-up
     - macro offset to its interface registers (ps)
     - register arrivals, max (ps)
   * - the tree net within 60 um whose arrival is nearest the target, direct
     - up to +470 (one macro at 842 ps on a shared net)
     - not measured
   * - a ``BUFx12`` at each pin, fed from the earliest tree net within 50 um
     - -35 to +121, mean +48
     - 432
   * - a separate tree from the clock port for the 18 macros
     - -146 to +121
     - 469

The tree builder's own macro tree, balanced against the registers, left the macros 13 to 60 ps ahead of their
interface registers, except the four working-buffer macros at 11 to 32 ps behind, but raised the register
arrivals to a mean of about 438 ps. The clock-tree stage therefore keeps the macros on that tree and adds RVT
buffers to any macro more than 50 ps early, and the insertion limit of 350 ps stays open (run 8 gives the figure
of the routed run).
