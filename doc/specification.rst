Gloucester-DBF specification
============================

Gloucester-DBF is the in-loop filter stage of the EVC main-profile decoder in
an 8K TV SoC. It sits in the decoder's single pipe between reconstruction and
the adaptive loop filter (ALF). Reconstructed 10-bit 4:2:0 samples arrive in
64x64 units, together with 64 bits of coding information for every 4x4 block.
The block applies the Hadamard transform domain filter (HTDF) to the luma
coding units (CUs) that the standard selects, deblocks the luma and chroma
edges, and sends the filtered picture to the ALF. It runs at 1.0 GHz and is
closed flat on a seven-layer ASAP7 stack.

The arithmetic, tables and edge rules are those of ISO/IEC 23094-1 (the
deblocking filter process and the Hadamard transform domain filter of the main
profile), as the EVC reference decoder implements them. Edges are scheduled in
cross-shaped groups of four 4x4 blocks, following "A Dual-Mode Deblocking
Filter Design for HEVC and H.264/AVC" (IEICE Trans. Fundamentals, 2013),
sections 3.1 to 3.4. Ports, formats and registers are given in the
`interface <interface.rst>`__, and what the chip must provide in the
`integration notes <integration.rst>`__.


Data flow
---------

.. code-block:: text

   recon_sample --> sample_link_in --+
                                     +--> fill --> bank (phase A) <--> htdf_engine
   recon_info ----> info_link_in ----+                |
                                                      | phase B
                                                      v
      line buffers <--> buffer_access --> transpose_stage <--> edge_decision
                                               |    ^
                                               v    |
                                luma_edge_filter, chroma_edge_filter
                                               |
                                               v
                                       sample_link_out --> alf_sample

   reg_* (cfg_clk) --> register_port --> unit_control (clk)

Every unit passes through two phases on one bank of the working buffer. In
phase A the fill pairs each coding record with its three sample beats and
writes the block into the bank, while the HTDF engine follows the fill in
decoding order and filters the selected CUs in place. In phase B the
deblocker reads the unit back as windows of four blocks, filters the vertical
and then the horizontal edge of each window in staging registers, and sends
the window to the output link as soon as it is final. The line buffers carry
the bottom block row of each unit to the unit below, and margin stores carry
the right block column to the unit on the right.

The two banks alternate, so phase A of one unit overlaps phase B of the unit
before it. All logic runs on the core clock ``clk`` except the capture stage
of the register port, which runs on ``cfg_clk``.

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - Unit
     - Modules
     - Job
   * - Links
     - ``sample_link_in``, ``info_link_in``, ``sample_link_out``
     - Two-entry skid buffers with registered ready and valid
   * - Buffer access
     - ``buffer_access``, ``fill_path``
     - Fill, bank arbitration, phase B reads, line-buffer and margin
       access, corner registers, top-ring fetch for the HTDF
   * - HTDF engine
     - ``htdf_engine``, ``htdf_lane``
     - HTDF of the selected CUs, one 4x4 block at a time
   * - Edge decision
     - ``edge_decision``
     - Boundary strength, QP, alpha, beta and tc for each edge segment
   * - Edge filters
     - ``luma_edge_filter``, ``chroma_edge_filter``
     - Eight lines per cycle, per-line decisions and filtering
   * - Staging
     - ``transpose_stage``
     - Window gather, vertical pass, transposed horizontal pass, drain, and
       the row pass of non-ADDB mode
   * - Control
     - ``unit_control``, ``register_port``
     - Picture and unit sequencing, bank states, counts and errors,
       register file and its clock crossing
   * - Wrappers
     - ``sram_256x256``, ``sram_256x64``, ``clock_gate``,
       ``synchronizer``, ``reset_synchronizer``
     - Kit macros and cells


Units, blocks and coordinates
-----------------------------

A sample is 10 bits, unsigned. A unit is one 64x64 luma CTU with its two 32x32
chroma blocks, and unit (n, m) covers luma columns 64n to 64n+63 and rows 64m
to 64m+63. Only 64x64 CTUs are supported. A block is a 4x4 luma block with its
2x2 Cb and 2x2 Cr samples. Its position in the unit is (bx, by), each 0 to 15,
and its index is ``16*by + bx``. Position -1 stands for the block column to the
left of the unit (the left margin) or the block row above it (the top
margin).

The samples of a block are held as two vectors.

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Vector
     - Bits
     - Sample (row r, column c) at
   * - Luma
     - 160
     - ``[10*(4*r+c) +: 10]``, r and c 0 to 3
   * - Chroma
     - 80
     - Cb at ``[10*(2*r+c) +: 10]``, Cr at ``[40 + 10*(2*r+c) +: 10]``,
       r and c 0 or 1


Phases and banks
----------------

Unit k of the stream uses bank k mod 2. A bank is one ``sram_256x256`` (the
wide macro) and one ``sram_256x64`` (the narrow macro), and it moves through
four states.

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - State
     - Meaning
     - Left when
   * - FREE
     - Holds nothing
     - Phase A of the bank's next unit starts
   * - FILL
     - Phase A (fill and HTDF)
     - Every block is written and the HTDF has finished the unit's last CU
   * - READY
     - Waits for the deblocker
     - Phase B of the previous unit has finished
   * - DRAIN
     - Phase B (deblocking and drain)
     - The unit's last window and line-buffer word are written

Phase A of a unit can start only when its bank is FREE, so at most two units
are inside the block at a time and the input links stall until a bank is
free. The HTDF visits the unit in decoding order, which is not the raster
order of the windows, so phase B must wait until phase A has finished. The
second bank lets the next unit fill meanwhile.

Phase A of unit (n, m) reads the HTDF top ring, columns -1 to 64 of luma row
64m-1, which phase B of units n-1, n and n+1 of the row above writes into the
line buffer. The bank rule orders phase B of every unit at least two places
earlier in the stream, and column -1 is kept from the previous unit's ring
(section on line buffers). Two cases are left. In a picture one unit wide the
unit above is the previous unit, so phase A waits for that unit's phase B to
finish. In the first column of a picture two units wide, unit (1, m-1) is the
previous unit, and column 64 is taken from the HTDF engine's bottom row store
instead, which still holds row 63 of that unit when the ring arrives. Phase A
then does not wait.

The picture size, mode and offsets that a unit uses are taken at the start of
its picture and carried with the bank through both phases, so a register
write does not change a unit in flight. Phase A of a picture's first unit
begins in the cycle in which the fill holds the picture's first record or
beat and finds the unit's bank FREE. The fill takes the set at that edge and
sizes the unit from it in the next two cycles, in which no other unit can
claim the bank, and the bank then moves to FILL. A ``COMMIT`` made while the
picture waits for a bank therefore applies to that picture. The take also
includes a ``COMMIT`` that the register port executes at the same edge
(``commit_write``), so that this ``COMMIT`` is not carried over to the next
picture.


Working buffer
--------------

A block holds 16 luma and 8 chroma samples, 240 bits, so one wide word holds
one block and a bank holds one unit of 256 blocks at address
``16*by + bx``. The margins are not kept in the bank. They come from the line
buffers, the margin stores and the corner registers.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Macro
     - Bits
     - Content
   * - wide
     - ``[159:0]``
     - Luma vector, unfiltered after the fill and HTDF output once the HTDF
       has written the block
   * - wide
     - ``[239:160]``
     - Chroma vector
   * - wide
     - ``[247:240]``
     - CU decoding index within the unit, used for the non-ADDB edge order
   * - wide
     - ``[255:248]``
     - Zero
   * - narrow
     - ``[39:0]``
     - Luma row 0 of the block as received and unfiltered (read by the
       HTDF of the block above)
   * - narrow
     - ``[63:40]``
     - Compact record, 24 bits

The compact record keeps what phase B needs of the 64-bit coding record.
It takes 256 x 24 = 6,144 bits per bank in the narrow macro. No edge results
are stored, because boundary strength and the filter tests are worked out in
phase B from the records and the samples.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Meaning
   * - 1:0
     - ``pred_mode``
     - 0 inter, 1 intra, 2 IBC
   * - 2
     - ``cbf_luma``
     - The CU has a coded luma residual
   * - 3
     - ``ats``
     - Inter ATS is used in the CU
   * - 9:4
     - ``cu_qp``
     - CU QP, 0 to 51
   * - 10
     - ``left_first``
     - The left neighbour precedes this block in decoding order
   * - 11
     - ``mv_left``
     - Motion differs from the left neighbour
   * - 12
     - ``mv_top``
     - Motion differs from the top neighbour
   * - 13
     - ``mv_right``
     - Motion differs from the right neighbour
   * - 14
     - ``nofilt_left``
     - The left edge is a slice or tile boundary that is not filtered
   * - 15
     - ``nofilt_top``
     - The same for the top edge
   * - 16
     - ``cu_edge_left``
     - The left edge of the block is a CU edge (``blk_x`` equals ``cu_x``)
   * - 17
     - ``cu_edge_top``
     - The top edge of the block is a CU edge (``blk_y`` equals ``cu_y``)
   * - 18
     - ``chroma_edge_left``
     - The left edge of the block is an edge of its chroma block
   * - 19
     - ``chroma_edge_top``
     - The top edge of the block is an edge of its chroma block
   * - 23:20
     - zero
     -

A margin block (bx or by equal to -1) is the Q block of several edges that
the unit filters, and these edges are decided from its record:

- In ADDB mode, the vertical edges of the top margin, in luma rows 60 to 63
  and chroma rows 30 and 31 of the unit above (section on row split), and
  the horizontal edges of the left margin, in column 15 of the unit on the
  left, from the edge above block (-1, 0) down.
- In non-ADDB mode, the vertical luma edges of rows 62 and 63 in row -1, and
  the horizontal edges of column -1, from the edge above block (-1, 0) down.

A margin block's compact record is therefore rebuilt from its 16-bit
line-buffer record (section on line buffers) as below. The rebuilt record
enables exactly the edges that the 16-bit record marks, and gives the motion
bit that the block's decoding order selects.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Compact record bits
     - Value for a margin block
   * - ``[9:0]``
     - ``[9:0]`` of the 16-bit record
   * - ``left_first``
     - 1, so the left edge takes its motion bit from ``mv_left``
   * - ``mv_left``, ``mv_top``
     - Bits 11 and 13
   * - ``mv_right``
     - 0
   * - ``cu_edge_left``, ``cu_edge_top``
     - Bits 10 and 12
   * - ``chroma_edge_left``, ``chroma_edge_top``
     - Bits 14 and 15
   * - ``nofilt_left``, ``nofilt_top``
     - The inverse of bits 10 and 12
   * - ``[23:20]``
     - 0

A ``nofilt`` bit set where the luma edge bit is clear also disables the
chroma edge, which is correct because an edge of a chroma block is always a
CU edge.


Line buffers
------------

The line buffers hold the bottom block row (by = 15) of the units in the unit
row above, for the full picture width of 7,680 luma samples, which is 1,920
block columns. A line-buffer word is 320 bits, a narrow word above a wide one
(``{narrow[63:0], wide[255:0]}``), and a pair is one wide and one narrow macro
at the same address. Block column c counts across the picture from 0.

.. list-table::
   :header-rows: 1
   :widths: 18 22 25 35

   * - Store
     - Macros
     - Block column c
     - Word content
   * - Luma
     - 4 pairs, k = 0 to 3
     - word w = c >> 1, pair w >> 8, address w & 255
     - Luma of block 2(c >> 1) in ``[159:0]`` and of block 2(c >> 1)+1 in
       ``[319:160]``
   * - Chroma
     - 2 pairs, k = 0 and 1
     - word w = c >> 2, pair w >> 8, address w & 255
     - Chroma of block 4(c >> 2)+i in ``[80*i +: 80]``
   * - Edge records
     - 2 narrow macros, k = 0 and 1
     - word w = c >> 2, macro w >> 8, address w & 255
     - 16-bit record of block 4(c >> 2)+i in ``[16*i +: 16]``

The luma store needs 960 words and the chroma and edge-record stores 480 each,
which leaves addresses 192 to 255 of luma pair 3 and 224 to 255 of chroma pair
1 and edge-record macro 1. Addresses 192 to 223 of luma pair 3's narrow macro
hold column 63 of the HTDF output (section on ring stores).

