Physical checks
===============

The sign-off command does not measure every layout target of the
specification. Six scripts of the block measure the rest: the core insertion
delay, the Vt mix, the utilization, the cell counts that design review finding
DR-13 asks for, the absence of the removed layers from the GDS, and the metal
spacing of the whole GDS. Four run in OpenROAD on a database of the flow, and
the two GDS checks run in the KLayout Python module (``$PYTHON_EXE``). Each script prints what it reads and runs,
prints its figures on lines that begin with the name of the check, writes the
same lines to a small text report, and exits with status 1 when its limit is
missed or when it cannot run. A missing file or library, a clock without a
tree and a count of nothing are failures, never a pass.


Running the checks
------------------

Run every script from the project root. The OpenROAD scripts take their inputs
from environment variables, and the GDS check from its options.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Script
     - Inputs (default)
     - Judges
   * - ``scripts/check_insertion.tcl``
     - ``CHECK_DB`` (required, a database with a clock tree),
       ``CHECK_SDC`` (``constraints/func.sdc``), ``CHECK_SPEF`` (none, so
       parasitics are estimated), and ``PROJECT_ROOT``, ``FLOW_BUILD`` and
       ``PLATFORM_DIR`` as the flow stages take them
     - insertion delay on ``clk`` at most 350 ps
   * - ``scripts/check_vt_mix.tcl``
     - ``CHECK_DB`` (``build/flow/place.odb``)
     - SLVT at most 35% of the standard cells
   * - ``scripts/check_utilization.tcl``
     - ``CHECK_DB`` (``build/flow/place.odb``), ``CHECK_START_DB``
       (``build/flow/pdn.odb``), ``CHECK_LIMITS``
       (``signoff/gloucester_dbf.limits.toml``)
     - reported against the 52% start, judged only against a utilization
       bar in the limits file
   * - ``scripts/count_cells.tcl``
     - ``CHECK_DB`` (``build/flow/place.odb``), ``CHECK_CLOCK_PORTS``
       (``clk cfg_clk``)
     - reported
   * - ``scripts/check_gds_layers.py``
     - ``--gds`` and ``--report`` (required), ``--layer-map``
       (``$FLOW_HOME/platforms/asap7/KLayout/asap7.lyt``),
       ``--layer-properties`` (the ``.lyp`` beside the map), ``--top`` (the
       only top cell)
     - no shape on V7, M8, V8 or M9
   * - ``scripts/check_spacing.py``
     - ``--gds`` and ``--lef`` (required), ``--layer-map`` (as above),
       ``--report``, ``--layers`` (``M2`` to ``M7``), ``--top``, or
       ``--self-test DIR``
     - no gap between metal shapes under the layer's minimum spacing

Each OpenROAD script writes its report to ``CHECK_REPORT``, by default
``build/flow/reports/NAME.txt`` (``insertion``, ``vt_mix``, ``utilization``
and ``cells``). For example:

.. code-block:: sh

   CHECK_DB=build/flow/place.odb openroad -no_init -no_splash -exit -threads 4 scripts/check_vt_mix.tcl
   PROJECT_ROOT=$PWD FLOW_BUILD=$PWD/build/flow PLATFORM_DIR=$PWD/build/platform/asap7_7layer \
       CHECK_DB=build/flow/final.odb openroad -no_init -no_splash -exit -threads 4 scripts/check_insertion.tcl
   $PYTHON_EXE scripts/check_gds_layers.py --gds build/flow/final.gds --report build/flow/reports/gds_layers.txt
   $PYTHON_EXE scripts/check_spacing.py --gds build/flow/final.gds --lef build/platform/asap7_7layer/lef/asap7_tech_1x_201209.lef \
       --layer-map build/platform/asap7_7layer/KLayout/asap7.lyt --report build/flow/reports/spacing.txt

The last line of each run carries the verdict, which is ``PASS``, ``FAIL`` or,
for the utilization without a bar, ``REPORT``:

.. code-block:: text

   insertion: max 670.8 ps over 6869 clk registers and macros, limit 350 ps FAIL
   vt_mix: slvt share 18.6% of 84613 cells, limit 35% PASS
   utilization: placed 53.3%, start 51.8% (plan 52%), growth +1.6 points, no bar in gloucester_dbf.limits.toml REPORT
   cells: placed 84613 standard cells, 0 hold buffers, 0 clock buffers, 18 macros
   gds_layers: removed layers V7 M8 V8 M9: shapes none PASS
   check_spacing: PASS, 0 gaps under the limit

A failure that stops a check early is printed as ``NAME: FAIL`` with its
reason.


Insertion delay
---------------

The check reads the slow-corner libraries through ``flow/stage_setup.tcl``
(every Vt and both SRAM views), the database, the parasitics and the
functional SDC, and times the design with propagated clocks. Without
``CHECK_SPEF`` it estimates the parasitics from placement, with the clock
wires at the resistance and capacitance of M5, because the platform's default
clock resistance is about two and a half times that of M4 or M5, where the
tree is routed.
Use a SPEF from extraction wherever one exists.

The insertion delay of a sink is the late arrival of the rising clock edge at
its clock pin, with the SDC's derates, less the arrival at the clock port.
This takes off any source latency. The delay of the SDC's driving cell on the
port net stays in. Every flop of a clock is a register sink. Clock gates are
traced through and are not sinks. The 18 SRAM clock pins are measured on
their own. The limit applies to the worst sink of ``clk``, register or macro.
``cfg_clk`` is reported only.

For each SRAM, the check also finds every register that reaches one of its
inputs through logic, and reports the macro's arrival less the mean arrival
of those registers. The plan clocks each macro about 50 ps ahead of its
interface registers, so this offset should be near -50 ps. It is reported and
not judged.

Before it measures, the check traces each clock from its port through buffers,
inverters and clock gates. A clock with no buffer on the way has no tree, and
the check fails, because the latency of one unbuffered net says nothing about
a tree. It also fails when a clock pin has no arrival, when a clock reaches no
register, and when ``clk`` reaches other than 18 SRAM clock pins.


Vt mix
------

The Vt of a cell is the suffix of its master (``_L``, ``_R`` or ``_SL``). The
share counts every standard cell except taps, fillers and decaps. These carry
no logic, and the taps are all LVT, so counting them would dilute the SLVT
share. Tie cells are counted, because they are logic cells whose Vt the tools
choose. Macros are not standard cells. The check fails on a cell of unknown
Vt and on a database without standard cells.


Utilization
-----------

Utilization is the area of the standard cells, taps and macros over the core
area, which is how the floorplan stage sizes the core for its 52% start.
Fillers and decaps are left out. The check measures the placed database and
the start database (the floorplan or grid stage) in the same way, prints the
starting figure that the floorplan stage records in each database, and
reports the growth in percentage points. When the two cores differ, it notes
that the growth compares two floorplans.

The limits file sets no utilization bar, so the check reports and exits with
0. It judges against any key of the limits file whose name contains
``utilization``, should one be added. It fails when the placed utilization
cannot be computed (no core area, an unplaced instance, no cells) or an input
cannot be read.


Cell counts
-----------

The check counts the placed standard cells, which are every cell except taps,
fillers, decaps and macros, and divides them by kind.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Kind
     - Recognized by
   * - flops
     - master ``SDF*``, ``DFF*`` or ``ASYNC_DFF*``
   * - clock gates
     - master ``ICG*``
   * - clock buffers
     - a buffer or inverter reached from a clock port through buffers,
       inverters and clock gates, with a loaded output
   * - clock dummy loads
     - the same, with nothing on its output
   * - hold buffers
     - instance name ``hold`` and a number, as ``repair_timing -hold`` names
       them
   * - repair buffers and clones
     - instance names ``place``, ``rebuffer``, ``split``, ``wire``,
       ``load_slew``, ``max_cap``, ``max_length``, ``fanout``, ``buffer`` and
       ``clone`` with a number
   * - port buffers
     - instance names ``input`` and ``output`` with a number
   * - tie cells
     - LEF class ``TIEHIGH`` or ``TIELOW``

The last line gives the figures for DR-13 (placed cells and hold buffers),
which must be recorded in ``runs/`` at the first clock-tree run. The check
fails when the database has no standard cells, an unplaced standard cell, no
flops or no macros.


