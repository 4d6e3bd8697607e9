Gloucester-DBF interface
========================

The block has three streaming links on the core clock ``clk`` and a register
port on a separate clock ``cfg_clk``. Reconstructed samples and coding records
enter on two links from the west, filtered samples leave on one link to the
east, and the register port on the north edge sets the picture size, the
mode and the filter offsets. This document gives what you see at the ports.
The internal design is in the `specification <specification.rst>`__.


Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 24 7 7 10 52

   * - Port
     - Dir
     - Bits
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``cfg_clk``
     - in
     - 1
     -
     - Register-port clock, 125 MHz, asynchronous to ``clk``
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - Register-port reset, active low
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, also the test enable of every clock gate
   * - ``test_mode``
     - in
     - 1
     -
     - Bypasses both reset synchronizers, low in normal operation
   * - ``scan_in``
     - in
     - 16
     -
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     -
     - Scan chain outputs (tied low in the RTL, chains inserted in layout)
   * - ``recon_sample_valid``
     - in
     - 1
     - ``clk``
     - Sample beat valid
   * - ``recon_sample_ready``
     - out
     - 1
     - ``clk``
     - Sample beat taken when valid is also high
   * - ``recon_sample_data``
     - in
     - 80
     - ``clk``
     - Eight 10-bit samples
   * - ``recon_sample_last``
     - in
     - 1
     - ``clk``
     - Last beat of a unit
   * - ``recon_info_valid``
     - in
     - 1
     - ``clk``
     - Coding record valid
   * - ``recon_info_ready``
     - out
     - 1
     - ``clk``
     - Coding record taken when valid is also high
   * - ``recon_info_data``
     - in
     - 64
     - ``clk``
     - Coding record of one block
   * - ``recon_info_last``
     - in
     - 1
     - ``clk``
     - Last record of a unit
   * - ``alf_sample_valid``
     - out
     - 1
     - ``clk``
     - Output beat valid
   * - ``alf_sample_ready``
     - in
     - 1
     - ``clk``
     - Output beat taken when valid is also high
   * - ``alf_sample_data``
     - out
     - 80
     - ``clk``
     - Eight 10-bit filtered samples
   * - ``alf_sample_last``
     - out
     - 1
     - ``clk``
     - Last beat of a unit's output
   * - ``reg_req``
     - in
     - 1
     - ``cfg_clk``
     - Register request
   * - ``reg_write``
     - in
     - 1
     - ``cfg_clk``
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 12
     - ``cfg_clk``
     - Byte address
   * - ``reg_wdata``
     - in
     - 32
     - ``cfg_clk``
     - Write data
   * - ``reg_ack``
     - out
     - 1
     - ``cfg_clk``
     - Access done
   * - ``reg_rdata``
     - out
     - 32
     - ``cfg_clk``
     - Read data, valid while ``reg_ack`` is high

The parameter ``HTDF_LANES`` (default 9, accepted 6 to 12) sets the number of
HTDF lanes and can be read back in the ``VERSION`` register. The limit of
1,000 cycles per unit and the bounds for narrow pictures in the specification
(Throughput and port occupancy) hold at 9 lanes. With fewer lanes units of
small intra CUs take longer, and no bound is given.

Pins
~~~~

Every pin of the hard macro lies on the die edge below, on the layer given
for it. Signal pins enter the die from its edge, and the supply pins are the
ends of the block's M7 straps, 1 um long, where the chip's grid joins.

.. list-table::
   :header-rows: 1
   :widths: 45 20 10 25

   * - Ports
     - Edge
     - Layer
     - Span
   * - ``recon_*``
     - west
     - M4
     - central band
   * - ``alf_*``
     - east
     - M4
     - central band
   * - ``reg_*``, ``cfg_clk``, ``cfg_rst_n``
     - north
     - M5
     - between the luma line-buffer groups
   * - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``,
       ``scan_out``
     - south
     - M5
     - over the working-buffer channel
   * - ``VDD``, ``VSS``
     - north, south
     - M7
     - every M7 strap


Links
-----

Handshake
~~~~~~~~~