The 16-bit record keeps bits ``[9:0]`` of the compact record and six edge
flags. Each edge flag is already qualified by its ``nofilt`` bit, and the
motion bit of the left edge is resolved when the record is written, so that
a margin block needs neither its neighbours' records nor its decoding order.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Bits
     - Content
   * - 1:0
     - ``pred_mode``
   * - 2
     - ``cbf_luma``
   * - 3
     - ``ats``
   * - 9:4
     - ``cu_qp``
   * - 10
     - The left edge is a luma edge to filter: ``cu_edge_left`` set and
       ``nofilt_left`` clear
   * - 11
     - Motion bit of the left edge: ``mv_left`` when ``left_first`` is set
       or the block is in block column 0 of its unit, else ``mv_right`` of
       the left neighbour
   * - 12
     - The top edge is a luma edge to filter: ``cu_edge_top`` set and
       ``nofilt_top`` clear
   * - 13
     - ``mv_top``
   * - 14
     - The left edge is a chroma edge to filter: ``chroma_edge_left`` set and
       ``nofilt_left`` clear
   * - 15
     - The top edge is a chroma edge to filter: ``chroma_edge_top`` set and
       ``nofilt_top`` clear

The windows and the row pass pack the record in the same way, for the line
buffer and for the margin store.

The left margin of a unit is column bx = 15 of the previous unit. It is kept
in the spare words in two sets, chosen by unit parity, so that a unit can
read the column of the previous unit while it writes its own into the other
set.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Store
     - Set s at address
     - Word k holds
   * - Luma pair 3
     - 224 + 8s to 231 + 8s
     - Block (15, 2k) in ``[159:0]``, block (15, 2k+1) in ``[319:160]``
   * - Chroma pair 1
     - 224 + 4s to 227 + 4s
     - Blocks (15, 4k) to (15, 4k+3)
   * - Edge-record macro 1
     - 224 + 4s to 227 + 4s
     - Records of blocks (15, 4k) to (15, 4k+3)

Phase B of unit n writes its bottom row into the block columns that held
the row above, including block column 16n+15, which unit n+1 still needs as
the corner block (-1, -1) of its top margin. Phase B of unit n therefore keeps
that block (luma, chroma and the compact record rebuilt from its 16-bit
record) in a corner register when it reads its top margin. In the same way phase A keeps luma sample
(64n+63, 64m-1) for the HTDF top ring of unit n+1, and the HTDF engine keeps
sample (64, 64m-1) in its bottom row store for unit (0, m) of a picture two
units wide.

Row split
~~~~~~~~~

In ADDB mode, with ``sps_addb_flag`` set, the horizontal edge at luma row
64(m+1) has rows 64m+60 to 64m+63 as p3 to p0. The horizontal edge at row
64m+56 reads rows 64m+52 to 64m+59 and changes at most rows 64m+53 to 64m+58,
so no horizontal edge of unit (n, m) changes its rows 60 to 63. Their vertical
edges must be filtered before the edge at row 64(m+1), because the standard
filters all vertical edges of the picture before any horizontal one. Rows 60 to
63 are therefore stored after the HTDF and before deblocking, and the unit
below filters their vertical edges and then the edge at its row 0. For chroma
the same holds with rows 30 and 31 of the unit (p1 and p0), which the chroma
edge at row 28 neither reads nor changes. The split in non-ADDB mode is given
in the section on that mode.


HTDF
----

Selection
~~~~~~~~~

The HTDF filters a luma CU in place, before deblocking, when
``MODE.htdf_enable`` is set and the standard's rule selects the CU. The rule
is that of the reference decoder's HTDF call and skip test. It works on the
slice QP, not the CU QP. Let w and h be the CU width and height. The tests are
applied in the order of the table, and the first that matches decides.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Condition
     - Result
   * - ``pred_mode`` is IBC
     - Not filtered
   * - Inter and ``cbf_luma`` is 0
     - Not filtered
   * - ``slice_qp`` is 17 or less
     - Not filtered
   * - w h is less than 64
     - Not filtered
   * - max(w, h) is 128 or more
     - Not filtered (cannot occur with 64x64 CTUs)
   * - Inter and min(w, h) is 32 or more
     - Not filtered
   * - Intra, w equal to h, and w 32 or more
     - Filtered with qp = ``slice_qp`` - 8
   * - Any other CU
     - Filtered with qp = ``slice_qp``

The table index is clip(0, 4, (qp - 16) >> 3) with an arithmetic shift. The
intra CU with no coded residual is filtered, which is where the rule differs
from filtering only blocks that have a residual.

Filter
~~~~~~

The filter builds a (w+2) x (h+2) block T with the CU in its middle and a
one-sample ring around it. Each ring sample comes from the picture as decoded
so far, which means already HTDF-filtered, when the matching availability bit
of the record is set. Otherwise it repeats the nearest edge sample of the CU.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Ring part
     - Bit
     - Sample when the bit is set
   * - Left column
     - LE
     - Picture column x-1
   * - Right column
     - RI
     - Picture column x+w
   * - Top row
     - UP
     - Picture row y-1
   * - Bottom row
     - none
     - Always the CU's row h-1
   * - Corners
     - UP_LE, UP_RI, LO_LE, LO_RI
     - (x-1, y-1), (x+w, y-1), (x-1, y+h), (x+w, y+h)

A 2x2 window is placed at each of the (h+1)(w+1) positions in T, so each CU
sample is covered by four windows. Each window goes through a 2x2 Hadamard
transform. The DC coefficient is kept, and each AC coefficient t with
\|t\| below the table's threshold is replaced by sign(t) times the table entry
at the rounded and shifted \|t\|. The inverse transform gives four terms, each
shifted right by 2 (floor) and added to the accumulator of its sample. The
output sample is clip(0, 1023, (acc + 2) >> 2). The table and its thresholds
are the standard's, as the reference decoder lists them for the five
indices.

Engine
~~~~~~

The engine works on one 4x4 block at a time, in raster order inside each
selected CU and in decoding order over the CUs. Every window of a CU is issued
once, by the block that holds its top left sample. A block in the CU's top
block row also issues the windows on the row above the CU, and a block in its
left block column those on the column to the left, so a block issues 16, 20 or
25 windows. The lanes take ``HTDF_LANES`` windows a cycle, one slot, and a
block takes as many slots as its windows need. The sixteen inner windows go
first, column by column in the order 0, 2, 1, 3, then the row above, and the
column on the left last, so that the slots which wait for a ring sample of the
CU decoded before come as late as possible. A block's last slot also adds the
partial sums that the block before it wrote, so every block must take at least
two slots. That holds up to 15 lanes, and the engine accepts 6 to 12:
``htdf_engine`` stops elaboration with ``$fatal`` for any other count. At 16
lanes an inner block would take one slot and read those sums in the cycle in
which they are written.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Block
     - Windows
     - Slots, 7 lanes
     - Slots, 8 lanes
     - Slots, 9 lanes
   * - Inside the CU
     - 16
     - 3
     - 2
     - 2
   * - Top block row
     - 20
     - 3
     - 3
     - 3
   * - Left block column
     - 20
     - 3
     - 3
     - 3
   * - Top left block
     - 25
     - 4
     - 4
     - 3

A window adds its four terms to the samples under it. The block accumulates
its own 16 samples and the partial sums of the row and the column just outside
it. The partial sums of the column on the right go to the next block in a
register. Those of the row below go into a chain of 16 entries, which the
block below reads as many blocks later as the CU is wide. A block is therefore
final after its own last slot and is written to the bank at once. The blocks
between load and bank write are kept in three entries. The patch holds one
block, and because every block takes two or more slots and its last slot
leaves the lanes four cycles after it issues, at most two more are in the
lanes. A block loaded at the edge at which the oldest one leaves takes that
one's entry.

A lane works in three cycles: the forward transform, the table, and the
inverse transform. With z0 the DC coefficient and m1 to m3 the AC
coefficients after the table, the inverse transform is a butterfly that forms
z0 + m1, z0 - m1, m2 + m3 and m2 - m3 once and adds or subtracts them for the
four outputs.
Each own sample of the block has an accumulator that adds every slot as it
leaves the lanes. The four windows over a sample give it four outputs, but
windows that no block kind issues in the same slot share one term, which
takes the output of whichever of them the slot holds. The accumulator adds
its terms and its old value in carry-save rows and one adder. With the
column order above, the windows at diagonal corners of a sample lie in
columns of different parity and seldom share a slot. At 9 lanes an own
sample adds two terms, except samples (1, 1) and (1, 2), which add three,
and a partial sum one or two, 46 terms in all where four for each own sample
and two for each partial sum would be 82. The terms are found at
elaboration for any lane count. The accumulator takes the rounding
offset of 2 in place of its old value at the block's first slot, and the
partial sums from the block above and the block on the left with the last
slot, when the block before has finished. The output register rounds and
clips it one cycle after the last slot. The partial sums of the row below and
the column on the right are added as their slots arrive in the same way.
Before its shift, a window output is 4 times its sample plus
the change that the table makes to each of the three AC coefficients, at most
103 each (table index 4), which sets the widths below.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Value
     - Bits
     - Range
   * - Lane output, one sample of a window
     - 12
     - -78 to 1,100
   * - Own sample with the offset of 2
     - 14
     - -310 to 4,402
   * - Partial sum of a sample outside the block (one or two outputs)
     - 14, 13 in the chain and the column to the right
     - -156 to 2,200

The engine keeps a queue of 16 CUs announced by the fill. While four or
fewer entries are free, the fill stops taking records and
``recon_info_ready`` stays low.

A selected CU's block is read once from the bank and written once with its
filtered luma (chroma unchanged). The narrow word of the block below is read
once. A CU that is not selected passes through. Its border blocks are read
once to update the ring stores and are not written.

Ring stores
~~~~~~~~~~~

The ring samples come from stores that are addressed by the sample's
position. A store answers only where the decoding order makes its content
certain, and a sample that no store holds is read from the bank with its
block (a fallback read).

.. list-table::
   :header-rows: 1
   :widths: 18 52 15 15

   * - Store
     - Content
     - Addressed by
     - Flops
   * - Top row
     - Row 63 of the unit above, columns -1 to 64, taken when the top ring
       arrives. In the first column of a picture two units wide, column 64
       is copied from column 0 of the bottom row store, which then still
       holds row 63 of the previous unit.
     - Column
     - 660
   * - Bottom row
     - The bottom row of the latest CU written in each column 0 to 63
     - Column
     - 640
   * - Left unit
     - Four block rows of column 63 of the unit to the left, read back from
       the luma line buffer, each entry tagged with its block row
     - Block row, two low bits
     - 180
   * - Right columns
     - One column of four samples per block row, the right column of a CU
       whose right neighbour is not yet decoded, tagged with its block column
       and marked open until the block it faces leaves
     - Block row
     - 736
   * - Left columns
     - The same for the left column of a CU whose left neighbour is not yet
       decoded, and the left column of one block held until the last block
       of its row leaves
     - Block row
     - 781
   * - Spare columns
     - One more column per block row, of either side, tagged with its side
       and block column and marked open in the same way
     - Block row
     - 752
   * - Corners
     - For the latest CU whose top is block row k, the samples above its top
       left and top right corners, with its block columns. A filtered CU
       keeps them from its patch as its top blocks issue, and a CU passed
       through from the bottom row store before its bottom row covers them.
       The sample above a CU's first column is held until its top right
       block issues.
     - Block row
     - 490

Decoding goes from top to bottom within every column, because split-unit
coding order only swaps left and right. When a CU at (x, y) is filtered,
every sample above it in its columns is decoded and none below it, so the
lowest decoded sample of column c, x <= c < x+w, is the ring sample
(c, y-1), and the bottom row store holds it without a tag. The same argument
covers a corner whose side is not decoded: with UP_LE set and LE clear,
(x-1, y-1) is decoded and (x-1, y) is not, so (x-1, y-1) is the lowest
decoded sample of its column. The top row and the left unit belong to other
units and do not change during the unit.

Column 63 of every unit leaves the engine with the blocks of block column 15,
and the next unit reads it back in block-row order, because its blocks in
block column 0 are visited from top to bottom. The engine writes rows 0 to 3
of column 63 of block row k into bits ``[39:0]`` of the narrow macro of luma
pair 3 at address 192 + 16s + k, where s is the unit's parity, and a block of
block column 15 waits in the output register until that write is taken. The
next unit reads set 1 - s. It fetches block rows Y-1 to Y+2 around the lowest
block row that its blocks in block column 0 can still need (Y-1 for the block
in block row Y), and a left ring sample counts as found once its entry holds
its block row. A sample that is still on its way keeps the slot waiting, and
no fallback read is made for it.