GDS layers
----------

The check takes the GDS numbers of V7, M8, V8 and M9 from the LEF/DEF layer
map of the kit's KLayout technology file, which is the map that the flow
streams out with, and prints them. It checks that the kit's layer properties
file beside the map gives the same layer numbers. A shape on any datatype of
those layers fails the check, so pins, labels and blockages count too. The
numbers read from the kit are:

.. list-table::
   :header-rows: 1

   * - Layer
     - GDS layer/datatype in the map
   * - V7
     - 75/0
   * - M8
     - 80/0, 80/2, 80/251
   * - V8
     - 85/0
   * - M9
     - 90/0, 90/2, 90/251

The shape count of every layer is that of the top cell flattened, computed
from the number of placements of each cell. The check fails when the GDS, the
map or the layer properties cannot be read, when the map lacks one of the four
layers, when the GDS has more than one top cell and ``--top`` is not given,
and when the top cell holds no shape.


Metal spacing
-------------

The sign-off command's KLayout deck for ASAP7 reads 36 windows of 10 um or a
fifth of a large die, whichever is more, and misses some gaps at short edges,
so M2 and M3 gaps at line ends and jogs can pass it (run 30: with ``--seed 6``
it read a window that holds a 14 nm gap between M3 edges of 40 and 18 nm at
(2.889, 96.636) um and reported no M3 marker there). The spacing check reads
the whole GDS. For each of M2 to M7 it merges the drawn shapes and the pin
shapes of the layer (datatypes from the kit's layer map, labels left out) into
one metal, and measures every gap, between shapes and inside one shape (a
notch), against the layer's minimum spacing. The limit is the first plain
``SPACING`` statement of the layer in the technology LEF: 18 nm on M2 and M3,
24 nm on M4 and M5, 32 nm on M6 and M7. The metric is Euclidean, with no
bound on edge length or projection, so a gap between two line ends, between a
line end and the side of a wire, and between two corners counts as much as one
between long parallel runs. Gaps whose marker boxes touch are one place, and
each place is counted once, at its smallest gap. ``make check-spacing`` runs
it on ``build/flow/final.gds`` and is one of ``make own-checks``.

The report lists the places of each layer, closest first (``--listed``, 2,000
a layer by default), with their centre, gap and the lengths of the two edges.
The check fails when a gap is under its limit, when a layer has no shape in
the top cell, when a layer holds a path of zero width (a wire streamed without
its LEF width has no area, so its gaps cannot be measured), when a layer is
missing from the layer map or has no ``SPACING`` value in the LEF, and when the
GDS cannot be read.

``--self-test DIR`` (``make check-spacing-test``, in ``make ci``) writes two
small layouts and checks them. The bad one holds five gaps: two M3 line ends
16 nm apart (edges of 18 nm), two M3 corners 8 nm apart on both axes, an M2
line end 10 nm from the side of a wire, a 14 nm notch inside one M2 shape, and
two M2 pin shapes 17 nm apart. The good one holds the same shapes at 18 nm,
and two overlapping M3 shapes. The self-test passes only if the bad layout
fails with three places on M2 and two on M3, the good one passes, and the good
one with an added M3 path of zero width fails as not judged.

The check measures the kit's basic spacing only. Spacings that depend on width,
run length or line ends (the LEF's end-of-line, corner and width-table rules)
are left to the router's checker and the sign-off deck.


Test runs
---------

No database with a clock tree and no GDS exist yet, so the checks were run on
these inputs:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Input
     - Contents
   * - ``build/flow/place.odb``
     - placed database of the early runs with a stand-in for the HTDF engine
       (its 40,077 um2 at 53.3% are those of run 2), no clock tree
   * - ``build/flow/pdn.odb``
     - grid stage of the full RTL, cells not yet placed
   * - scratch tree
     - ``place.odb`` with a stock tree and a small hold repair, made only to
       exercise the checks (see below)
   * - scratch GDS
     - a top cell with arrays of three kit cells and shapes on M2 to M7 and
       V1, V2 and V6, written with KLayout

The scratch tree read the slow-corner libraries as the flow stages do,
``constraints/func.sdc`` and the platform's ``setRC.tcl``, and ran
``set_wire_rc -clock -layer M5``,
``clock_tree_synthesis -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx12_ASAP7_75t_L -sink_clustering_enable``,
``repair_clock_nets``, ``detailed_placement`` and
``repair_timing -hold -max_buffer_percent 2``. Hold repair inserted 1,737
buffers and ended at -2.3 ps. The tree builder put the SRAMs and clock gates
on its own macro tree, as it does by default.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - ``place.odb``
     - scratch tree
     - ``pdn.odb``
   * - ``clk`` tree
     - none
     - 1,071 buffers, 17 levels, 16 clock gates
     - not run
   * - ``clk`` registers (ps)
     - not measurable
     - 6,851 pins, max 650.3, min 471.7, mean 550.0, skew 178.5
     - not run
   * - SRAM clock pins (ps)
     - not measurable
     - 18 pins, max 670.8, min 543.7, mean 606.4, skew 127.1
     - not run
   * - ``cfg_clk`` registers (ps)
     - not measurable
     - 78 pins, max 71.7, min 70.9, mean 71.3, skew 0.8
     - not run
   * - SRAM offset to its driving registers (ps)
     - not measurable
     - -68.8 to +98.6, mean +23.1
     - not run
   * - insertion, limit 350 ps
     - FAIL, no clock tree
     - FAIL, 670.8 ps
     - not run
   * - SLVT, LVT, RVT
     - 18.6%, 28.7%, 52.7% of 84,613
     - 18.2%, 28.8%, 52.9% of 88,128
     - 17.4%, 14.0%, 68.6% of 139,355
   * - utilization
     - 53.3% (start 51.8% from ``pdn.odb``)
     - 53.9%
     - 51.8% as the start
   * - placed standard cells
     - 84,613
     - 88,128
     - FAIL, not placed
   * - flops, clock gates, ties
     - 6,929, 16, 1
     - 6,929, 16, 1
     -
   * - clock buffers, dummy loads
     - 0, 0
     - 1,080, 698
     -
   * - hold, repair and port buffers
     - 0, 16,767, 273
     - 1,737, 16,767, 273
     -

The clock buffer count of 1,080 covers both clocks (1,071 on ``clk`` and 9
on ``cfg_clk``). It equals the 1,078 ``clkbuf`` and ``delaybuf`` cells of the
tree builder and two wire buffers that were added on clock nets after it.
The insertion figures were the same with parasitics read from a SPEF that the
scratch database wrote from the same estimate, which exercises the
``CHECK_SPEF`` path. The worst sink (``u_luma_line_narrow_2``, 670.8 ps)
equals the maximum of ``report_clock_latency``.

The two utilization databases come from different RTL and different
floorplans (75,129 and 93,340 um2 of core), so their growth of 1.6 points only
shows how the check reports. ``place.odb`` records its own start of 51.8%,
which gives the same growth over its own floorplan.

The stock tree misses the 350 ps cap by 321 ps, and the SRAMs are clocked on
average 23 ps after their driving registers instead of 50 ps before them.
These figures come from a scratch tree on the stand-in RTL, not from the
flow, and they show what the clock-tree stage must change. They are not
results of the block.


Failing runs
------------

Each check was run on a bad input and failed with exit status 1.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Check
     - Bad input
     - Output
   * - insertion
     - ``place.odb``, no clock tree
     - ``clk tree: 0 buffers, 16 clock gates, 0 buffer levels`` and
       ``FAIL clock clk has no clock tree in build/flow/place.odb``
   * - insertion
     - the scratch tree
     - ``max 670.8 ps over 6869 clk registers and macros, limit 350 ps FAIL``
   * - insertion
     - ``PLATFORM_DIR`` set to a folder without libraries
     - ``FAIL cannot read the libraries: no files matched glob pattern ...``
   * - Vt mix
     - ``place.odb`` with every logic cell swapped to its SLVT master by
       ``swapMaster``
     - ``slvt share 100.0% of 84613 cells, limit 35% FAIL``
   * - utilization
     - ``build/flow/synth.odb`` as the placed database
     - ``FAIL build/flow/synth.odb has no core area``
   * - utilization
     - ``build/flow/floorplan.odb`` as the placed database
     - ``FAIL 139355 instances in build/flow/floorplan.odb are not placed``
   * - utilization
     - a limits file with ``utilization_pct = 50``
     - ``placed 53.3%, start 51.8% (plan 52%), growth +1.6 points, limit 50% FAIL``
   * - cell counts
     - ``build/flow/floorplan.odb``
     - ``FAIL 139355 standard cells in build/flow/floorplan.odb are not placed``
   * - GDS layers
     - the scratch GDS with one M8 rectangle (80/0) in the top cell
     - ``shapes 1 on 80/0 M8 FAIL``
   * - GDS layers
     - the scratch GDS with one V7 square (75/0) in a cell placed 12 times
     - ``shapes 12 on 75/0 V7 FAIL``
   * - GDS layers
     - the scratch GDS with one M9 label (90/251)
     - ``shapes 1 on 90/251 M9 FAIL``
   * - GDS layers
     - the kit's standard-cell GDS, 212 top cells
     - ``FAIL ... has 212 top cells, name one with --top``
   * - spacing
     - the self-test's bad layout
     - ``M2 ... 3``, ``M3 ... 2`` and ``check_spacing: FAIL, 5 gaps under the limit``
   * - spacing
     - run 30's routed database streamed from a folder other than
       ``build/flow``, where the KLayout technology file's relative LEF paths
       did not resolve, so the wires lost their widths
     - ``cannot judge: M3 has 1244610 paths of zero width (streamed without the
       LEF's wire widths)``, the same on M2 and M4 to M7, and ``check_spacing:
       FAIL, 1827 gaps under the limit, 6 layers not judged``
   * - spacing
     - the routed GDS of the flow's stock ``gcd`` design on ASAP7, which has no M7
     - ``cannot judge: M7 has no shapes in the top cell`` and
       ``check_spacing: FAIL, 0 gaps under the limit, 1 layers not judged``
   * - floorplan, grid stage (``CHECK_STAGE=grid``)
     - the floorplan database of a clean clone of 5002d0f, which has no grid yet
     - ``FAIL the highest supply strap is on level 0, not M7``
   * - floorplan, grid stage
     - that clone's grid database with one narrow chroma line-buffer macro turned to R180 and left unfixed
     - ``FAIL u_chroma_line_narrow_0 is R180, not R0 or MY``, its pair 16.8 um apart, and eight rows inside
       its halo (11 failures)
   * - floorplan
     - ``CHECK_STAGE=routed``
     - ``FAIL CHECK_STAGE is routed, not placed or grid``

The scratch GDS without the added shapes passed. The Vt mix check passed on
``place.odb``, the scratch tree and ``pdn.odb``. The floorplan check at the grid
stage passed on the unchanged grid database of the same clone (14 checks, with
placed utilization and chains printed as not judged).


Not checked
-----------

The insertion check has not passed on any input, because no tree yet meets the
cap. On run 10's extracted layout it reads 354.5 to 572.2 ps to the registers
and 326.6 to 478.7 ps to the macros (FAIL). The Vt mix (12.4% SLVT, PASS),
utilization (53.9%, start 51.8%), cell counts (159,149 cells, 14,680 hold
buffers) and the GDS check (no shape on V7, M8, V8 or M9, PASS) ran on the same
layout; ``runs/run10_second_full_pass.rst`` gives the figures. The floorplan
check first counted the fillers of the final database as placed logic and
failed at 95.8%; it now leaves them out. On run 11's extracted layout the
insertion check reads 352.5 to 546.5 ps to the registers and 329.7 to 482.5 ps
to the macros (FAIL), and the Vt mix (12.4% of 159,231 cells), utilization
(53.9%), cell counts (14,665 hold buffers), GDS check and floorplan check (33
of 33) pass or report as before (``runs/run11_clean_make_signoff.rst``). The figures of ``place.odb``
above are of the stand-in RTL, and none of the scratch figures belongs in the
run table.

On run 30's GDS (layout of fb04277, detailed routing bounded to round 2) the
spacing check finds 10,831 places under the limit on M2 to M7 (FAIL); the run
record gives them by layer (``runs/run30_routed_spacing_fb04277.rst``).