A beat or record is transferred at a rising edge of ``clk`` at which valid
and ready are both high. A sender that raises valid must hold valid, data and
``_last`` unchanged until the transfer. The block follows the same rule on
``alf_sample_*``. Each ready output comes from a register and does not depend
on valid in the same cycle, and the block accepts any pattern of
``alf_sample_ready``.

The two input links are independent. The block may take records ahead of
their beats, or beats ahead of their records, and may stall one link while
the other runs. To avoid a deadlock, the sender must not make valid on one
input link wait for a transfer on the other.

Input stream
~~~~~~~~~~~~

Each 4x4 block is sent as one 64-bit record on ``recon_info`` and three beats
on ``recon_sample``. Blocks are sent in decoding order. Inside a CU the blocks
follow raster order, CUs follow the standard's decoding order (right-to-left
split units included), and units follow raster order over the picture. A unit
in the last column or row sends only the blocks inside the picture, so a unit
of clipped width W and height H sends (W/4)(H/4) records and three times as
many beats. A full unit is 256 records and 768 beats. ``recon_info_last``
marks the last record of a unit and ``recon_sample_last`` its last beat.

Lane k of a beat is ``data[10*k +: 10]``.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Beat
     - Lanes
   * - 0
     - Luma rows 0 and 1, lane k is the sample at row k/4, column k mod 4
   * - 1
     - Luma rows 2 and 3, lane k is the sample at row 2 + k/4, column k mod 4
   * - 2
     - Cb 2x2 in lanes 0 to 3 and Cr 2x2 in lanes 4 to 7, each in raster
       order

Coding record
~~~~~~~~~~~~~

All blocks of one CU carry the same CU fields. A position is counted in
4-sample units inside the unit.

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Bits
     - Field
     - Meaning
   * - 5:0
     - ``cu_qp``
     - CU QP, 0 to 51
   * - 11:6
     - ``slice_qp``
     - Slice QP, 0 to 51
   * - 13:12
     - ``pred_mode``
     - 0 inter, 1 intra, 2 IBC
   * - 14
     - ``cbf_luma``
     - The CU has a coded luma residual
   * - 15
     - ``ats``
     - Inter ATS is used in the CU
   * - 18:16
     - ``log2_width``
     - log2 of the CU width, less 2 (0 to 4)
   * - 21:19
     - ``log2_height``
     - log2 of the CU height, less 2 (0 to 4)
   * - 25:22
     - ``cu_x``
     - CU origin, column
   * - 29:26
     - ``cu_y``
     - CU origin, row
   * - 33:30
     - ``blk_x``
     - This block, column
   * - 37:34
     - ``blk_y``
     - This block, row
   * - 38
     - ``suco``
     - The parent split is coded right to left (information only)
   * - 39
     - ``left_first``
     - The left neighbour block precedes this block in decoding order
   * - 40
     - ``mv_left``
     - Motion differs from the left neighbour (used when ``left_first`` is
       set)
   * - 41
     - ``mv_top``
     - Motion differs from the top neighbour
   * - 42
     - ``mv_right``
     - Motion differs from the right neighbour (used when the right
       neighbour precedes this block)
   * - 43
     - ``nofilt_left``
     - The left edge is a slice or tile boundary that must not be filtered
   * - 44
     - ``nofilt_top``
     - The same for the top edge
   * - 51:45
     - ``htdf_avail``
     - HTDF availability of the CU's neighbours: 45 left, 46 right, 47 above,
       48 above-left, 49 above-right, 50 below-left, 51 below-right
   * - 52
     - ``chroma_edge_left``
     - The left edge of the block is an edge of its chroma block
   * - 53
     - ``chroma_edge_top``
     - The top edge of the block is an edge of its chroma block
   * - 63:54
     -
     - Reserved, zero

Motion differs when the reference pictures differ or a motion vector component
differs by 4 or more quarter samples, which is the motion test of the
standard's ADDB boundary strength. A chroma block is the CU's own, except in a
region that the standard codes with separate luma and chroma trees, where the
region has one chroma block.

Output stream
~~~~~~~~~~~~~