A decoded side column and the corners beside it are where coding right to
left makes the latest write ambiguous. Within one block row the decoded
blocks form runs, and each edge between a decoded run and one not yet
decoded is a column that a later CU reads: the right column of a run for the
CU on its right, the left column for the CU on its left. The split-unit flag
is signalled only for 64x32, 64x16 and 32x16 nodes and is inherited below
them, and the unit's own vertical split is coded left to right. The order
along one block row is therefore set by at most two nested choices, that of
the unit's vertical split or of a 64-wide node and that of a 32x16 node
inside it, and the row has at most three of these edges, either two right
columns and one left or one right and two left. The ``right_first_pairs``
picture has three in the block rows of each pair while the pair's left CU is
filtered: the right column of the left 16x64 part, and the left and right
columns of the pair's right CU. Without the signalling rule a block row could
have seven.

The engine keeps a right column, a left column and a spare column for every
block row, each tagged with its block column, and a sample is taken only when
the tag is the one the CU needs. The left ring reads the right column and the
spare column of its rows, the right ring the left column and the spare
column. A column is open until the block that it faces leaves the engine,
and a right column at the picture's right edge stays open to the end of the
unit. A new column goes to the entry of its side unless that entry holds an
open column, and then to the spare entry unless that holds an open column
too. With at most three open columns in a block row, two of one side, no
column is replaced while a CU beside it still needs it. One whose flag is
cleared in the cycle of the write can be replaced, which can cost a fallback
read for a corner below it (12 in one unit at most in the pictures played).
Each column is written once in a unit, so a write never finds its own tag. A
closed column stays until it is replaced, because the CU below its neighbour
may still read its lowest sample as a corner.

The blocks of a CU leave in raster order, so the CU's first block in a row
leaves before its last block in that row has read the left column of the CU's
right neighbour. The left column of a first block that is not also the last
of its row is therefore held in a register and written when the row's last
block leaves. For the same reason the sample above the first column of a CU
wider than one block is held until its top right block saves the corners,
because that block may still read the start corner that an earlier CU left in
that block row.

The sample above a corner whose side is decoded comes from the neighbour with
the same top, which is the latest CU with that top until a CU further along
the same row is decoded, or else from the columns of the block row above. A tag miss while a block of an earlier CU is still between load
and write waits, because that block may write the sample. Otherwise the
block that holds the sample is read from the bank.

.. list-table::
   :header-rows: 1
   :widths: 35 25 40

   * - Ring sample
     - When
     - Source
   * - Row above
     - CU at the unit's top
     - Top row
   * - Row above, inside the CU's columns
     - Below the unit's top
     - Bottom row
   * - Corner above
     - Side not decoded
     - Bottom row (top row at the unit's top)
   * - Corner above
     - Side decoded, below the unit's top
     - Corners, else the columns of the block row above
   * - Column on the left and its lower corner
     - CU at column 0
     - Left unit (also the corner above)
   * - Left column and its lower corner
     - Otherwise
     - Right or spare columns, with their tags
   * - Right column and its lower corner
     - Always
     - Left or spare columns, with their tags
   * - Any ring sample
     - Its block is in the output register or the last fallback read
     - That register
   * - Any ring sample
     - No store holds it
     - Fallback read of its block

Whether the output register or the fallback register holds a neighbour block
of the patch is kept in one flop per neighbour block and register. Each flop is
loaded from the position that the patch takes at that edge and the block that
the register holds after it, so the slot issue and the load of the next block
start from flops.

The top and bottom rows share one set of reads. The CU's top block row chooses
the top row at the unit's top and the bottom row elsewhere, for all 66
columns, before the six reads at the patch's columns. The stores other than
the left unit are flops because each is read at six positions in the cycle in
which a block's ring is completed, often a few cycles after the output stage
wrote the samples that it reads, and because the macros that could hold them
are busy when the read is needed. In phase A the wide working-buffer macro
already carries the fill write, the block read and the block write in the 3
cycles of a block, and the narrow macro carries the fill write and the read of
the block below (0.49 to 0.57 of the phase). The 18 macros are fixed. The next
table gives the reason for each store.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Store
     - Why it is kept where it is
   * - Top row
     - Its line-buffer macros are busy with phase B of the unit before at
       the start of phase A (the luma line buffer has one address for all
       pairs), and the first CUs of the unit need the ring at once. It is
       therefore fetched whole at the start, or during the unit before.
   * - Bottom row
     - Written by the bottom blocks of every CU and read by the CU below,
       often within a few cycles, so a read would wait for the write before
       it. A unit of 8x8 CUs writes 128 bottom blocks and completes 128 top
       rings of three block columns each, 256 to 512 accesses against the
       330 to 390 cycles that the narrow working-buffer macro leaves free.
       Bits ``[39:0]`` of the block below are free once that block's CU has
       been read, but a write there must also carry the compact record in
       ``[63:40]``, and the fill may not yet have written the word.
   * - Right, left and spare columns, corners
     - Written as a CU's edge blocks leave and read by the next CU on that
       side, which is often the very next CU, so a macro read would stand
       in every such ring.
   * - Left unit
     - Written a whole unit before it is read and read in block-row order, so
       four entries hide the read latency. The line buffers are idle in
       most cycles of phase A (port occupancy), and luma pair 3's narrow
       macro takes the engine's accesses in cycles in which no line buffer
       is accessed and no ring word waits. The wait for every line buffer,
       and not only for pair 3, keeps phase B's paths to that macro's pins
       as short as to the other line-buffer macros, because they share one
       address.

The fallback read uses a cycle of the wide macro, and the table below counts
how often it is needed (commit 2a95e36, counted in a Verilator build with
a monitor that is not kept). The ``make rate-pictures`` pictures give the same
counts with ``MODE.addb`` set and clear, because the HTDF runs in phase A.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Run
     - Fallback reads
   * - ``workload``
     - 0
   * - ``suco``
     - 10
   * - ``narrow_bigcu``
     - 10
   * - ``htdf`` (2 of them in ``htdf_pairs``)
     - 7
   * - ``random_trees`` (``make rate-pictures``)
     - 55 in 16 units, at most 11 in one
   * - ``random_intra_suco``
     - 26 in 16 units, at most 4 in one
   * - ``intra_8x8``, ``right_first_pairs`` and both strip pictures
     - 0

Most of the misses are corners above a CU that a closed column of the block
row above would give, after a later column of that row has replaced it. The
others are side columns in the random coding trees of the bench and of
``random_trees``, which set the split-unit flag on vertical splits where the
standard does not signal it, so that a block row can have more than three
open columns.

The engine is over its budget by about 3.6 times, with 51,447 generic cells at
9 lanes (commit 2a95e36, ``make unit-cells``). The nine lanes take about
15,800 of them, and each lane's three gain tables about 500. The engine's own module, without its lanes, has
35,817 cells. On commit 470d70c, before the output and fallback registers shared
their select, the CU queue with its three reads took about 1,800 of its cells,
and those registers' paths into the patch and into the lanes about 1,000 each.
The ring stores take 4,239 flops (table above) and the accumulators and
partial-sum chain about 1,250. At 8 lanes the ``htdf`` run still fails
(commits e9caef8 and 470d70c), with 1,001 cycles in unit (2, 0) of
``htdf_extremes`` and 1,029 in unit (2, 1) of ``htdf_ring``, because the top
left block of every CU takes four slots. A 4x16 or 16x4 CU then takes 13
engine cycles against the fill's 12, and an 8x8 CU as many as the fill, so the
engine cannot make up its waits. The steps are recorded in
``runs/unit_cells.rst``, and the section on the cell budget gives the counts
of every unit.


Deblocking
----------

Windows
~~~~~~~

Window (i, j) of unit (n, m) covers luma columns 64n + 8i - 4 to 64n + 8i + 3
and rows 64m + 8j - 4 to 64m + 8j + 3. It is made of the four blocks
(2i-1, 2j-1), (2i, 2j-1), (2i-1, 2j) and (2i, 2j), and it holds the matching
4x4 Cb and 4x4 Cr samples. Its centre is a point of the 8x8 luma grid, so the
window holds 8 rows of the vertical edge at x = 8i and 8 columns of the
horizontal edge at y = 8j, crossing at its centre like the cross unit of the
reference paper (section 3.1).

The windows of a unit are visited in raster order, j outer. In a unit that is
not in the last unit column, i runs from 0 to 7. In the last unit column, i
runs from 0 to W/8, where W is the clipped unit width, so that the window
beyond the picture's right edge flushes its last columns. The range of j
follows the same rule with the clipped unit height.

Each window goes through three steps:

#. Gather. The four blocks are read (wide and narrow word from the bank, the
   margins from the line buffers, margin stores and corner register).
#. Filter. In one cycle the vertical edge at x = 8i is filtered over 8 luma
   rows (two segments of 4 rows) and 8 chroma lines (4 Cb and 4 Cr rows). In a
   later cycle the horizontal edge at y = 8j is filtered over 8 luma columns
   and 8 chroma lines, taken as a transposed view of the same staging
   registers.
#. Drain. The window is sent in 12 beats (8 luma rows and 4 chroma beats).

The horizontal pass takes the vertical results from the staging registers,
not from the bank. Filtering costs no bank access of its own, because each
block is read once for the drain whether or not its edges are filtered. A
skipped edge therefore only gates its filter clock. The clock of a filter
stage is gated off when none of its segments is enabled. With
``MODE.deblock_enable`` clear no segment is enabled, and the windows pass
through unchanged.

Independence in ADDB mode
~~~~~~~~~~~~~~~~~~~~~~~~~

In ADDB mode luma and chroma edges lie on the 8x8 luma grid. The luma filter
reads 4 samples and changes at most 3 on each side of an edge, and the
chroma filter reads 2 and changes 1. The vertical luma edge at x = 8i thus
reads columns 8i-4 to 8i+3, which are the columns of window i, and
changes columns 8i-3 to 8i+2. The neighbouring edges at 8i-8 and 8i+8 change
columns up to 8i-6 and from 8i+5, outside the window. The same holds for
rows, and for chroma with 2 samples on a 4-sample chroma grid.

Each sample that the horizontal edge of a window reads is therefore changed
only by the vertical edge of the same window, and after the horizontal edge no
other edge changes any sample of the window. Each window is final after its two
filter cycles and no write-back to the bank is needed. This gives the
standard's picture-level result (all vertical edges, then all horizontal edges)
in any window order.

Edge rules
~~~~~~~~~~

The standard filters only CU edges, and in ADDB mode only those on the 8x8
grid. Chroma is filtered only on the edges of chroma blocks. These are the CU
edges, except where the standard codes luma and chroma in separate trees. An
intra or IBC region whose split would give luma CUs of fewer than 64 samples
keeps one chroma block for the whole region, so a luma edge inside it has no
chroma edge. For example, two intra 8x4 CUs from a 16x4 region have a luma
edge at their common x on the 8x8 grid and no chroma edge there.

A window filters a luma segment only when the following hold, with P the
block on the left or above and Q the block on the right or below. A chroma
segment takes the same conditions with Q ``chroma_edge_left`` or
``chroma_edge_top`` in place of the CU edge bit.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Edge
     - Conditions
   * - Vertical, x = 8i
     - Picture column of the edge above 0, Q ``cu_edge_left`` (always true at
       i = 0), Q ``nofilt_left`` clear, bS above 0. The motion bit is Q
       ``mv_left`` when Q ``left_first`` is set or i = 0, and P ``mv_right``
       otherwise.
   * - Horizontal, y = 8j
     - Picture row of the edge above 0, Q ``cu_edge_top`` (always true at
       j = 0), Q ``nofilt_top`` clear, bS above 0. The motion bit is Q
       ``mv_top``.

The motion bit comes from whichever of P and Q was decoded second, because
only the later block's record can describe its motion against the earlier
one. The ``nofilt``
flags carry the slice and tile boundary rules, which the decoder works out.

