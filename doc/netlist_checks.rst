Netlist checks
==============

Two scripts simulate a gate-level netlist of ``gloucester_dbf`` in Icarus
Verilog with the kit's cell models. ``scripts/reset_sim.py`` is the
four-state reset simulation that design review finding DR-8 asks for. It
starts the block from an unknown state, resets it three times and checks that
no control output is unknown after any reset. ``scripts/scan_shift.py`` shifts
a pattern through every scan chain of the stitched netlist and checks that it
comes out intact. Both take the yosys netlist as well as a netlist that
OpenROAD writes from a database. Each exits with status 1 when its check fails
or cannot run, including a missing file, a compile error and a time-out.


Cell and macro models
---------------------

The kit holds Verilog models for its RVT cells only. Each script therefore
writes the models of the cells that the netlist uses into its build folder
(``cells.v``) and gives each LVT and SLVT cell a renamed copy of the RVT
model. Tap, filler and decap cells get empty modules, and a cell of that kind
with connected ports stops the run. No kit file is copied into the
repository.

The flops and the clock-gate latch are the kit's UDPs, which have no initial
value, so every flop and latch starts unknown (X). The script looks for an
initial statement in every sequential model, removes any from its copy and
says so. The kit's models have none. The simplified flop models that ORFS
adds for Verilator are not used. The SRAMs use the project's models in
``tb/models``, whose contents and read data also start unknown.

One change is made to the flop models. Each flop output switches 10 ps after
its clock edge. With zero-delay cells a flop on a gated or buffered clock sees
the edge some delta cycles after ``clk`` and would otherwise sample data that
changed at the same edge.


Reset simulation
----------------

Running it
~~~~~~~~~~

Run the script from the project root with ``$FLOW_HOME`` set:

.. code-block:: sh

   python3 scripts/reset_sim.py                      # build/flow/synth.v
   python3 scripts/reset_sim.py build/flow/final.v   # any other netlist

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Option
     - Default
     - Use
   * - ``NETLIST``
     - ``build/flow/synth.v``
     - Netlist whose top module is ``gloucester_dbf``
   * - ``--case``
     - ``tests/cases/addb_narrow_cu``
     - Single-picture bench case that supplies the traffic
   * - ``--build``
     - ``build/sim/reset``
     - Cell library, logs and simulator image
   * - ``--core-reset-cycles``, ``--port-reset-cycles``
     - 4, 4
     - Reset lengths, the specification's minimum
   * - ``--max-cycles``
     - 40,000
     - ``clk`` cycles before the testbench stops
   * - ``--timeout``
     - 3,600
     - Seconds allowed for the compile and again for the run

The testbench is ``tb/netlist/reset_tb.sv``. It runs ``clk`` at 1.0 GHz and
``cfg_clk`` at 125 MHz with edges that never meet, holds ``test_mode``,
``scan_en`` and ``scan_in`` at 0 and ``alf_sample_ready`` at 1, and drives
every other input from the case or at 0.

Sequence
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Step
     - What happens
   * - Power-up
     - ``rst_n`` and ``cfg_rst_n`` are low together from time 0 for 4
       ``cfg_clk`` cycles. The case's registers and ``COMMIT`` are written
       from the first ``cfg_clk`` cycle after the release, then ``ID`` and
       ``PIC_WIDTH`` are read back.
   * - Pass 1
     - The case streams until 200 output beats have been taken.
   * - Core reset
     - ``rst_n`` alone is low for 4 ``clk`` cycles in mid-traffic. A read of
       ``PIC_WIDTH`` and ``MODE`` starts in the first ``cfg_clk`` cycle after
       the release, and both must return their reset values.
   * - Pass 2
     - The registers are written again and the whole case streams.
   * - Port reset
     - While pass 3 streams the whole case, ``cfg_rst_n`` alone is low for 4
       ``cfg_clk`` cycles. A read in the first cycle after the release must
       return the written ``PIC_WIDTH``, and ``ID`` must read 0x47444246.

The control outputs are reported at six points: at the end of each reset,
when the flops have taken their reset values, and four edges of the reset's
clock after its release. From the first of these points on, the testbench also
looks at the control outputs at every falling edge of ``clk``, so an unknown
value between the points fails the run as well.

.. list-table::
   :header-rows: 1
   :widths: 25 12 63

   * - Output
     - Checked
     - Reason
   * - ``recon_sample_ready``
     - yes
     - Handshake of the sample link
   * - ``recon_info_ready``
     - yes
     - Handshake of the coding-information link
   * - ``alf_sample_valid``
     - yes
     - Handshake of the output link
   * - ``alf_sample_last``
     - yes
     - Marks the last beat of a unit
   * - ``reg_ack``
     - yes
     - Handshake of the register port
   * - ``alf_sample_data``
     - no
     - Sample data, read only with ``alf_sample_valid``
   * - ``reg_rdata``
     - no
     - Read data, read only while ``reg_ack`` is high
   * - ``scan_out``
     - no
     - Test data, driven by the last flop of each chain and read only in
       shift mode