The output is sent unit by unit in the input's unit order, and inside a unit
window by window in the order given in the specification (section Windows).
Window (i, j) of unit (n, m) starts at luma column x0 = 64n + 8i - 4 and row
y0 = 64m + 8j - 4, and at chroma column 32n + 4i - 2 and row 32m + 4j - 2.
It is sent in 12 beats.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Beat
     - Lanes
   * - 0 to 7
     - Luma row y0 + b for beat b, lane k at column x0 + k
   * - 8
     - Cb rows 0 and 1 of the window, 4 samples each, lane k at row k/4,
       column k mod 4
   * - 9
     - Cb rows 2 and 3
   * - 10
     - Cr rows 0 and 1
   * - 11
     - Cr rows 2 and 3

A sample outside the picture is sent as 0. ``alf_sample_last`` is high on
beat 11 of the unit's last window and low on every other beat. A full unit
sends 64 windows, 768 beats. A unit in the last column sends W/8 + 1 windows
across, and one in the last row H/8 + 1 down, where W and H are its clipped
width and height.

Misplaced last
~~~~~~~~~~~~~~

The block counts records and beats from the unit's clipped size, and
``_last`` is checked against that count but not used to frame a unit. A
``_last`` before the counted last record or beat sets the link's early bit in
``STATUS``, and a counted last without ``_last`` sets its late bit. The unit
is closed at its counted size and the following units are not affected.
The bit is set at the ``clk`` edge after the block takes the record or beat
from its input buffer, which is at or after its transfer and before the
unit's first output beat.


Register port
-------------

Protocol
~~~~~~~~

The port uses a four-phase handshake on ``cfg_clk``:

#. You raise ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata``
   valid, and hold all four until ``reg_ack`` is high.
#. The block raises ``reg_ack`` when the access is done. For a read,
   ``reg_rdata`` is valid while ``reg_ack`` is high.
#. You lower ``reg_req``.
#. The block lowers ``reg_ack``. You may start the next request once
   ``reg_ack`` is low.

The request crosses into the core clock domain and back through two-flop
synchronizers, so the time to ``reg_ack`` varies by one edge and you must
always wait for it. Edge T is the ``cfg_clk`` edge at which the request is
taken, the first that samples ``reg_req`` high with ``reg_ack`` low and no
earlier than 3 (4) edges after the previous ``reg_ack`` rose. The counts hold
for ``clk`` at 1.0 GHz and ``cfg_clk`` at 125 MHz. At other ratios ``reg_ack``
comes later. A synchronizer whose first stage samples close to
a change takes one edge more, and such counts are written with the longer one
in parentheses.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Step
     - Edge
   * - Request taken
     - ``cfg_clk`` edge T
   * - Access executed in the core
     - third (fourth) ``clk`` edge after T
   * - ``reg_ack`` rises, ``reg_rdata`` valid
     - just after ``cfg_clk`` edge T+3 (T+4)
   * - ``reg_ack`` falls
     - just after the first ``cfg_clk`` edge that samples ``reg_req`` low
   * - Next request taken
     - no earlier than 3 (4) ``cfg_clk`` edges after ``reg_ack`` rose

``reg_rdata`` changes only at the edge at which ``reg_ack`` rises, or at fall
edge 2 or 3 of a port reset, and holds until the next acknowledge. At fall
edge 2 it takes the data of an access whose response arrives at that edge,
while ``reg_ack`` stays low, since that access is not acknowledged (see Port
reset alone); at fall edge 3 it is cleared. It is 0 after a write and after a
port reset.

Register map
~~~~~~~~~~~~

Addresses are byte offsets. An address not listed, including one that is not
a multiple of 4 (for example 0x009), reads 0, and a write to it is ignored
and acknowledged.