The boundary strength of a segment is the first match in this table.

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - Condition on P and Q
     - bS
   * - Either is intra, and the edge is a unit edge (i = 0 for a vertical
       edge, j = 0 for a horizontal one)
     - 4
   * - Either is intra
     - 3
   * - Either is IBC
     - 3
   * - Either has ``cbf_luma`` or ``ats`` set
     - 2
   * - The motion bit is set
     - 1
   * - Otherwise
     - 0

The segment QP is (P ``cu_qp`` + Q ``cu_qp`` + 1) >> 1. For luma,
indexA = clip(0, 51, qp + ``alpha_offset``) and
indexB = clip(0, 51, qp + ``beta_offset``), and alpha, beta and tc are the
standard's ADDB table entries at these indices (tc at indexA and bS), scaled
to 10 bits. Alpha and beta are scaled by 4, and tc by 2. For each chroma
component the QP is first mapped through the main profile's default chroma QP
table after adding ``cb_qp_offset`` or ``cr_qp_offset`` (clipped to -12 to
57), and the chroma tc is the table entry plus 1, scaled by 2. The offsets
are signed. Where the reference decoder wraps a negative offset to a large
unsigned value, the block follows the standard's signed arithmetic.

Each line is filtered only when bS is above 0 and
\|p0 - q0\| < alpha, \|p1 - p0\| < beta and \|q1 - q0\| < beta. The luma filter
with bS 4 is the strong filter, which can change p2 to q2. With bS 1 to 3 it
changes p0 and q0, and p1 or q1 where the side's own activity test passes.
The chroma filter changes p0 and q0. Every output is clipped to 0 to 1023.

Filters
~~~~~~~

Each filter takes eight lines in one cycle (``valid_in`` or ``row_in``) into
its output register, the luma filter's lines as p3 to q3 and the chroma
filter's as p1 to q1. A row transfer returns all eight lines two cycles
later, so the row pass can send one every cycle. The ADDB logic (line tests,
sums, delta clips and strong results) serves four lines a cycle, because a
window transfer comes at most one cycle in eight. An ADDB transfer is
therefore decided in two halves: lines 0 to 3 (the first luma segment, the
first two chroma segments) from ``lines_in`` as it comes, and lines 4 to 7 in
the next cycle from the sample registers, with the words of their segments
held from the transfer. Lines 0 to 3 reach the output register two cycles
after ``valid_in``, lines 4 to 7 three cycles after it, and ``valid_out``
rises with the second half.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Transfer
     - ``valid_out`` after
     - Rule for the caller
   * - ADDB (``valid_in`` with an enabled segment)
     - 3 cycles
     - No transfer in the next cycle. ``lines_in`` and ``param_in`` are read
       only in the cycle of ``valid_in``.
   * - Row pass (``row_in``)
     - none, result 2 cycles later
     - Never in the cycle of ``valid_in``.

The staging registers wait for ``valid_out`` of both filters before the next
pass, so a window takes one cycle more in each pass than with a latency of
two. The windows of a unit still hide behind the drain's 12 beats, and a
unit's interval grows by one or two cycles in ADDB mode (``make
rate-pictures`` on commit ab7fe39: 1,000 cycles at the corner of a 256x256
picture of 8x8 intra CUs, against 998 before). A block's vertical result
reaches the horizontal decision 4 cycles after the vertical launch, within
the architecture's 8. The sample, decide and output registers are each
clock-gated, the output register in two halves, and a window's transfer with
no enabled segment loads none of them.

Each segment of ``param_in`` is a word of the edge decision. The filters
read alpha and beta as multiples of 4, as the edge decision scales them, so
the bits below and above the table entries must be zero.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Bits
     - Field
   * - 0
     - Segment enabled
   * - 3:1
     - bS
   * - 11:4
     - tc, scaled by 2 (the filters use bits 10:4)
   * - 21:12
     - beta, scaled by 4: the table entry in bits 18:14, zero in bits 21:19
       and 13:12
   * - 31:22
     - alpha, scaled by 4: the table entry in bits 31:24, zero in bits 23:22

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Stage
     - What it forms
   * - Decide
     - The line tests, and three sums of each luma line (one of each chroma
       line) of the half. For a segment with bS 1 to 3 they are the
       normal filter's deltas before clipping. For bS 4 the same adders form
       the strong filter's common terms, p2 + p1 + p0 + q0, q2 + q1 + q0 +
       p0 and p1 + p0 + q0 + q1, each plus its rounding 2 (for chroma the
       strong p0), scaled to the same register bits. A row transfer loads the
       row pass's samples in place of p1 to q1.
   * - Apply
     - The clipped deltas and their sums, the strong results from the three
       terms, and the four-tap filter of a row transfer, then the select into
       the output register

A test compares the magnitude of each difference once. A negative
difference is taken as its complement, which is one less than its
magnitude, so its bound is one less too. The alpha and beta tests compare
only the quarter of the magnitude with the table entry, and there the bound
drops by one only where the two low bits of the difference are zero. The
delta clips compare magnitudes in the same way against the clipping bounds
of the segment.

The four-tap filter is formed in the apply stage alone, because the row
pass's horizontal luma lines (4 to 7) and every chroma line reach the filter
late in the cycle. Its p1 and q1 step shares an adder with the normal
filter's delta1, and half the inner step takes one adder for both signs. Its
p0 and q0 steps share their adders with the normal filter's delta0, one
adder for each direction of each sample, with the mode selecting the operand
from the start of the cycle and the sign selecting the result late. The
four-tap sum, and for luma p1 - q1, are formed with both signs in parallel,
to take their magnitudes without a negation on the path to the output
register. Each output sample takes its stepped value through one select
driven by registered bits, and each p0 and q0 adder clips only on the side
of its own direction, because its result is taken only when the sample
moves that way. The strong filter's full p2 and short p0 of a
side share one sum, because a side takes only one of the two forms. A row
transfer returns p3, p2, q2 and q3 of a luma line as they came, whatever
``param_in`` holds.


Output order and picture edges
------------------------------

The output follows the windows, so it is shifted 4 luma rows and columns up
and left (2 for chroma) from the unit grid. The last 4 luma rows of a unit
leave with the unit below, and its last 4 columns with the unit on the right.
At the picture's left and top edges the first window reaches 4 samples
outside the picture, and at the right and bottom edges the flush windows do.
Samples outside the picture are sent as 0. The beat format and the last-beat
marker are given in the `interface <interface.rst>`__.

A clipped unit in the last column or row is filled with only the blocks
inside the picture. Its windows use the clipped size, and blocks outside the
picture are not read.


Throughput and port occupancy
-----------------------------

Phase A is set by the input link, which delivers a block in 3 beats, 768
cycles for a full unit. With 8 or 9 HTDF lanes an 8x8 CU takes the engine
12 or 11 cycles against the fill's 12 (slots in the engine section), and the
engine ends about one CU block row after the fill. Phase B is set by the
output link. A window needs 12 beats, so a full unit of 64 windows drains in
768 cycles, and the gather and the two filter cycles of the next window hide
behind the drain. The unit interval is the longer of the two phases.

A unit's interval is the number of ``clk`` cycles from the last output beat of
the unit before to its own, with both input links offering every cycle and
``alf_sample_ready`` high.

The figures below come from the cycle model (``python3 model/cycle_model.py``),
which follows the earlier schedule of 3 engine cycles per block with
single-port macros, links that never stall and HTDF ring samples that are
always found in registers. They are
estimates, not measurements. The ``workload`` case is 8x8 intra CUs with every
edge filtered, and ``bigcu`` is 64x64 intra CUs, where the HTDF of a CU's last
block row cannot start before the CU is complete.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Phase
     - Cycles
   * - Phase A, unit of 8x8 intra CUs (``workload``)
     - 784
   * - Phase A, unit of 64x64 intra CUs (``bigcu``)
     - 868
   * - Phase B, full unit (64 windows)
     - 772
   * - Phase B, full-size unit in the last column or row (72 windows)
     - 869
   * - Phase B, full-size unit in the last column and row (81 windows)
     - 977

The interval of a unit is the longer of its two phases, 784 cycles for an inner
unit of ``workload`` and 868 for one of ``bigcu``, and at most 977 at the
picture's corner. In the model every case stays within the limit of 1,000
cycles per unit, and so does the RTL at the picture's edges: ``make
rate-pictures`` measures 987 cycles for a unit of the last column and 999
for the corner unit of a 256x256 picture of 8x8 intra CUs, and 998 for the
corner with random coding trees (commit 9febccc, design review L-11).
An 8K picture is 120 units wide, so the flush windows of the last unit column
add less than 1% to the average. The ``workload`` run of the testbench measures
922 cycles per unit on the RTL (commit 9febccc) for its 256x128 picture, where the model gives
862 as the average over the same eight units. Both figures include the flush
windows of the last unit column and row, which weigh far more in a picture four
units wide than in an 8K picture.

The ``suco`` run of the testbench also plays ``suco_strips``, a 256x192 picture
whose units are each four 64x16 strips of 4x16 intra CUs with a coded residual.
The 64x16 and 32x16 nodes are coded right first, and the smaller nodes, which
cannot signal the flag, inherit it, so every strip is decoded right to left.
The picture is sent once with ``MODE.addb`` set and once with it clear. The run
prints the interval of every inner unit except the first unit of each picture,
and fails if a unit sent with the flag set is above the limit. ``make
rate-nonaddb`` builds the same testbench with Verilator and holds the units
sent with the flag clear to the limit as well. The inner units take 791 to 826
cycles with the flag set and 869 to 903 with it clear (design reviews R3-1 and
R3-2).

Each phase uses one bank, and phase A of a unit runs beside phase B of the
unit before it on the other bank. The table gives the accesses to each macro
in one full unit and the fraction of the phase's cycles that they take, for
the worst unit of ``workload`` and ``bigcu``. A line-buffer pair is used by a
unit when the pair holds that unit's block columns, and luma pair 3, chroma
pair 1 and edge-record macro 1 also hold the left-margin store. The other
line-buffer macros see no access during that unit, and the bank of the
other phase belongs to the neighbouring unit.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Macro
     - Phase A
     - Phase B
     - Accesses in phase B
   * - Working buffer wide, bank of the phase
     - 768 (0.98, ``bigcu`` 0.88)
     - 256 (0.33)
     - every block read once
   * - Working buffer narrow, bank of the phase
     - 384 to 496 (0.49 to 0.57)
     - 256 (0.33)
     - every block read once
   * - Luma line buffer, pair of the unit's columns
     - 9 (0.01)
     - 16 (0.02)
     - 8 reads of the top margin, 8 writes of row 15
   * - Luma line buffer pair 3, margin store
     - 32 on the narrow macro (0.04)
     - 16 (0.02)
     - 8 reads, 8 writes
   * - Chroma line buffer, pair of the unit's columns
     - 0
     - 8 (0.01)
     - 4 reads, 4 writes
   * - Chroma line buffer pair 1, margin store
     - 0
     - 8 (0.01)
     - 4 reads, 4 writes
   * - Edge-record line buffer, macro of the unit's columns
     - 0
     - 8 (0.01)
     - 4 reads, 4 writes
   * - Edge-record macro 1, margin store
     - 0
     - 8 (0.01)
     - 4 reads, 4 writes

In phase A the wide macro carries one fill write, one HTDF read and one HTDF
write per block, 3 accesses in the 3 cycles that the link needs per block.
The phase A accesses of luma pair 3 are the HTDF's 16 writes and at most 16
reads of column 63 (ring stores), which were added after these counts and
are given from the design, not counted.
It is therefore the binding resource of the design. The narrow macro carries
one fill write per block and one HTDF read for each block with a block of the
same CU below it. In phase B of ADDB mode every block of the bank is read
exactly once, 225 for the windows and 31 for row and column 15, and nothing
is written back. The line buffers are almost idle.

