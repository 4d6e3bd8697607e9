Gloucester-DBF integration notes
================================

Gloucester-DBF is delivered as one flat hard block, ``gloucester_dbf``, to be
placed in the video decoder between reconstruction and the ALF. You get its
GDS, LEF, Liberty, netlist, SPEF and SDC. These notes give what the chip and
the rest of the decoder must provide. The ports are described in the
`interface <interface.rst>`__ and the design in the
`specification <specification.rst>`__.


Placement and pins
------------------

The block is a rectangle of 1.6:1 with the long side east-west. The outline
is not yet frozen. Its goal is the die of the first freeze, 391.014 x
246.240 um (96,283.3 um2). The RTL of af6bd97 still sizes it from its cell
area to 426.600 x 268.380 um (CI of af6bd97), so plan for the goal and
expect the final figure in these notes at release. Its macros stand
along the north and south edges. The reconstruction links enter from the
west, the loop-filter link leaves to the east, the register port is on the
north edge, and the clock, reset and test pins are in the middle of the
south edge. The `interface <interface.rst>`__ gives the edge and layer of
every pin, and the LEF abstract places them there.

The block routes signals on M2 to M7 and its grid on M1, M6 and M7. The
product's stack has no metal above M7, so no chip wiring can cross the block.
You must route around it.


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Clock
     - Frequency
     - Use
   * - ``clk``
     - 1.0 GHz
     - The decoder's core clock, also used by reconstruction and the ALF
   * - ``cfg_clk``
     - 125 MHz
     - Asynchronous to ``clk``, no phase relation needed
   * - both, test
     - 100 MHz
     - Scan shift and capture from the tester

The insertion delay of ``clk`` inside the block is at most 350 ps, from the
pin to every flop and macro clock pin. Reconstruction and the ALF exchange
data with the block on single-cycle paths, so you must balance your clock
tree to their registers against the insertion delay of the block, which the
Liberty view carries. The uncertainty assumed inside the block is 30 ps for
setup and 8 ps for hold on ``clk``, and 240 ps on ``cfg_clk``.

In scan capture your tester must never pulse ``clk`` and ``cfg_clk`` in the
same capture cycle. Give the two clocks capture cycles of their own (two
clock groups in your pattern generator), or pulse one of them only. With
``test_mode`` high the register port's synchronizers are bypassed, so
``cfg_clk`` registers feed ``clk`` registers directly and the other way round,
and the ``cfg_clk`` tree is about 200 ps shorter than the ``clk`` tree. On a
shared edge those paths would race, and the capture constraints do not check
their hold, because the rule above excludes it. In scan shift both clocks
may pulse together, since no chain crosses between the two domains.


Port timing
-----------

The block is constrained with the external delays below, relative to the clock
of each interface at the block's pin. Inputs are driven by a
``BUFx4_ASAP7_75t_R`` and every output sees 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 35 15 25 25

   * - Interface
     - Clock
     - Input delay
     - Output delay
   * - ``recon_*``
     - ``clk``
     - 400 ps
     - 400 ps
   * - ``alf_*``
     - ``clk``
     - 450 ps
     - 450 ps
   * - ``reg_*``
     - ``cfg_clk``
     - 3.2 ns
     - 3.2 ns

``rst_n``, ``cfg_rst_n`` and ``test_mode`` are asynchronous and are bounded
only by the synchronizers behind them.


Reset sequencing
----------------

``rst_n`` resets the core on ``clk`` and ``cfg_rst_n`` the register port on
``cfg_clk``. Both are active low and may be asserted and released at any
time, because each is synchronized in its clock domain. Each needs its clock
running and lasts at least 4 cycles of that clock (4 ns and 32 ns).

At power-up you must assert both resets together and hold both for at least
32 ns with both clocks running. After that the two can be used alone. A core
reset alone empties the block, and reconstruction must then start again with
the first unit of a picture. A port reset alone leaves the picture running.
The exact edges at the ports are given in the `interface <interface.rst>`__.

``test_mode`` bypasses the reset synchronizers for scan and must be low in
normal operation.


Power and IR drop
-----------------

The chip's grid feeds the block on M7, at the ends of the block's M7 straps
along its north and south edges. Those points are the sources of the block's
IR analysis. The block is held to a static drop of 2.5% per rail
(17.5 mV at 0.7 V) from its feed points to its cells, with 6 mW for each
256x256 macro and 2 mW for each 256x64. The drop in the chip's grid down to
the feed points adds to the block's. You must therefore take the block's
share out of the chip's total budget and hold your own grid to the rest.

The grid is sized for 132 mW at the typical corner, 68 mW of macros and
64 mW of cells, about 189 mA per rail (specification, Power grid). The
measured figure is reported by the sign-off run.


Hand-off views
--------------

``make views`` writes the views of the final layout into ``build/views/``,
in one OpenROAD process for each corner and for each mode. ``make
check-views`` then checks them against each other, against the layout and
against the `interface <interface.rst>`__. ``make signoff`` runs both among
its own checks.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - File
     - Content
   * - ``gloucester_dbf.gds``
     - Layout. The SRAMs are empty cells of their names, because the kit's
       fakeram has an abstract only.
   * - ``gloucester_dbf.lef``
     - Abstract: the die as its size, the signal pins on their edges, the
       supply pins at the ends of the M7 straps, and M1 to M7 obstructed
       over the whole die
   * - ``gloucester_dbf_SS.lib``, ``gloucester_dbf_TT.lib``,
       ``gloucester_dbf_FF.lib``
     - Timing model of each corner in the functional mode, with ``VDD`` and
       ``VSS`` as supply pins
   * - ``gloucester_dbf.v``
     - Final netlist with the scan chains
   * - ``gloucester_dbf_pg.v``
     - The same netlist with its supply connections
   * - ``gloucester_dbf.spef``
     - Extracted parasitics
   * - ``gloucester_dbf_func.sdc``, ``gloucester_dbf_shift.sdc``,
       ``gloucester_dbf_capture.sdc``
     - Constraints of each mode