.. list-table::
   :header-rows: 1
   :widths: 10 16 9 50 15

   * - Offset
     - Name
     - Access
     - Fields
     - Reset
   * - 0x000
     - ``ID``
     - RO
     - ``[31:0]`` 0x47444246
     - 0x47444246
   * - 0x004
     - ``VERSION``
     - RO
     - ``[23:16]`` ``HTDF_LANES``, ``[7:0]`` 1
     - 0x00090001
   * - 0x008
     - ``PIC_WIDTH``
     - RW
     - ``[12:0]`` luma width, a multiple of 8 from 8 to 7680
     - 7680
   * - 0x00C
     - ``PIC_HEIGHT``
     - RW
     - ``[12:0]`` luma height, a multiple of 8 from 8 to 4320
     - 4320
   * - 0x010
     - ``MODE``
     - RW
     - ``[0]`` ``addb`` (``sps_addb_flag``), ``[1]``
       ``htdf_enable``, ``[2]`` ``deblock_enable``
     - 0x7
   * - 0x014
     - ``DEBLOCK``
     - RW
     - ``[4:0]`` ``alpha_offset``, ``[12:8]`` ``beta_offset``,
       ``[20:16]`` ``cb_qp_offset``, ``[28:24]`` ``cr_qp_offset``, each two's
       complement
     - 0
   * - 0x018
     - ``COMMIT``
     - RW
     - ``[0]`` write 1 to take the programmed set at the next picture start,
       reads 1 while pending
     - 0
   * - 0x01C
     - ``STATUS``
     - RW1C
     - ``[0]`` sample ``_last`` early, ``[1]`` sample ``_last`` late,
       ``[2]`` info ``_last`` early, ``[3]`` info ``_last`` late, all sticky,
       ``[8]`` ``picture_active`` (read only)
     - 0
   * - 0x020
     - ``UNIT_COUNT``
     - RO
     - ``[31:0]`` units
     - 0
   * - 0x024
     - ``PICTURE_COUNT``
     - RO
     - ``[31:0]`` pictures
     - 0

``VERSION`` is given for the default of 9 lanes. Unused bits read 0. Both
deblocking modes give the output in the same order and format.
``PIC_WIDTH`` and ``PIC_HEIGHT`` keep all 13 bits as
written and are not checked, and values outside the ranges given are not
supported. The offsets apply to the whole picture, because the block takes
one set per picture.

Programmed and taken set
~~~~~~~~~~~~~~~~~~~~~~~~

``PIC_WIDTH``, ``PIC_HEIGHT``, ``MODE`` and ``DEBLOCK`` form the programmed
set. A write changes only the programmed set, and a read returns it. The block
works from a taken set, which it copies from the programmed set at the start
of a picture when ``COMMIT`` is pending, clearing ``COMMIT`` at the same time.
After a reset the taken set holds the reset values, so the first picture
needs no ``COMMIT``. A picture keeps the taken set through all of its units,
and later pictures keep it until the next ``COMMIT``.

A picture starts at the ``clk`` edge at which its first unit enters phase A.
That needs a free bank, a fill that has finished the picture before, and the
picture's first record or first beat at the fill. The input links are
independent, so the picture can start on its first beat while its records
are still held back. With a free bank and an idle fill, the start comes at
the ``clk`` edge after the first transfer on either input link. To give
picture p a new set, you complete the writes and the ``COMMIT`` after the
first output beat of picture p-1 and before either link transfers the first
record or beat of picture p. A ``COMMIT`` executed after that transfer
reaches picture p only while the picture waits for a bank or for the fill,
or at the edge at which it starts, and otherwise picture p keeps the set of
picture p-1. A ``COMMIT`` acknowledged at any other time applies to the
first picture that starts at or after the ``clk`` edge at which the access
is executed. You know that edge only to within one edge (Protocol), so a
``COMMIT`` that ends close to a picture start can go to that picture or to
the next. Either way one picture takes the whole set, and the ``COMMIT`` is
neither lost nor taken twice.

``UNIT_COUNT`` counts the units whose last output beat has been transferred,
and ``PICTURE_COUNT`` the pictures whose last unit has. ``picture_active``
rises at the start of a picture and falls after its last output beat has
been transferred, unless another picture has started. The transfer is
registered before the counts, so the counts and ``picture_active`` change at
the ``clk`` edge after the one at which the last beat is transferred. A read
executed at either of these two edges returns the values from before the
transfer. Both counts wrap at 2\ :sup:`32`, and a core reset clears them.

Where requests meet
~~~~~~~~~~~~~~~~~~~