With ``MODE.addb`` clear the row pass reads every block once more and writes
most of them back, and the line buffers carry the pass's row -1 and margin
words. The next table gives the same counts for an inner unit of
``suco_strips`` in its non-ADDB picture (phase A 807 cycles, phase B 902) and,
in parentheses, of the 256x256 picture of 8x8 intra CUs of the non-ADDB
throughput section (936 and 874). They were counted on the RTL at the macro
pins with a Verilator build of the testbench. Every line-buffer read takes
the luma, chroma and edge-record macros of its pair together. They were not
counted again after the row pass moved onto the window filters and began to
filter its vertical luma edges as the blocks arrive (commits e24b232 and
e0f47f8). Neither change adds or removes an access, because the pass reads and
writes the same words, and only the cycles in which it does so can move.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Macro, ``MODE.addb`` clear
     - Phase A
     - Phase B
     - Accesses in phase B
   * - Working buffer wide, bank of the phase
     - 768 (0.95; 0.82)
     - 721 (0.80; 0.82)
     - 256 pass reads, 225 window reads, 240 write-backs
   * - Working buffer narrow, bank of the phase
     - 448 (0.56; 384, 0.41)
     - 481 (0.53; 0.55)
     - one read with every wide read
   * - Luma line buffer, pair of the unit's columns
     - 9 (0.01)
     - 52 (0.06)
     - 35 reads, 17 writes
   * - Luma line buffer pair 3, margin store
     - 32 on the narrow macro (0.04)
     - 55 (0.06)
     - 31 reads, 24 writes
   * - Chroma line buffer, pair of the unit's columns
     - 0
     - 44 (0.05)
     - 35 reads, 9 writes
   * - Chroma line buffer pair 1, margin store
     - 0
     - 51 (0.06)
     - 31 reads, 20 writes
   * - Edge-record line buffer, macro of the unit's columns
     - 0
     - 44 (0.05)
     - 35 reads, 9 writes
   * - Edge-record macro 1, margin store
     - 0
     - 51 (0.06)
     - 31 reads, 20 writes

The 35 reads of the unit's columns are the pass's 17 blocks of row -1, the
windows' 15 top-margin blocks and 3 words for the corner register and the
rewrite of the left unit's column 15. The 31 margin-store reads are the
pass's 16 margin words and the windows' 15 left-margin blocks.

The HTDF's top-ring fetch (9 luma words, 8 in the last unit column) takes
only cycles in which phase B neither reads nor writes a line buffer. The
first and second units of each unit row fetch their ring when their phase A
starts, while the pass of the unit before reads its row -1. Every later unit
of the row has its ring fetched during the fill of the unit on its left, once
that unit's own ring has been handed over, and gets it in the cycle after its
phase A starts. The unit before that fill then lies in the same row, so its
phase B writes no word of the ring.

Before this early fetch, with ``MODE.addb`` clear, the fetch waited 15 to 17
cycles behind the pass's reads of row -1 and never behind a write. Its last
word was read 24 to 26 cycles after the unit started, in every unit below the
first unit row of both pictures. With ``MODE.addb`` set it waited 1 to 4
cycles. The wait lengthened phase A by about as much. An inner unit of 8x8
intra CUs filled in 921 cycles in the first unit row and 936 below it, and
one of ``suco_strips`` in 787 and 807. A unit whose ring is fetched early
fills in 921 and 787 cycles in every row, and the second unit of each row
still takes 936 and 807.

A ring sample that no store holds costs one more wide read in phase A, and
the slot that needs it waits for that read. The fallback request is set in
the cycle after the patch shows the miss, its data returns two cycles after
the grant, and the slot issues in the next cycle, reading the samples from
the fallback register. While the fill runs, the wide macro carries three
accesses in the three cycles of each block, so the engine cannot make up
such a wait before the fill ends. Units (1,0) and (2,0) of ``htdf_extremes``
hold the same CUs, small ones at the left edge, coded left to right in (1,0)
and right to left in (2,0). Phase A takes 802 cycles in (1,0), with no
fallback read, and 889 in (2,0), with 33 (commit 5eb3e2e, counted in a
Verilator build of the ``htdf`` run with a monitor that is not kept). Before the slot could issue from the
fallback register, phase A of (2,0) took 920 cycles and the unit 1,017
(design review L-12).
The measured intervals at each lane count that was built are below, for the
RTL of commit 62dcea3 with ``HTDF_LANES`` changed at the top. Every output
beat matched the model at each of them.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - ``HTDF_LANES``
     - ``workload``, average (last column, corner)
     - ``suco_strips`` inner units, flag set
     - ``bigcu`` inner unit
     - ``make rate-pictures``, worst unit
   * - 7
     - 954 (1,019, 1,031)
     - 862
     - 888
     - not run, ``workload`` already over
   * - 8
     - 918 (983, 998)
     - 862
     - 888
     - 999, 24 of 24 runs pass
   * - 9
     - 891 (920, 998)
     - 826
     - 888
     - 998, 24 of 24 runs pass

The rows give the figures of the commits named in this section. On
1f0c9d5 (CI), whose filters take an ADDB transfer in two halves, ``workload``
averages 892 cycles a unit at 9 lanes. On ceb6ae5 ``make rate-pictures``
plays eight pictures in both modes, among them right-first CU pairs and their
mirror image in 16x16 and 16x4 CUs and random intra trees in split-unit
order. Its worst unit is the corner unit of every picture with ``MODE.addb``
set, at exactly the limit of 1,000 cycles, and 998 with the flag clear.

At 7 lanes an 8x8 CU takes 13 cycles against the fill's 12, and the last
column and corner units of ``workload`` go over the limit. At 8 lanes
``workload`` holds it and the ``htdf`` run does not (below), so 9 is the
fewest lanes at which every picture played holds the limit. The testbench
takes the lane count that it expects in the ``VERSION`` register from the
default of ``HTDF_LANES`` in ``rtl/gloucester_dbf.sv``, the only place where a
build sets it. With that default at 8 on the RTL of 908d17b, ``resets`` reads
``0x00080001`` and passes, and the ``htdf`` run, which now holds its cases to
the limit, finds unit (2,1) of ``htdf_ring`` at 1,040 cycles and unit (2,0) of
``htdf_extremes`` at 1,035 (at 9 lanes 999 and 1,017). On the RTL of 5482e65
at 8 lanes they take 1,029 and 1,001 cycles, and the run still fails.

A picture one unit wide is the exception. Phase A of each unit waits for phase
B of the unit above, so the two phases no longer overlap, and at 9 lanes a
unit takes up to 2,000 cycles in both modes, the last unit included. The limit
applies to pictures at least two units wide. In a picture two units wide the
first unit of a row does not wait (design review R4-1), and every unit of the
128-wide pictures checked takes at most 998 cycles in both modes.

A picture whose last unit column is narrower than 64 samples is a second
exception. The narrow unit drains in a few hundred cycles, and phase A of the
next unit cannot start before the bank of the unit two places earlier is free,
so that unit's interval also covers most of its own phase A. At 9 lanes the
next unit and the narrow unit together take less than 2,000 cycles in both
modes. For fewer lanes no bound is given for either kind of narrow picture.

The architecture also bounds one loop. A block's vertical-edge result must
reach the horizontal-edge decision within 8 cycles. Here the horizontal pass
reads the staging registers that the vertical pass wrote, with no bank access
between, so the loop is the filter latency and its staging. Its length in
cycles is to be measured on the RTL.


Non-ADDB mode
-------------

With ``sps_addb_flag`` clear (``MODE.addb`` 0) the main profile uses a short
four-tap filter on every CU edge of the 4x4 grid. The block filters every
edge of a unit in a row pass at the start of phase B and writes the result
back, and the windows then drain the unit with every edge off. The output
order, the grid shifted by 4 luma samples and the beat format are the same
as in ADDB mode, so the ALF side sees no difference between the modes.

Filter
~~~~~~

The strength of a segment is a row of the standard's base deblocking table,
chosen by the first match below and indexed by QP. Rows 1 and 2 are row 0
less one and less two, floored at 0, and the entry is scaled by 4 for 10-bit
samples.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Condition on P and Q
     - Row
   * - Either is intra
     - 0
   * - Either has ``cbf_luma`` set
     - 1
   * - Either is IBC, or the motion bit is set
     - 2
   * - Otherwise
     - 3 (all zero, not filtered)

The differences from ADDB mode are these:

- The QP is the ``cu_qp`` of Q alone, and the alpha and beta offsets are not
  used.
- ``ats`` plays no part, and there is no strong intra case.
- The motion test compares reference indices, where ADDB mode compares
  reference pictures. Two indices that name the same picture differ here
  and match in ADDB mode, so the decoder must compute the motion bits with
  the test of the mode in use. The motion bit of a vertical edge is taken as
  in ADDB mode, from whichever of P and Q was decoded second.
- For chroma, QP plus offset is clipped to -12 to 57 and mapped through the
  chroma QP table, which can give -12 to 54. The reference decoder then
  reads outside the table row, so the block clips the mapped value to 0 to
  51 before the look-up.

A line p1 p0 | q0 q1 is filtered with the segment's strength and no activity
test. The filter changes all four samples for luma and p0 and q0 for chroma,
and its divisions truncate toward zero, unlike the arithmetic shifts of ADDB
mode.

Order
~~~~~

Luma edges lie at least 4 samples apart and an edge reads and writes 2
samples on each side, so luma edges in one direction do not interact. Chroma
edges can lie 2 chroma samples apart, and an edge reads c-2 to c+1 and writes
c-1 and c, so the result of two neighbouring chroma edges depends on their
order. The standard filters all vertical edges of the picture first and then
all horizontal edges. In each pass the CUs are visited in decoding order,
split units coded right to left included. In the vertical pass a CU filters
its left edge when its left neighbour has already been visited and its right
edge when its right neighbour has. The horizontal pass filters the top edge
of each CU.

Horizontal chroma pairs therefore always go top first, because the CU above
is always decoded first. Vertical chroma pairs go left first except where
split-unit coding reverses them. With right-first 4-wide intra CUs at
x = 12, 16 and 20 (QP 40, each at least 16 high), chroma columns 6 to 11 of
100, 100, 120, 110, 100, 100 become 100, 109, 111, 108, 102, 100 in the
standard's order and 100, 108, 112, 107, 103, 100 in position order. A
reversed chain can be as long as the unit (fifteen 4-wide CUs decoded right
to left).

The block takes the order from a CU decoding index. The fill numbers the CUs
of each unit from 0 in the order of their records, a CU starting at the
record whose block position equals its CU position, and stores the number in
bits ``[247:240]`` of the block's wide word. A vertical chroma edge is
filtered at the visit of the later of its two CUs, so its key is the larger
index of its two blocks, and the index of Q alone at the unit's left edge,
because the unit on the left was decoded earlier. Of two neighbouring edges
the one with the smaller key goes first, and the left one on equal keys,
which happens only when both belong to the visit of the CU between them.

A chroma block that covers several luma-only CUs is visited for chroma after
its last luma CU, and its blocks carry the indices of their own luma CUs.
This gives the same order, because those luma CUs are consecutive in
decoding order, so every other CU lies before or after all of them.

Row pass
~~~~~~~~

The pass works on block rows, from the top margin (row -1) to the unit's last
block row. It holds two rows of 17 blocks in registers, the current row and
the previous row, with the left-margin block in column -1 of each. The luma
of the current row is a chain that shifts by one block as each block
arrives, and everything else is held by column. The pass filters on the luma
and chroma filters of the windows, which are idle in non-ADDB mode because
the windows drain with every edge off.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Step
     - What happens
   * - Read
     - The current row's blocks are read in column order, from the bank, or
       for row -1 from the luma and chroma line buffers, the edge-record
       line buffer and the corner register. Column -1 comes from the margin
       store.
   * - Vertical luma edges
     - A vertical luma segment (4 lines) is filtered in the cycle after its
       right block arrives. Luma edges of one direction do not interact, so
       it needs no order. In that cycle the two blocks are at positions 0
       and 1 of the luma chain, and the segment is taken from there.
   * - Vertical chroma edges
     - A vertical chroma segment (2 Cb and 2 Cr lines) is filtered once its
       two blocks and the block on its right have arrived, because it may
       have to wait for that neighbour. A chroma edge waits for a neighbour
       that goes before it, and issues in the cycle in which the neighbour's
       result leaves the filter. In its own filter cycle it takes the one
       sample that both share from the neighbour's registered result. One
       segment is filtered per cycle.
   * - Horizontal luma edges
     - The luma edge between a column's previous-row and current-row blocks
       is filtered in the slot of the block on its right, three cycles after
       that block arrives, as the result of that block's vertical luma
       segment leaves the filter. The edge of column 15 follows in the next
       cycle.
   * - Horizontal chroma edges
     - The chroma edge of a column is filtered once both vertical chroma
       segments of the current block have left the filter, the leftmost
       ready column first, one column per cycle.
   * - Write back
     - Each block of the previous row goes back to the bank once its
       horizontal luma and chroma edges are done, the leftmost such block
       first, in cycles
       with no read of the pass. Row -1 goes back to the line buffers and
       its column -1 to the corner register. The margin block goes back to
       the margin store, and column 15 to the margin store of the next unit.
       The writes to the line buffers and margin stores go beside the bank
       accesses, in cycles in which no line buffer is read.
       The pick of each cycle is formed one cycle ahead, from the values that
       the registers take at the clock edge, and is registered, so the data
       select starts at flip-flops.
   * - Move
     - The current row becomes the previous row once every write of the
       previous row has left, and the next row is read. The end of the row
       is found one cycle ahead and registered, with one copy of the move
       enable for each column.