Each timing model gives the setup and hold of every input and the
clock-to-output delay of every output against its clock (``clk`` or
``cfg_clk``), with the insertion delay of the block's clock tree included.
The insertion delay itself is given on each clock pin as
``min_clock_tree_path`` and ``max_clock_tree_path``, so you can balance your
tree against it. The models are written from the functional constraints
without their port driver, since the timing tool would otherwise count the
driver's delay into every arc. Your own drivers and loads then apply. In the
functional mode ``scan_en`` and ``test_mode`` are held low and have no arcs,
nor have the unread inputs that the sign-off configuration lists.
``rst_n`` and ``cfg_rst_n`` have a setup arc only, because their hold check
is cut.

The constraints of each mode are the committed SDC as the timing tool reads
it on the final layout. The port budgets refer to a register clock pin near
the mean clock arrival (``-reference_pin``), so you need no script of the
flow to read them.

``make check-views`` compares the following and prints each comparison:

- the ports, their directions and widths in the interface's port table,
  the netlist, the abstract, each Liberty file and the SPEF
- the supply pins of the abstract, the Liberty files and the netlist with
  supplies
- the abstract's size and pins against the die outline, pin shapes and
  pin labels of the GDS
- every pin of the abstract inside the die, on the edge and layer of the
  interface's pin table, and M1 to M7 obstructed
- the arcs of every port at each corner, and the same arcs at all three
  corners
- in each mode's constraints, both clocks, only ports of the netlist, and
  no script or variable of the flow

A missing file or a section that cannot be read fails the check.


Seven-layer stack
-----------------

The block is built and checked on a seven-layer ASAP7 stack, which
``flow/make_platform.tcl`` generates from the installed platform of
OpenROAD-flow-scripts. ``make platform`` runs it, or you can run it
yourself:

.. code-block:: sh

   tclsh flow/make_platform.tcl $FLOW_HOME/platforms/asap7 build/platform/asap7_7layer
   tclsh scripts/check_stack.tcl build/platform/asap7_7layer

It copies the platform and removes M8, M9, V7 and V8 from three places.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - File
     - Removed
   * - ``lef/asap7_tech_1x_201209.lef``
     - The layers V7, M8, V8 and M9, and every via and via rule that names
       one of them (``VIA78``, ``VIA89``, ``VIA9Pad``, ``M8_M7``,
       ``M9_M8``, ``Pad_M9``)
   * - ``openRoad/make_tracks.tcl`` and ``setRC.tcl``
     - The router's tracks on M8 and M9, and the resistance of V7 and V8
   * - ``rcx_patterns.rules``
     - The extraction patterns of levels 8 and 9. The layer count goes from
       10 to 8 and the pad level is renumbered from 10 to 8.

Nothing else changes. The cell libraries, Liberty files, GDS, KLayout
technology and the kit's DRC and LVS decks are the installed ones, so the
decks still apply. The kit's V9 and pad layer stay in the technology LEF,
directly above M7, and the block draws nothing on them.

``make check-stack`` checks the copy: no removed layer is named in the
technology LEF, the tracks or the resistances, M1 to M7 are routing layers,
the extraction rules count as many metals as the LEF, and each sheet
resistance is the kit's. It runs in ``make signoff`` among the own checks,
where ``scripts/check_gds_layers.py`` also fails on any shape on V7, M8, V8
or M9 in the GDS.


What the decoder must provide
-----------------------------

HTDF return path
~~~~~~~~~~~~~~~~

In the standard, intra prediction reads neighbours that the HTDF has already
filtered. This block applies the HTDF but has no port that returns filtered
samples to reconstruction. The decoder's reconstruction therefore needs the
HTDF-filtered right column and bottom row of every filtered CU from
elsewhere, or its intra prediction will not match the standard. This is an
open system item.

Stream limits
~~~~~~~~~~~~~

The block supports a subset of the main profile. You must keep the stream
within it:

- CTUs of 64x64 only. A 128x128 CTU is not supported.
- Pictures up to 7,680 x 4,320, with width and height multiples of 8.
- One set of deblocking offsets and one mode per picture. Slices of one
  picture must not signal different alpha or beta offsets.
- The default chroma QP mapping of the main profile. A signalled chroma QP
  table is not supported.

Coding records
~~~~~~~~~~~~~~

The decoder fills each record from its state, and the block trusts it.
Note these points:

- ``cu_qp`` is the QP that the standard keeps for the block for deblocking,
  which is the CU QP when QP deltas are enabled.
- The motion bits compare reference pictures and the motion vectors before
  decoder-side refinement, as the standard's ADDB boundary strength does.
  With ``sps_addb_flag`` clear the standard compares reference indices
  instead, so the decoder must fill the bits with the test of the mode in
  use.
- ``nofilt_left`` and ``nofilt_top`` must follow the slice and tile
  boundary flags as the standard defines them. The reference decoder's
  handling of tile boundaries does not match the flag, so do not copy its
  behaviour.
- ``chroma_edge_left`` and ``chroma_edge_top`` follow the decoder's chroma
  tree, which differs from the luma tree in intra regions coded with
  separate trees.
- The HTDF availability bits follow the standard's availability of
  neighbouring samples (decoded earlier, same tile), including its test of
  the lower-left and lower-right neighbours at row y+h+w-4 of a CU at
  (x, y) of size w x h.