A register access is executed at one ``clk`` edge, and the outcome when it
meets other events at that edge is fixed as below. The last column names the
testbench run that checks each rule. The execution edge varies by one from
the port, so the runs that aim at an edge sweep the access over it in steps
of one ``clk`` cycle and check that every outcome is one of the table's and
that the outcome changes once over the sweep. Where the outcome at the
execution edge itself matters, ``make formal`` proves it on the core side of
the crossing.

.. list-table::
   :header-rows: 1
   :widths: 30 48 22

   * - Event
     - Outcome
     - Run
   * - Write to ``PIC_WIDTH``, ``PIC_HEIGHT``, ``MODE`` or ``DEBLOCK`` at
       the edge of a picture start
     - The picture takes the set as it stood before the edge. The write stays
       in the programmed set and waits for the next ``COMMIT``.
     - ``pictures``, ``MODE`` write swept over the start
   * - ``COMMIT`` executed at the edge of a picture start
     - The take wins and ``COMMIT`` reads 0 afterwards. The picture takes the
       programmed set, which holds every write made before the ``COMMIT``,
       so the result is the same as a ``COMMIT`` one edge earlier. At the
       port you see the set taken whole by that picture or by the next, and
       never lost.
     - ``pictures``, ``COMMIT`` swept over the start, and ``make formal``
       at the edge itself
   * - Write after ``COMMIT`` and before the picture start
     - Taken with the set, because the take copies the programmed set at the
       start
     - ``pictures``, late ``COMMIT``
   * - ``COMMIT`` or a write to the set after the picture's first record or
       beat is transferred, while its first unit waits for a free bank
     - Taken by that picture, because the picture starts only when its first
       unit enters phase A
     - ``pictures``, late ``COMMIT``
   * - ``COMMIT`` executed after the picture's first beat is transferred,
       with its records held back, a bank free and the fill idle
     - The picture started at the edge after that beat and keeps the set
       it took. ``COMMIT`` stays pending, and the next picture takes it.
     - ``pictures``, ``COMMIT`` after the first beat
   * - ``COMMIT`` written while pending
     - No change, still pending
     - ``pictures``, late ``COMMIT``
   * - Write of 0 to ``COMMIT``
     - No effect
     - ``resets``
   * - Two writes to one register of the set before the take
     - The later write is taken
     - ``pictures``, late ``COMMIT``
   * - Write to ``PIC_WIDTH``, ``PIC_HEIGHT``, ``MODE`` or ``DEBLOCK``
       during a picture
     - Only the programmed set changes. The running picture and its units in
       flight keep their taken set.
     - ``pictures``
   * - ``STATUS`` bit cleared at the edge that sets it again
     - The new error wins, the bit stays 1
     - ``last_errors``, clear swept over the error
   * - ``STATUS`` written with some bits 1
     - Only the bits written 1 are cleared. ``picture_active`` ignores the
       write.
     - ``last_errors``
   * - Read of ``COMMIT``, ``STATUS`` or a count at an edge that changes it
     - The value before the edge
     - ``last_errors``, ``UNIT_COUNT`` read while units leave
   * - Read of a count or ``STATUS`` while the last beat of a unit waits on
       ``alf_sample_*``
     - The unit is not counted, and ``picture_active`` stays 1 to the end of
       its picture. The counts and ``picture_active`` change at the edge
       after that beat is transferred.
     - ``last_errors``, last beats held
   * - Output stalled while input continues
     - The block takes input until both banks hold a unit and the link skid
       buffers are full, then holds ``recon_*_ready`` low. No beat is lost
       and the output order is unchanged.
     - ``backpressure``, ``pictures``
   * - Both input links offered at once
     - Independent, the order between them is free
     - every run
   * - Register access during a reset of either domain
     - As the next section gives
     - ``resets``

Resets at the ports
-------------------

Counting edges
~~~~~~~~~~~~~~