Lines 0 to 3 of the luma filter take the vertical luma segment, lines 0 to 3
of the chroma filter the vertical chroma segment, and lines 4 to 7 of both the
horizontal segment. In every cycle of the pass the filters load the lines that
the pass offers into their sample registers, without the decide stage, and
their apply stage forms the four-tap filter of the section above. A filter's
output register holds each result for a cycle before it goes into the row
registers. A segment counts as done as it leaves the filter, so every step
that reads a block whose result is still in an output register (the chroma
and horizontal picks, the write-backs, the line-buffer, corner and margin
words, and the move of the current row) takes the result from there.

The last block row of a unit that is not in the last unit row goes from the
row registers to the line buffer only, because no window of the unit reads it.
A window starts its reads once the block rows that it covers are written back,
or, for the row that the pass is writing back, once its own two block columns
of that row and, for the first window of a row, the margin word are written.
Its reads take the ports before those of the pass. The windows therefore
follow the pass less than one block row behind, and the drain runs at the
link rate from the first window row on. The row pass holds the corner, the
line buffers and the margin store words only in phase B, and writes each of
them before the first window that reads it. The corner block for the next unit
is read right after the first window, which has then taken this unit's
corner, because the pass later rewrites that line-buffer word with its own
last block row. A unit finishes once its last beat has left and its pass has
ended.

The bottom row overwrites the line words of the top margin, so the pass
holds it until the unit's first window row has read them. This matters when
the output link stalls long enough for the drain to fall behind the pass.

A unit of the last unit column that is not first in its row can start its
pass early. Its pass starts once its bank is READY, the pass of the unit
before has ended and that unit's windows have reached their last row. The
pass then takes its unit's record from the other bank, and every phase B
access names its bank. The early start is safe for this unit only. It writes
no column-15 margin word, so the margin set that the last windows of the unit
before read is left as it is. From their last row on, those windows read
neither the corner register nor any line-buffer word that the pass writes.
The unit's own windows start when its phase B starts, as before. Any other
unit would write its column 15 into the set that those windows still read.

The margin store holds two block rows of luma and four of chroma in one
word. The pass writes each final margin block as soon as it is final,
together with the final blocks above it in the word and the rows below it as
they were read. Those rows are column 15 of the unit on the left, which the
pass has not yet loaded, so the word must keep them unchanged. The pass
keeps one copy of the word. It reads the copy in the word's second block row
(block row 2k + 1 for luma, 4k + 1 for chroma), which comes before the
margin write of the word's first block row, and in the cycle after each
margin write the copy takes the final block from the row registers, which
hold it by then. Nothing else writes the word during the pass, so the rows
below stay as read.

In the last block row of a unit that is not in the last unit row, only luma
rows 60 and 61 are filtered vertically. Rows 62 and 63 go to the line buffer
as the HTDF left them, because the HTDF of the next unit row reads row 63,
and the unit below filters their vertical edges when it reads them as its
top margin. In row -1 only those two luma rows are filtered vertically, and
no chroma, because the unit above has already filtered its chroma rows.

In the rest of this section block i of a row is the block of column i - 1,
so the left-margin block is block 0 and column 15 is block 16. The luma
chain works because the blocks of a row arrive one at a time in that order,
17 to a row, and the next row is not read before the move. After k arrivals
block i (i < k) is at position k - 1 - i, and once the row is complete
block i is at position 16 - i, where the move takes it into block i of the
previous row. The row's luma is then read and written only near the head of
the chain:

- A vertical luma segment issues in the cycle after its right block i
  arrives, when blocks i and i - 1 are at positions 0 and 1, and its result
  lands two cycles later. At most two more blocks can have arrived by then,
  so block i is at position 0 to 2 and block i - 1 at 1 to 3. The result is
  merged there before the shift of a block that arrives in the same cycle.
- The horizontal luma edge above block i reads rows 0 and 1 of that block
  and rows 2 and 3 of the block above. The lower block's rows are final for
  it once the vertical luma segments at both its sides are done, and the
  right one lands in the slot of block i + 1, so the edge is issued in that
  slot and finds block i at position 1 to 3 with the landing result merged.
  Block 16 has no right edge in the unit, and in the last unit column, the
  only one where its horizontal edge is filtered here, it issues one cycle
  after its own slot, when no other slot can fall. The rows of the block above were final
  at the move, because the edge above that block changed only its rows 0
  and 1. The result lands two cycles later, with block i at position 0 to
  5.
- Luma edges of one direction do not interact, and luma and chroma samples
  are filtered apart, so filtering the horizontal luma edges in column order
  and apart from the chroma ones gives the same samples as the standard's
  order.

Positions 6 to 16 are therefore written only by the shift, on a clock gated
by arrivals, and no luma read or write of the current row selects among
columns. The chroma of the current row stays held by column, because a
chroma segment that waits for its right neighbour can be anywhere in the row
when it issues (a reversed chain can be the whole row), and the previous row
stays held by column, because its blocks go back in the order in which their
chroma edges finish. The pass gives the same samples as with both rows held
by column, and on the testbench every run ends each unit in the same cycle as
before.

The selects on the previous row and the current row's chroma reach only what
their step can use:

- A line word takes luma columns 2w + 1 and 2w + 2 and chroma columns
  4(w >> 1) + 1 to 4(w >> 1) + 4. One select of column pairs for luma and of
  column quads for chroma gives a line word whole, and the write-back takes
  its block from the same pair and quad, because a row goes either to the
  bank or to the line buffer.
- That select is driven by a registered index, held in nine copies: one for
  each luma row of the pair, one for each chroma block of the quad and one for
  the chroma block of the write-back. The write-back pick, the
  index and the flags of a block whose horizontal result is in a filter's
  output register are formed a cycle ahead from the next values of the
  arrivals, the done bits, the written bits and the row counters, and name
  the same block in the same cycle as a pick on the registers would. Within a
  row a column's horizontal tests change only as its block arrives, and a
  row move clears every column except after the last row, whose blocks have
  no horizontal edge left. A block that arrives in that cycle lies to the
  right of every block that can be ready, so its record, which comes late
  from the macros, enters only the last select of the pick. A late pick would
  otherwise reach the 240 bits of the bank write data through a select net
  spread across the band (run 26).
- The row ends once every column is settled, no segment is in the filters
  and every write has left. This is found from the next values of the done,
  written and issue bits and registered. A block of column 16 that arrives
  in that cycle is tested from its returned record, which enters the
  decision last. A move restarts the write steps, so a row never ends in the
  cycle after a move.
- The presence bits of each column's segments, the tests of the returned
  block count against each column, and the chain positions at which the
  vertical and horizontal luma results land and from which the horizontal
  luma lane reads are registered from the next values of the row counters.
  The picks and merges into the filter lines then start at flip-flops.
- The two blocks of a vertical chroma segment lie in the column pair that
  holds its left block or in that pair and the next column, so one select of
  three columns gives both.
- The order of two neighbouring vertical chroma edges is found when the
  block on the right of the right edge arrives, and the strength row of a
  vertical edge when its right block arrives. A horizontal pick selects the
  strength row that each column forms for its enable.

The pass keeps its data in the registers of the next table. They stay
flip-flops because in one cycle the pass can load a block at the head of the
chain, merge a vertical and a horizontal luma result, write a vertical and a
horizontal chroma result into different columns, read two blocks for the
vertical chroma pick, two for the horizontal chroma pick and one for the
horizontal luma edge, and read one for a write-back or two for a line word,
and the move copies the whole current row in one cycle. A macro word gives
one access a cycle, the bank's wide macro is already busy for 0.80 of phase
B, and a spare line-buffer word shares the single port of its macro with the
line words, the margin store and the HTDF's ring fetch.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Store
     - Contents
     - Bits
   * - Current row, luma
     - The luma chain of 17 blocks, newest first
     - 2,720
   * - Current row, by column
     - 17 blocks of chroma and 24-bit record. For each block also the
       strength row and the luma and chroma tests of the edge on its left,
       the row 0 strength of each chroma component, and whether the edge on
       its left goes before the edge on its right, all found as the blocks
       arrive, so that a pick starts from registers
     - 1,987
   * - Previous row
     - 17 blocks of luma, chroma and record, until each goes back
     - 4,488
   * - Luma arrivals
     - The column, record, CU index and order key of the last block to
       arrive and the strength row of the edge on its left, for the vertical
       luma segment and the tests of the next arrival
     - 48
   * - Luma slots
     - The slot of each arrival until its horizontal luma edge issues, the
       horizontal luma segment in the filter and its result stage, and a
       done bit for each column
     - 42
   * - Margin word
     - A copy of the margin word, read in its second block row, into which
       each margin write puts its final block a cycle later, and the enable
       of that cycle
     - 705
   * - Write-back pick
     - The picked column and its valid bit, nine copies of the select index
       of the write-back and line words, and whether the picked block's luma
       and chroma results are in the filters' output registers
     - 34
   * - Row control
     - The end of the row and a copy of the move enable for each column, the
       presence bits of each column's vertical luma, vertical chroma and
       horizontal segments, the tests of the block count against each
       column, and the decoded landing and lane positions in the chain
     - 99
   * - Right column
     - The column-15 blocks of a margin word for the next unit that are
       final before the word is written
     - 448

The left unit's bottom-row blocks of block columns 16n+12 to 16n+14, which
the pass reads back at its end to rewrite their line words with this unit's
margin block, are taken into columns 0 to 2 of the current row and the head
of the luma chain. Both are free by then.

Margins
~~~~~~~

The unit on the right still has to filter the vertical edge at its left
side, which changes luma columns 62 and 63 and chroma column 31. Every sample
of column 15 is therefore final only in the unit on the right, which also
drains it. The stores between units follow from this and from the footprint
of two samples on each side of an edge.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Store
     - Content written by unit (n, m)
   * - Margin store, for unit n+1
     - Column 15 after its vertical edges and before its horizontal edges,
       with luma rows 62 and 63 of block (15, 15) as the HTDF left them.
       Unit (n, m) filters no horizontal edge in column 15 unless it is in
       the last unit column.
   * - Luma line buffer, block row 15
     - Rows 60 and 61 final, rows 62 and 63 as the HTDF left them. Block
       column 16n+15 is rewritten by unit n+1.
   * - Chroma line buffer, block row 15
     - Row 30 final, row 31 after its vertical edges. Block column 16n+15 is
       rewritten by unit n+1.
   * - Corner register, for unit n+1
     - Block (15, -1) of the top margin after the vertical edge at x = 60 of
       luma rows 62 and 63
   * - Line buffer and margin store of unit n's own margins
     - Written back final for the windows of unit n

At the end of its pass, unit n+1 reads back the line-buffer words of block
columns 16n+12 to 16n+15 that unit n stored, replaces block column 16n+15
with its own final margin block (-1, 15), and writes the words again. A unit
in the last unit column filters and drains its column 15 itself, and a unit
in the last unit row filters all four rows of its last block row.

The luma edge at row 64(m+1) reads and writes rows 64m+62 to 64m+65, and the
edge at 64m+60 rows 64m+58 to 64m+61, so rows 60 and 61 are final after unit
(n, m), apart from columns 62 and 63. The chroma edge at unit row 32 reads
rows 30 to 33 and writes 31 and 32, and the edge at row 30 writes 29 and 30.
The split is exact because each line is decided from its own samples and the
footprint stays within two samples of the edge.

Throughput
~~~~~~~~~~

