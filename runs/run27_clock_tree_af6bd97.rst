Run 27: the designed clock tree on af6bd97, and scan order by leaf
==================================================================

What was run
------------

``make cts FLOW_THREADS=4`` in the clean clone of commit af6bd97 that run 26 had placed, so the scan stage and
the clock tree of ``flow/cts.tcl`` as it stands at e9caef8 (the same as at af6bd97) ran on the real netlist for
the first time. The stage log lines are in ``excerpts/run27_cts_log.txt``, the insertion check in
``excerpts/run27_cts_insertion.txt`` and the worst setup path in ``excerpts/run27_cts_worst_path.txt``.

Afterwards ``scripts/check_insertion.tcl`` ran on the stage's ``cts.odb`` with placement parasitics (clock wires
estimated as the flow routes them), and a scratch OpenROAD script outside the repository followed each hold
buffer to the first flip-flop, macro or port that it delays.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 27 (af6bd97)
     - run 20 (copy of run 18's placement, RTL of 735b525)
   * - scan chains
     - 15 on ``clk`` of 1,846 to 1,847 flops, 1 on ``cfg_clk`` of 75
     - not recorded here
   * - tree on ``clk``
     - 1,226 leaves under 6 branch levels; 590 buffers, 998 clock gates, 8 buffer levels
     - see run 20
   * - insertion to the ``clk`` registers (SS, estimated)
     - 271.2 to 331.7 ps, mean 309.7, skew 60.5 ps over 27,694 registers
     - 289.3 to 343.7 ps
   * - insertion to the macros
     - 243.3 to 271.4 ps; each leads its interface registers by 32.8 to 54.1 ps, 46.7 on average
     - lead 41.5 to 60.5 ps, 49.0 on average
   * - setup at SS after the tree
     - -414.3 ps at 13,563 endpoints before repair, -216.5 ps (-904.0 ns) at 12,087 after
     - not comparable (run 18's RTL)
   * - hold
     - 4,123 endpoints before repair; 7,055 hold buffers; +10.0 ps after repair (the margin)
     - 6,908 hold buffers
   * - cells after the stage
     - 239,744 instances, 61,356 um2 of design area, 55%
     -
   * - stage time
     - 81 minutes at 4 threads, most of it in ``repair_timing -setup``
     -

The tree meets the specification's 350 ps to every register and macro in the placement estimate, and the macros
lead their registers by about the planned 50 ps. Routing and extraction have not yet confirmed either.

The worst setup path after repair runs inside the luma filter, from a sample register of its apply stage to
``lines_out[533]`` (about 1,040 ps of logic, then a BUFx24 driving 26 fF to the output register), with the
launch clock 38 ps later than the capture clock. The filters' pin-load margin of tens of ps does not survive the
placed wires of this netlist.

Where the hold buffers went
---------------------------

None of the 7,055 hold buffers ends at a macro input: the macros' lead of about 50 ps covers their hold. Of the
buffer chains, 3,691 end at a flop's scan input (SI) and 165 at a data input, and the rest at logic on the way
to one. The scan stage orders each chain by location before any leaf exists, so 16,992 of the 27,750 links of
the chains join flops of two different leaves, often under different clock gates, and the spread of 60.5 ps
between leaves then needs hold delay on those links.

Scan order by leaf
------------------

``flow/scan_reorder.tcl``, sourced by ``flow/cts.tcl`` once the tree is built, regroups the inner members of
each ``clk`` chain by leaf. A leaf whose members lie more than 64 places apart in the chain, as on the two halves
of a chain's loop, gives one group for each run, so that no link jumps across the band. The groups keep the
chain's order of their mean position, the first and last members stay, and the new order is written to
``scan_chains_cts.txt`` for the scan shift simulation. Before relinking, the script checks that every SI in the
database is driven, through buffers only, by the QN of the member before it in the scan stage's report. With two
members of chain 0 swapped in a copy of that report, it stops with ``scan_reorder: chain 0: SI of ... is driven
by ... QN``.

The kit's delay cells ``HB1xp67`` to ``HB4xp67`` are barred with the other ``*xp*`` cells. They are now freed for
hold repair only.

Five trials ran on run 27's ``scan.odb`` with scratch copies of ``flow/cts.tcl`` without setup repair (2 threads
each, about 15 minutes), so their setup figures are before repair (``excerpts/run27_scan_order_trials.txt``):

.. list-table::
   :header-rows: 1

   * - trial
     - links between leaves
     - scan link length (um)
     - hold endpoints
     - hold buffers
     - setup before repair (ps, ns)
   * - chains as stitched, delay cells barred (the flow at e9caef8)
     - 16,992
     - 128,501, longest 64.3
     - 4,128
     - 7,061
     - -414.4, -1,522.1
   * - regrouped by leaf, no split of far groups
     - 1,671
     - 149,464, longest 254.9
     - 673
     - 3,264
     - -417.3, -1,936.2
   * - as above, delay cells freed
     - 1,671
     - 149,464, longest 254.9
     - 673
     - 1,109
     - -417.3, -1,936.2
   * - regrouped, far groups split at 16 places, delay cells freed
     - 2,877
     - 104,636, longest 61.9
     - 1,135
     - 1,567
     - -417.4, -1,472.2
   * - regrouped, far groups split at 64 places, delay cells freed (the flow now)
     - 2,223
     - 108,935, longest 66.4
     - 911
     - 1,342
     - -417.3, -1,472.3

Without the split, a leaf on both halves of a loop pulled its members into one group and some links crossed the
band (254.9 um). The SI load on each flop's QN net then sat far away and cost the functional paths 414 ns of
total setup slack. With the split at 64 places the chains' wire is 15% shorter than stitched, total setup is 50
ns better, and the hold buffers fall from 7,061 to 1,342. Of the 1,109 in the third trial, the register port's
``cfg_clk`` flops take most (its data inputs and scan links carry the 240 ps hold uncertainty that the
requirements give that clock), then the sample and info link input registers behind their ports.

The reordered netlist of the second trial (``write_verilog`` of the trial database) and that of the last trial
each went through ``scripts/scan_shift.py`` with their ``scan_chains_cts.txt``. In both, the chains traced in
the netlist equal the report, and all 16 chains shift 1,879 cycles without a mismatch (``scan_shift: PASS``).

The whole stage
---------------

``flow/cts.tcl`` of 6f4308a, with the scan order by leaf and the delay cells freed, then ran whole on the same
``scan.odb`` at 4 threads, in a scratch build folder (``excerpts/run27_whole_stage.txt``): 59 minutes against 81, setup -220.1 ps (-891.4 ns) after
repair against -216.5 ps (-904.0 ns), 911 hold endpoints before repair and 1,342 hold buffers against 4,123 and
7,055, and hold +9.2 ps after repair (estimate, with the 10 ps margin). The tree is the same, since the order
changes only the scan links.

What was not run
----------------

Routing, extraction and every sign-off check of this tree. The stage has not yet run on the netlist of 1f0c9d5
(run 28's placement).