Each reset pin is synchronized in its clock domain, and the ports follow
the synchronized reset. For a change of a reset pin, edge 1 is the first
rising edge of that domain's clock that samples the pin at its new level.
Fall edges count from the assertion and rise edges from the release.
Outputs that follow the reset change just after edge 2, and flops take their
reset values at fall edge 3. While ``test_mode`` is high the synchronizers
are bypassed. Outputs that follow a reset change when its pin changes, and
flops take their reset values and leave reset at edge 1.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Reset
     - Minimum length
     - Reason
   * - ``rst_n``
     - 4 ``clk`` cycles
     - Two synchronizer stages plus two cycles
   * - ``cfg_rst_n``
     - 4 ``cfg_clk`` cycles
     - The same in the ``cfg_clk`` domain

Both clocks must run during either reset.

Core reset alone
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - ``clk`` edge of ``rst_n``
     - ``recon_sample_ready``, ``recon_info_ready``
     - ``alf_sample_valid``
   * - Fall edges 1 and 2
     - Unchanged, transfers still take place
     - Unchanged, transfers still take place
   * - Just after fall edge 2
     - Low
     - Low
   * - Fall edge 3 to rise edge 3
     - Low, no transfer
     - Low, no transfer
   * - Just after rise edge 3
     - High
     - Low until the block has output
   * - Rise edge 4
     - First transfer possible
     -

Records and beats taken at fall edges 1 and 2 are discarded at fall edge 3
with everything else the block holds. Output beats transferred at fall edge 2
or earlier are delivered and are not sent again. After the reset the block
expects the first unit of a picture on both input links. Every register takes
its reset value at fall edge 3, ``COMMIT`` and the ``STATUS`` bits are
cleared, and the first picture after the reset uses the reset values.

The register port keeps running on ``cfg_clk``. The core executes no access
from fall edge 3 to rise edge 2.

- An access that the core executed at fall edge 2 or earlier is never
  executed again. It is acknowledged once the port sees the core out of
  reset. A write executed this way is overwritten by the reset value at fall
  edge 3, and a read returns the value read before the reset.
- An access that the core has not executed by fall edge 2, including one
  raised during the reset, waits. It is executed at rise edge 3 or later and
  acknowledged normally, so it sees the reset values.
- ``reg_ack`` does not rise from ``cfg_clk`` edge 3 (4) after fall edge 2
  until edge 3 (4) after rise edge 2. A ``reg_ack`` that is already high
  stays high until ``reg_req`` falls.
- A core reset shorter than one ``cfg_clk`` period can pass without the port
  seeing it. ``reg_ack`` can then rise during the reset, but only for an
  access that the core executed before it.

Port reset alone
~~~~~~~~~~~~~~~~

Edges are ``cfg_clk`` edges of ``cfg_rst_n``. The core keeps running, and the
register file, the links and the datapath are not affected.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - ``cfg_clk`` edge of ``cfg_rst_n``
     - Register port
   * - Fall edges 1 and 2
     - A request can still be taken
   * - Just after fall edge 2
     - ``reg_ack`` low
   * - Fall edge 3
     - Request withdrawn, ``reg_ack`` and ``reg_rdata`` cleared
   * - Fall edge 3 to rise edge 2
     - No request taken
   * - Rise edge 3
     - First request can be taken

- A request taken at fall edge 1 or earlier that the core has not yet
  executed reaches the core within four ``clk`` cycles and is executed
  exactly once. It is not acknowledged.
- A request taken at fall edge 2 is executed at most once, depending on
  whether the core sees the request or the port reset first. It is not
  acknowledged.
- The core executes nothing from ``clk`` edge 3 (4) after fall edge 2 until
  the port reset has been released.
- A request is taken only if ``reg_req`` was sampled low at some edge from
  fall edge 3 on. A request held high across the reset is therefore not
  taken again and not acknowledged, and you must lower ``reg_req`` for at
  least one edge before you raise it again. A request raised after fall
  edge 3, for example in the first cycle after the pin is released, is taken
  at rise edge 3.

Both resets
~~~~~~~~~~~

Each reset acts on its domain as described above, with one exception. An
access that the core has not executed by fall edge 2 of ``rst_n`` is dropped.
It is neither executed nor acknowledged. At power-up you must assert both
resets together and hold both for at least 4 ``cfg_clk`` cycles with both
clocks running. The core side of the
register handshake is cleared only by the port reset, so the core must not
leave its reset before the port reset has reached it.