The script stops when the netlist has an output that the list does not name.
The run fails on an unknown or floating control output, a register read that
differs, a missing acknowledge, an output stall of 20,000 cycles, a
testbench that does not finish and any failure to compile or run. The output
beats of each pass are also compared with the case's ``expect.hex`` and
counted, but this comparison is printed for information and does not decide
the result.

Results
~~~~~~~

Every run used the case ``addb_narrow_cu`` (a 128 x 64 picture, 512 records,
1,536 beats in and 1,836 beats out per pass) and simulated 7,064 ``clk``
cycles. ``synth.v`` is the synthesized netlist of run 3, with 139,355 cells
and 18 macros. The other netlists are copies of it, edited under
``build/sim/`` at the instance and pin given.

.. list-table::
   :header-rows: 1
   :widths: 36 34 15 15

   * - Netlist
     - Result
     - Compile
     - Run
   * - ``synth.v``
     - FAIL, ``alf_sample_last`` unknown after the power-up reset
     - 11 s, 1.5 GB
     - 168 s, 555 MB
   * - ``synth.v`` with ``alf_sample_last`` ANDed with
       ``alf_sample_valid`` (one AND2 cell at the port)
     - PASS
     - 11 s, 1.5 GB
     - 169 s, 555 MB
   * - As above, and the reset of ``u_alf_link.valid_q`` removed (instance
       ``_245350_``, pin B tied to 0)
     - FAIL, ``alf_sample_valid`` unknown in cycles 34 and 35, just after
       the power-up release
     - 11 s, 1.5 GB
     - 171 s, 555 MB
   * - As the passing copy, and the reset term removed from the enable of
       ``u_fill_path.u_gate_record`` (instance ``_249432_``, pin A tied to 1)
     - PASS, the fault is not seen
     - 11 s, 1.5 GB
     - 168 s, 555 MB
   * - Development stitch of run 3, described under the scan results
       (OpenROAD netlist, 150,031 cells, of which 10,675 are taps)
     - FAIL, as ``synth.v``
     - 13 s, 2.0 GB
     - 289 s, 832 MB

The failing run on ``synth.v`` prints these lines:

.. code-block:: text

   reset_tb: check power_up asserted recon_sample_ready=0 recon_info_ready=0 alf_sample_valid=0 alf_sample_last=x reg_ack=0
   reset_tb: check power_up released recon_sample_ready=1 recon_info_ready=1 alf_sample_valid=0 alf_sample_last=x reg_ack=0
   reset_tb: check core released recon_sample_ready=1 recon_info_ready=1 alf_sample_valid=0 alf_sample_last=0 reg_ack=0
   reset_tb: check port released recon_sample_ready=1 recon_info_ready=1 alf_sample_valid=1 alf_sample_last=0 reg_ack=0
   reset_tb: done at cycle 7064, 0 errors, 1150 cycles with an unknown control output

``alf_sample_last`` is bit 80 of the head register of the output skid buffer
(``sample_link_out``), which has no reset. It stays unknown from power-up until
the first beat enters the buffer, 1,150 cycles in this run, and after a later
reset it keeps the value of the last beat. To fix it, either reset that bit in
the head and spare registers or drive ``alf_sample_last`` from
``head_q[80] && valid_q``. The passing copy emulates the second fix. The RTL
is not changed yet, so the check fails on the synthesized netlist.

The first picture after power-up also carries unknown samples in 24 of its
first 200 beats, while both later pictures carry none and match the case beat
for beat. A run of the same netlist with every flop starting at 0, and another
with every flop starting at 1, gave the case's output exactly in all three
passes, the first 200 beats included. The unknowns
therefore come from the pessimism of the four-state gate models, not from a
dependence on the power-up state, although only these two starting states
were tried.

The missing reset term in the ``u_gate_record`` enable is not seen at the
ports, because no flop behind a clock gate in this RTL has a reset. Every
gated register holds data that is loaded before it is used. The check
therefore covers DR-8 through the ungated control path only, and the rule
that every enable is ORed with the reset is held by review of the RTL.


Scan shift simulation
---------------------

Running it
~~~~~~~~~~

