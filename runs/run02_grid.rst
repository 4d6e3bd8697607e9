Run 2: power grid sized from the worst column
=============================================

The M7 straps were widened to 40% of M7 per supply over the 256x256 columns and the logic band and 20% elsewhere,
with M6 straps over each macro pair. Everything else was as in run 1.

.. code-block:: text

   worst slack max -144.7
   tns max -42923.5
   Net VDD  Worstcase IR drop: 2.66e-02 V  Percentage drop: 3.80 %
   Net VSS  Worstcase IR drop: 2.56e-02 V  Percentage drop: 3.66 %

The estimate takes 134 mW at the typical corner: 66 mW of cells at the tool's default activity of 0.1 and 68 mW
for the SRAMs (6 mW per 256x256, 2 mW per 256x64). The plan assumed 25 to 30 mW of logic. Because M7 is the only
layer that carries current north to south, the drop scales with power over the share of M7, so 2.5% needs about
30% less power than this default-activity figure or more of M7. The figure is an estimate until the workload's
activity is used, and the item is open.

The denser grid raised the placer's routing-overflow estimate from 1.77% to 4.25% of tiles. Setup timing did not
change.