In phase B of an inner unit the bank's wide macro carries 721 accesses: the
pass reads every block once (256) and writes back every block but those of
its last block row (240, and 256 in the last unit row), and the windows read
225. The pass also reads 17 blocks of row -1 and 16 margin words from the
line buffers through the same read path, and the windows 31 margin and corner
blocks. The pass writes the line-buffer and margin words beside these
accesses. Before the first window can start, the pass must have read rows -1,
0 and 1 and written back the first blocks of row 0, about 67 cycles for 8x8
CUs and 89 for 4x16 CUs coded right to left.

The figures below are last-beat intervals measured on the RTL in non-ADDB
mode by ``make rate-pictures`` (CI of commit af6bd97), which plays ``suco_strips``
and model-generated 256x256 pictures on the testbench outside the sign-off
run. An inner unit is one in neither the last unit column nor the last
unit row, other than the first unit of the picture, as the ``suco`` run counts
them. A 256x256 picture of the CUs of ``suco_strips`` gives the same figures as
that case.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Picture
     - Inner unit
     - Last column
     - Last row
     - Corner
   * - ``suco_strips``, 4x16 intra CUs coded right to left
     - 869 to 902
     - 889 to 922
     - 998
     - 984
   * - 8x8 intra CUs
     - 849 to 874
     - 876 to 901
     - 970
     - 984
   * - 4x16 intra CUs coded left to right
     - 850 to 875
     - 876 to 902
     - 971
     - 984
   * - Random CUs down to 4x4, most splits coded right to left, inter CUs
     - 847 to 890
     - 876 to 904
     - 970 to 973
     - 984

Every unit meets the limit of 1,000 cycles (design review R3-2). The last row of 4x16 CUs coded
right to left has two cycles to spare. On commit f651506 the 8x8 intra row read 874 to 904 (inner) and
958 to 959 (last column), and the random row 847 to 878 and 876 to 903. Which commit after f651506
moved them was not traced. Filtering the vertical luma edges as
the blocks arrive took 0 to 2 cycles off these figures against commit 9febccc. A corner unit drains 81 windows, 972
cycles at the link rate. Its pass starts early, as the section on the row
pass gives, so its lead is hidden when its bank is ready early enough. With
8x8 CUs phase A sets the interval instead. The corner unit's fill starts
when phase B of the unit on its left starts, so the corner unit is ready only
shortly before that unit's last beat, and its interval is 984 cycles (986 at
9febccc).

On f651506 phase A also set the interval of the last unit column of 8x8
intra CUs: phase B of such a unit took 874 cycles and 942 in the last unit
column, so the last column's interval was the fill time plus that
difference, 958 or 959 cycles. On af6bd97 that column takes 876 to 901
cycles; the phase durations behind it were not measured again.

Cells of the deblocking units
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Only the edge decision is within its budget (section on the cell budget). The
two rows of 17 blocks (9,195 flip-flops), the write-back, line-word and chroma
selects on the previous and current rows keep the transpose stage about three
and a half times over. The filters carry the four-tap filter of the row pass for both
directions and eight lines beside their ADDB logic, in the apply stage
alone. After sharing their adders between the modes, testing magnitudes
against the table entries and deciding an ADDB transfer in two halves of
four lines (section on the filters), they stay 1.30 and 1.64 times over
(20,850 and 9,819 generic cells on 994d5d7). Where the cells of
the transpose stage and of the filters go is recorded in
``runs/deblocking_cells.rst``.

Reset
-----

Each reset pin passes through a ``reset_synchronizer``, two flops
without reset that sample the pin, so the synchronized reset follows the pin
two clock edges later when it asserts and when it releases. Counting edge 1
as the first edge that samples the pin at its new level, every flop with a
reset takes its reset value at fall edge 3 and resumes work at rise edge 3.
The register port also brings each synchronized reset into the other domain
through a two-flop ``synchronizer``, so that each side of the handshake knows
when the other side is in reset. The minimum length of each reset is the two
synchronizer stages plus two cycles of its clock, 4 cycles. The edges at
which each port closes and reopens are given in the
`interface <interface.rst>`__.

A core reset alone clears the whole core domain. Records and beats held in
the link buffers are discarded, both banks return to FREE, the register file,
``COMMIT``, ``STATUS`` and the counts return to their reset values, and the
taken set becomes the reset values. The macros keep their contents, which are
not read before they are written again, because the first unit of a
picture has no top or left margin. The register port keeps running. An access
that the core executed before the reset is not executed again, because the
core's acknowledge level (``done_q``) and its request synchronizer are reset
only by the port reset, and the acknowledge level is otherwise cleared only
when the request is withdrawn. The acknowledge level
serves as the record of an executed access, so no minimum core reset length
in ``cfg_clk`` cycles is needed.

A port reset alone clears the capture registers, the read-data register and
the handshake on the ``cfg_clk`` side. The core keeps running, and the
register file, the links and the datapath are not affected. A request that
has reached the core completes there without an acknowledge, and a request
held across the reset is not taken again until ``reg_req`` has been low.


Clocking and test
-----------------

The core clock ``clk`` runs at 1.0 GHz and clocks every macro and every flop
except the capture stage of the register port. The clock follows from the
throughput. An 8K picture of 7,680 x 4,320 samples holds 120 x 67.5 units, and
at 120 pictures a second this allows 1,029 cycles per unit at 1.0 GHz, against
which the block is held to at most 1,000.

``cfg_clk`` runs at 125 MHz, asynchronous to ``clk``. It clocks only the
capture registers of the register port, its read-data register and its side
of the handshake. The register file, the shadow set and the status live in the
core domain. A request crosses as a four-phase level handshake with address
and data held, through two-flop synchronizers in each direction. The paths
into each synchronizer and of the held address and data are bounded to 1.0 ns.

Clocks are gated only through ``clock_gate``, at least per edge-filter stage,
per HTDF lane group, per macro interface and per register bank. Every flop has
a synchronous reset or none, because no ASAP7 scan flop has an asynchronous
one. A synchronous reset needs clock edges, so every gate enable is ORed with
the inverted synchronized reset of its domain
(``.enable(stage_enable | ~rst_n)``).

The design is full scan with 16 chains, inserted in layout (the RTL ties
``scan_out`` low). ``scan_en`` drives the test enable of every clock gate,
and ``test_mode`` bypasses both reset synchronizers so that the tester drives
the resets directly. Chains 0 to 14 hold the ``clk`` flops and chain 15 the
``cfg_clk`` flops, so no chain mixes the two domains. The first stage of each
of the six synchronizers stays a plain flop and is on no chain, so no chain
can end on one and nothing but the sampling flop sits on a crossing. Every
other flop is a scan flop on a chain.

The flow stitches the chains after placement, by location. The ``clk`` flops
are split into 15 columns of equal count from west to east, and each chain
runs north through the west half of its column and back south through the
east half, so both of its ends lie at the south edge beside the scan ports.
The ``clk`` chains are therefore balanced to within one flop. ASAP7's scan
flop has an inverted output only, so a chain of odd length inverts the
shifted pattern.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Mode
     - Clocks
     - Use
   * - ``func``
     - ``clk`` 1.0 GHz, ``cfg_clk`` 125 MHz
     - Normal operation
   * - ``shift``
     - both 100 MHz from the tester
     - Scan shift, ``test_mode`` and ``scan_en`` high
   * - ``capture``
     - both 100 MHz from the tester
     - Stuck-at capture, ``test_mode`` high and ``scan_en`` low, ``clk`` and
       ``cfg_clk`` never in the same capture cycle

The insertion delay of ``clk`` is at most 350 ps, so that the block balances
with reconstruction and the ALF on the same clock. The SRAM inputs need
50 ps of hold at every corner, so every macro is clocked about 50 ps ahead
of its interface registers, which the 1 ns setup paths can afford.

The clock-tree stage builds the tree's structure itself and uses the tree
builder for none of it. From the port down, the tree has these parts:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Part
     - Structure
   * - Root and trunk
     - A ``BUFx24`` root beside the ``clk`` pin on the south edge drives one
       trunk net up the channel between the working-buffer macros to the
       first branch buffer in the middle of the band.
   * - Branches
     - The first level splits the registers into a west and an east half,
       the second each half into a north and a south part, and every level
       below into four parts of equal count. The last level drives at most
       six leaves. Each branch buffer stands at the centre of what it
       drives, so every leaf has the same number of buffers above it. The
       two upper levels use ``BUFx24``, the others ``BUFx16f``.
   * - Leaves
     - The registers of each clock domain are cut into clusters of at most
       40 clock pins within 50 um (half perimeter), and no cluster reaches
       over a macro or its 2 um halo. Each clock gate is copied once for
       every cluster of its registers, and each copy (``ICGx8DC``) stands at
       its cluster's centre. A cluster of free registers gets a ``BUFx12``.
   * - Macros
     - Each macro's clock pin has a buffer of its own beside it, fed from
       the branch net within 100 um whose arrival, with the buffer's delay,
       comes closest to 50 ps before the mean arrival of the macro's
       interface registers. The buffer's size (``BUFx4`` to ``BUFx16f``)
       trims the lead. The stage picks branch and buffer twice, the second
       time from the delays that it measured on the first.

Every cell of the tree is SLVT. Because every gate sits at a leaf, gated and
free registers see the same depth, and the tree needs no delay buffers to
balance them. The copies of a gate share its enable, so the enable of a
gate with many registers becomes a net with hundreds of loads, which the
repair after the tree buffers.

Every net above the leaves, from the trunk to the feed of each macro, has
double width and spacing and is routed on M5 to M7, the router's layer range
for clock nets. The grid leaves M5 and M6 free over the band, and M7 between
its straps. Only the leaf nets, from a gate copy or leaf buffer to its
registers, route like signals from M2 up, and none is longer than its
cluster. The flow estimates the nets above the leaves as double-width M6
wires across and M5 wires up and down (``flow/clock_wires.tcl``), and
``scripts/check_insertion.tcl`` uses the same estimate when you give it no
extracted parasitics.

.. note::

   On the scan-stitched placement of run 18 (run 20 in ``runs/``), the
   tree has 1,367 leaves under six branch levels. With placement
   parasitics at SS it reaches the ``clk`` registers in 289.3 to 343.7 ps
   and the macros in 257.0 to 280.8 ps, which lead their interface
   registers by 41.5 to 60.5 ps. Estimated with single-width M5 wires
   instead, the registers read 361.1 to 429.6 ps, so the 350 ps limit rests
   on the wide wires and is still to be confirmed on an extracted layout.
   The tree has not yet been routed.


Cell budget
-----------

The requirements plan about 50,000 cells, with the HTDF engine about a third
of them, and the sign-off bar is 1.5 times that, 75,000 synthesized cells. The
design aims at about 70,000 synthesized cells, which at the present ratio of
mapped to generic cells (1.37) is 51,000 generic cells, and holds every unit
to the budget below. Budgets are
counted in generic cells of a Yosys synthesis with the hierarchy kept
(``make unit-cells``), which counts each module's own logic without its
submodules, and each unit's row adds up its modules and clock gates. The flat synthesis of the flow maps 250,473 generic cells of
commit ce1e1bf to 266,997 ASAP7 cells, about 1.07 times as many, and the
183,921 of commit 9c62a2b to 226,279, about 1.23 times as many, and the
163,411 of af6bd97 to 212,171, about 1.30 times, and the 148,846 of
9b03685 to 203,264 (CI of 1f0c9d5, the same netlist), about 1.37 times: the
selects that the redesign removed cost more generic cells than mapped ones. Scan,
clock tree and hold repair come on top. At its budget the HTDF engine cannot
keep nine lanes of the present form, which take about 15,800 cells.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 10 10 10 10 10 10

   * - Unit
     - Budget
     - 2a95e36 (side columns)
     - 9b03685 (merge)
     - af6bd97
     - 9c62a2b
     - 6bb3dc9
     - ce1e1bf
     - RTL freeze (6b3f4c5, ADDB only)
   * - HTDF engine with its lanes
     - 14,200
     - 51,447 (9 lanes)
     - 43,468 (9 lanes)
     - 47,831 (9 lanes)
     - 53,519 (9 lanes)
     - 55,803 (9 lanes)
     - 68,833 (9 lanes)
     - 56,650 (9 lanes)
   * - Staging, windows, drain and row pass (``transpose_stage``)
     - 10,300
     - 56,379
     - 56,911
     - 56,120
     - 64,120
     - 100,531
     - 119,974
     - 7,973
   * - Luma edge filter, both modes
     - 10,300
     - 20,826
     - 20,812
     - 29,415
     - 34,228
     - 39,775
     - 34,298
     - 34,220
   * - Chroma edge filter, both modes
     - 3,900
     - 9,808
     - 9,808
     - 12,233
     - 14,267
     - 14,855
     - 9,984
     - 9,752
   * - Edge decision
     - 5,200
     - 8,017
     - 8,015
     - 7,980
     - 7,981
     - 8,035
     - 8,000
     - 8,029
   * - Buffer access and fill
     - 4,800
     - 7,426
     - 7,426
     - 7,426
     - 7,428
     - 7,016
     - 7,016
     - 7,672
   * - Control, register port and links
     - 2,300
     - 2,388
     - 2,388
     - 2,388
     - 2,360
     - 2,350
     - 2,350
     - 2,230
   * - Whole block
     - 51,000
     - 156,309
     - 148,846
     - 163,411
     - 183,921
     - 228,383
     - 250,473
     - 126,544