.. code-block:: sh

   python3 scripts/scan_shift.py build/flow/scan.v --chains build/flow/scan_chains.txt

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Option
     - Default
     - Use
   * - ``NETLIST``
     - ``build/flow/scan.v``
     - Stitched netlist
   * - ``--chains``
     - ``scan_chains.txt`` beside the netlist
     - Chain report of the stitch stage
   * - ``--expect-chains``
     - 16
     - Number of chains the report must list
   * - ``--build``
     - ``build/sim/scan``
     - Cell library, chain table, logs and simulator image
   * - ``--seed``
     - 1
     - Seed of the patterns
   * - ``--timeout``
     - 3,600
     - Seconds allowed for the compile and again for the run

The chain report has one line ``chain <index> length <L> clock <clock>`` for
each chain, followed by the names of its flops in order from ``scan_in`` to
``scan_out``, one a line. A name may be written as in Verilog or as in the
database, because the script compares names without their escapes.

What it checks
~~~~~~~~~~~~~~

The script first traces every chain in the netlist. It starts at
``scan_out[i]``, passes back through buffers and inverters to the ``QN`` of a
scan flop, goes on from that flop's ``SI`` and stops at ``scan_in[i]``. The
traced flops must be those of the report in the same order. Each scan flop
(``SDFH`` has only ``QN``) and each inverter on the way adds one inversion.
The script also checks that the scan enable of every scan flop and clock gate
comes from ``scan_en`` through buffers only.

The testbench ``tb/netlist/scan_tb.sv`` then holds ``test_mode`` and
``scan_en`` high and both resets inactive, and drives ``clk`` and ``cfg_clk``
from one 100 MHz shift clock. It shifts a pseudo-random pattern of the longest
length plus 32 bits into every chain at once. After rising edge n the output
of a chain of length L must be bit n - L + 1 of its pattern, inverted when
the chain has an odd number of inversions. Every chain is compared from bit 0
of its pattern on, so it compares at least 33 bits that have passed through
every one of its flops. The result names each chain that has a mismatch, an
unknown output or a break in the trace.

Results
~~~~~~~

The flow's stitched netlist and chain report do not exist yet, so the script
was tried on two netlists made for the purpose under ``build/sim/``. The first
is a small hand-written netlist with two chains. Chain 0 has three flops on
``clk``, one of them behind a clock gate, and an inverter in its stitch, and
chain 1 has five flops on ``cfg_clk``. The second is a development stitch of
the swapped flops of run 3, made in OpenROAD from ``pdn.odb`` and written with
``write_verilog``. It has 15 chains of ``clk`` flops in database order, one
chain of the 78 ``cfg_clk`` flops and one inverter added in chain 3. It is not
the flow's stitch stage, its chains are not balanced, and it still holds the
synchronizer first stages.

.. list-table::
   :header-rows: 1
   :widths: 40 30 15 15

   * - Netlist
     - Result
     - Compile
     - Run
   * - Hand-written, two chains
     - PASS, 35 and 33 bits compared
     - below 1 s
     - below 1 s
   * - Hand-written, ``SI`` of the third flop of chain 0 taken from the
       first flop
     - FAIL, chain 0 named by the trace and by 19 of 35 bits
     - below 1 s
     - below 1 s
   * - Hand-written, ``SI`` of the third flop of chain 1 open
     - FAIL, chain 1 named, all 33 bits unknown
     - below 1 s
     - below 1 s
   * - Development stitch, 16 chains of 78 to 1,121 flops
     - PASS, 1,153 shift cycles
     - 15 s, 2.0 GB
     - 262 s, 830 MB
   * - Development stitch with the ``SI`` pins of flops 500 and 501 of
       chain 7 swapped
     - FAIL, chain 7 named by the trace and by 20 of 33 bits
     - 13 s, 2.0 GB
     - 287 s, 830 MB

The run with the swapped pins prints:

.. code-block:: text

   scan_shift: chain 7: clk, 1121 flops, 1120 traced, 1120 inversions from scan_in to scan_out
   scan_tb: chain 7 bit 0 is 0, expected 1
   scan_shift: chain 7: the netlist has 1120 flops and leaves the report at position 500 (u_htdf_engine.queue_y[79]$_DFFE_PP_ where the report has u_htdf_engine.queue_y[78]$_DFFE_PP_)
   scan_shift: chain 7: 20 of 33 bits differ, 0 unknown, first at bit 0
   scan_shift: FAIL: 2 problems, chains 7


Not run
-------

The scan shift has since run on the final netlist of run 10 and passed: all 16
chains shifted 1,154 cycles without a mismatch, with the 14,680 hold buffers in
place. The reset simulation failed on the synthesized netlist of the frozen RTL
(``alf_sample_last``) and passes on run 10's final netlist, which includes the
fix made after RTL freeze (7,056 ``clk`` cycles). Both passed again
on the final netlist of run 11 (16 chains, 1,154 cycles, 14,665 hold buffers;
no control output unknown after any reset). The earlier
runs above come from the RTL of run 3. The capture mode is not simulated.