On ce1e1bf the row pass of non-ADDB mode held two rows of 17 blocks in
registers and selected its filter inputs from them 17 ways, beside filter
lanes of its own, and the HTDF engine found its ring samples by searching
position-tagged frontier registers and computed the windows shared by
neighbouring blocks of a CU twice. Commit 6bb3dc9 takes the HTDF ring from
stores addressed by position and issues each window once, and the row pass
uses the window filters, but the row registers remain. Three later steps,
each on its own branch, lead to 9c62a2b:

- Row pass (a1727bc to 901cc32): the current row's luma is a chain, so that
  no luma access of that row selects among columns, the other selects reach
  only the columns that they can, and the row registers are written column
  by column (row pass section). The transpose stage keeps 14,955 flip-flops,
  almost its budget, because the two rows of 17 blocks remain.
- HTDF engine (794cf09 to 9859cb8): the column-63 stores move into spare
  line-buffer words and the partial-sum chain is read at the five entries
  that a CU width can select. The nine lanes alone take 17,419 cells, so the
  engine cannot reach its budget while its other ring stores stay flops.
- Edge filters (af42416): the adders are shared between the normal, strong
  and four-tap filters (section on the filters). Both filters stay over
  their budgets, because each filters eight lines a cycle in both modes at a
  latency of two cycles. Later steps (ec2b663 to 66df11f) test magnitudes
  against the table entries, share the p0 and q0 adders and the strong sums,
  and select each output once, which takes the filters to 29,486 and 12,176
  cells.

Three steps after 9c62a2b, each on its own branch, lead to af6bd97. The
HTDF lanes form the inverse transform as a butterfly, the sums are
narrowed to their ranges, and each own sample has one accumulator (HTDF,
Engine). The row pass takes its line words and write-back from one select of
column pairs and quads, keeps one copy of the margin word and finds the
order bits of its chroma edges as the blocks arrive (row pass section). The
filters test magnitudes against the table entries and select each output
once. The whole block is still about 2.1 times its budget, and its 212,171
mapped cells (CI of af6bd97) are 2.83 times the sign-off bar (design review
I-1).

On ab7fe39 the ADDB logic of each filter (line tests, decide sums, delta
clips and strong results) serves four lines a cycle and takes a window
transfer in two halves, while the four-tap filter keeps eight lines a cycle
for the row pass (section on the filters). The filters fall by 7,849 and
2,267 cells, the whole block to 153,512, and ``make synth`` maps it to
202,928 cells, 2.71 times the sign-off bar. On 994d5d7 each p0 and q0 adder
clips on one side and the luma strong results are selected per line, which
takes the whole block to 152,552 generic cells, while the flat mapping gives
204,506.

On 2a95e36 the engine keeps a right, a left and a spare side column for every
block row, so that CUs coded in split-unit order find their ring samples
without fallback reads (HTDF, Ring stores). That takes the engine to 51,447
cells and the whole block to 156,309, and ``make synth`` maps it to 213,420
cells (CI of 37bcaf7), 194,390 of them counted by sign-off without buffers
and ties, 2.59 times the sign-off bar.

Floorplan
---------

The 18 macros take 29,366 um2.

.. list-table::
   :header-rows: 1
   :widths: 25 10 20 15 30

   * - Macro
     - Count
     - Size (um)
     - Area (um2)
     - Use
   * - ``fakeram7_256x256``
     - 8
     - 33.25 x 84
     - 22,344
     - 2 working buffer, 4 luma, 2 chroma line buffer
   * - ``fakeram_256x64``
     - 10
     - 16.72 x 42
     - 7,022
     - 2 working buffer, 4 luma, 2 chroma, 2 edge-record line buffer

With the macros at about two thirds of the placed area, the cells come to
about 14,700 um2 after scan, clock tree and repair, and the outline is sized
for 12,000 to 14,700 um2. At a starting utilization of 52% (cells, taps and
macros over the core) the core is 79,550 to 84,740 um2, and a 1.6:1
rectangle with the long side east-west gives the outline below. The
outline is re-derived from the first synthesis and frozen at RTL freeze.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Estimate
     - 12,000 um2 of cells
     - 14,700 um2 of cells
   * - Core area
     - 79,550 um2
     - 84,740 um2
   * - Core width x height
     - 357 x 223 um
     - 368 x 230 um
   * - Central band height (core less two 84 um walls)
     - 55 um
     - 62 um

The macros stand in two walls, unrotated or mirrored about the vertical axis,
so that their M4 pins face east or west. Each 256x256 stands beside its
256x64 partner, and pin edges face vertical channels of at least 18 um (a
14 um cell row inside two 2 um halos) that open into the central band.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Zone
     - Contents
   * - North wall
     - Luma line buffer, four pairs in two mirrored groups, each group facing
       one channel. Width about 268 um with channels and halos, which leaves
       a macro-free span for the register port pins.
   * - South wall, middle
     - Working buffer, both banks, nearest the HTDF lanes and the staging
   * - South wall, ends
     - Chroma line buffer pairs, and the two edge-record macros stacked in
       one 84 um column. Width about 217 um of macros.
   * - Central band
     - Logic in data-flow order from west to east: input links and fill,
       HTDF lanes above the working buffer, staging, filters and edge
       decision, then drain and the output link
   * - Pins
     - ``recon_*`` west, ``alf_*`` east, ``reg_*``, ``cfg_clk`` and
       ``cfg_rst_n`` north, clock, reset and test pins south in the middle

Every macro has a halo, channel mouths carry soft blockages, and no cell row
beside a macro is shorter than 14 um. The interface registers of each macro
are placed at its pin channel.

The first synthesis of the full design gives 18,653 um2 of cells before
scan, clock tree and repair, already above the estimate. At a utilization of
51.8% the core then becomes 386 x 242 um (93,340 um2), and the central band
74 um high. The macros take 61% of the placed area instead of two thirds.

.. note::

   The outline above is measured on the first synthesis and is not yet
   frozen. After scan replacement and placement (run 5 in ``runs/``), the
   cells and taps take 19,676 um2 and the placed utilization is 52.5%. After
   the clock tree and hold repair (run 8) the design area is 50,420 um2 and
   the utilization 53.9%, with 157,555 cells of which 13,148 are hold
   buffers. The layout of runs 11 and 12 has a die of 391.014 x 246.240 um
   and a core of 386.694 x 241.920 um, one placement site narrower than
   the 391.068 and 386.748 um given here before: the floorplan script
   sizes the core from the synthesized cell area, so the width moves by a
   site when synthesis changes.


Power grid
----------

The grid is M1 rails under the cells, M7 straps running north-south across the core, M6 straps running
east-west across the band and over each macro, and M5 straps over each macro. M5, M6 and M7 carry signals as
well. The block is fed by the chip's grid at the ends of its M7 straps on the north and south edges. The limit
is a static drop of 2.5% per rail, which is 17.5 mV at the 0.7 V typical supply.

The grid is sized for 132 mW at the workload, 189 mA per rail. The macros take 68 mW (eight 256x256 at 6 mW and
ten 256x64 at 2 mW, the sign-off configuration's figures). The cells' share comes from the only workload power
measured on a layout, run 12's 157.9 mW at 140,175 synthesized cells, scaled by the cell count to 100,000
synthesized cells, above the sign-off bar. Scan, clock tree and hold buffers are taken to grow with the cell count.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - Workload power, run 12's layout, sign-off at TT
     - 157.9 mW
   * - Macros, 8 x 6 mW + 10 x 2 mW
     - 68.0 mW
   * - Cells, run 12
     - 89.9 mW, 0.64 uW a synthesized cell
   * - Cells at 100,000 synthesized cells
     - 64.1 mW
   * - Design power (at 80,000 cells)
     - 132 mW (119 mW)

M7 alone carries current north and south, so for straps fed at both ends under a uniform load the worst drop is
P Rs / (8 V a f), where a is the outline's aspect ratio (1.6), Rs the sheet resistance (0.401 ohm a square on M7)
and f the share of M7 width that one net takes, whatever the outline's size. At 132 mW this is 5.91 mV / f.
OpenROAD's analysis follows this as 1/f and reads 75 to 85% of it, because it joins the pins of each macro (run
19 in ``runs/``), so you should size from the estimate. A column under a 256x256, north or south, carries more
current than another, so it gets one step more of the M7 track grid. With 1 mV left for the rails, stacks, M6
and vias, M7 must stay under 16.5 mV, which needs f of at least 0.358 on average.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Shapes
     - Width, pitch a net
     - Share a net
     - Left for signals
   * - M7, heavy columns (under a 256x256, north or south)
     - 0.544 um, 1.408 um
     - 38.6% of M7
     - 23% of M7
   * - M7, light columns
     - 0.544 um, 1.536 um
     - 35.4% of M7
     - 29% of M7
   * - M6, across the band
     - 0.160 um, 4.320 um
     - 3.7% of M6
     - 92% of M6 in the band
   * - M6, over the macros
     - 0.544 um, 5.376 um
     - 10.1% of M6
     - 80% of M6 over the macros
   * - M5, over the macros
     - 0.120 um, 2.688 um
     - 4.5% of M5
     - 91% of M5 over the macros

On run 18's floorplan the columns average f = 0.367, which gives 16.1 mV on M7 by the formula. With run 18's
placement moved into the 391.014 x 246.240 um outline, the macro walls kept and the band shortened, the load
profile at that share gives 15.2 mV (``scripts/grid_estimate.py --squeeze``, run 22).

Each rail joins M7 through stacks of two cuts a layer. In a column of strap pitch p, rail i keeps its stack under
strap j of its net only where i + j is a multiple of round(11.6 um / p), which is 8 in both kinds of column, so
each rail reaches a stack every 11.3 to 12.3 um and every strap still draws current. On run 30's placement this
gives 14.6 mV (2.08%) on VDD by the flow's analysis, against 13.2 mV (1.89%) with every fourth stack (run 34). Both end stacks of each rail segment stay. The macros' M4 stripes
reach M7 through the M5 and M6 straps, so every via lies where two straps cross and no stack leaves a landing pad
on M6.

The band's M6 straps are laid by a second pdngen pass after the rail stacks. In one pass pdngen removes every
M1-to-M7 stack that comes within spacing of an M6 shape of either net, which left the rails beside each M6 strap
without a stack (PDN-0178, PDN-0179). Each band strap is centred on a rail of its own net, so it covers that
rail's stacks, and its 0.160 um width keeps 0.16 um from the stack pads of the neighbouring rails, where the rule
asks 0.072 um. Each net has a strap every 4.32 um (16 rows), the VSS strap seven rows above the VDD one. The
straps stay two microns and a row inside the macro walls, which the stage finds by query, so they follow the
outline.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Drop at 132 mW, split load, run 18's placement (run 22)
     - VDD
     - VSS
   * - Grid of run 18 (0.405 and 0.202 of M7 a net, no M6 in the band)
     - 20.8 mV
     - 22.2 mV
   * - This grid without the band's M6
     - 13.3 mV
     - 13.2 mV
   * - This grid
     - 12.6 mV
     - 12.4 mV

.. note::

   The analysis rests on the fakeram abstracts and on powers set by hand, not on the workload's activity. The
   sign-off ir check on a layout of the redesigned block decides. A column with no current spread to its
   neighbours would drop 22.9 mV by the estimate, so the M6 straps of the band and the walls are part of the
   sizing.
