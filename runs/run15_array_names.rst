Run 15: RTL names for the flops of arrays
=========================================

Run 15 is the ``signoff`` rtl check, with equiv and size, on run 12's layout after renaming, and once more on a
resynthesized netlist. No routed stage was rerun.

Cause
-----

In runs 10 to 14 the rtl check paired only part of the final netlist with the RTL (run 14, 1,813 s)::

   OPEN  rtl          4 of 6 items passed
         registers: 6087 of 12768 registers' next states differ from the RTL
         macros: 56 of 2886 macro inputs differ from the RTL
         note: 6540 registers of the RTL have no partner: u_unit_control.bank_state[1][0], ...
         note: 5348 registers of the final netlist have no partner: _257994_, _257995_, ...

Synthesis reads every unpacked array as a flat vector (``--no-implicit-memories``), and ``renames -wire`` names
each flop after its bit of that vector. The check reads the RTL with the arrays kept as memories and names a
flop after its element and bit. For ``bank_state_t bank_state [2]`` of 2 bits the netlist had
``u_unit_control.bank_state[3]$_SDFFE_PP0P_`` where the check expects ``u_unit_control.bank_state[0][1]``.
slang puts the right-hand element of the range in the low bits, as in a packed array, so element 0 of ``[2]`` is
the upper half. This was measured on a small module with the installed yosys, and it is not the order that the
names suggest. Of the 6,540 RTL registers without a partner, 6,375 were bits of the 98 arrays that the RTL read
keeps. Arrays of one-bit elements were worse than unpaired: ``queue_selected[10]`` exists on both sides but is
element 21 in the netlist, so the check compared the wrong flops and reported them as different.

The other 165 were registers that synthesis had merged or recoded, which the check pairs by itself once the
arrays match, and 208 flops that hold words of the edge decision's tables. ``memory_dff`` had merged the index
registers of ``u_transpose_stage.u_edge_decision`` into the read ports of the table ROMs, so the netlist
registered the table outputs (``u_edge_decision.chroma_param[14]`` and 104 unnamed flops), which the RTL does
not have.

Fix
---

- ``flow/array_shapes.tcl`` reads the RTL with yosys and slang, keeping the arrays, and writes
  ``build/flow/arrays.txt`` with each array's range and element width. The direction of the range is read from the
  declaration at the memory's source position and checked against the memory's size and lowest index.
- ``flow/synth_names.tcl`` runs after ORFS synthesis. ``flow/array_names.tcl`` renames every flop of a flattened
  array to its element and bit, and the stage writes ``synth.odb`` and ``synth.v`` from the renamed database, so
  that the equiv check compares like names. 8,821 flops of 88 arrays are renamed. The 9 ``negate_q`` arrays and
  ``index_bs`` keep no flop under their own name, because synthesis names those flops after the wires they drive.
- ``flow/orfs_config.mk`` passes ``-nordff`` to synth, so that no register is merged into a table lookup.

The renaming stops with an error when a flop lies beyond its array's shape, when a new name is taken, when the
table is empty or matches no flop, and when a flop that carries an array's name has no bit index. With
``bank_state`` given as one bit wide::

   Error: synth_names.tcl, 8 array_names: u_unit_control.bank_state[2]$_SDFFE_PN0P_ lies beyond u_unit_control.bank_state, 2 elements of 1 bits

openroad exits with 1 and writes neither file. ``array_shapes.tcl`` stops in the same way on a range that is not
a pair of numbers (``[W-1:0]``).

Results
-------

The renaming was applied to a copy of run 12's ``final.odb`` and ``synth.odb``. The renamed ``final.odb`` is the
same file byte for byte on a second run, and a second rtl check on it, run with equiv and size, gave the same
figures in 628 s. For ``-nordff`` the RTL was synthesized again with the flow's ``make
floorplan``, and the check read the floorplan database in place of the final one.

.. list-table::
   :header-rows: 1

   * - check, item
     - run 14 (run 12's layout)
     - run 12's layout renamed
     - resynthesized with ``-nordff``, renamed, floorplan database
   * - rtl
     - 4 of 6 items, 1,813 s
     - 5 of 6 items, 679 s
     - every item of the check passes, 763 s
   * - rtl registers
     - 6,087 of 12,768 differ
     - 72 of 16,903 differ, all ``u_transpose_stage.pass_chroma_param``
     - 16,750 of 16,903 proved, 153 points rest on random runs
   * - rtl macros
     - 56 of 2,886 differ
     - 2,886 of 2,886
     - 2,886 of 2,886
   * - registers without a partner (RTL, netlist)
     - 6,540, 5,348
     - 64, 208
     - 64, 0
   * - rtl random runs
     - not reached
     - not reached
     - 0 differences in 64 runs of 20,000 cycles
   * - equiv
     - 6 of 6
     - 6 of 6 against the renamed ``synth.v``; 6,204 of 16,902 differ against the unrenamed one
     - 6 of 6
   * - registers, cells (size)
     - 16,902, 140,175
     - 16,902, 140,175
     - 16,694, 139,792

On the resynthesized database the rtl check fails only because the row ``gloucester_dbf:rtl`` in
``signoff/pending`` no longer has anything under it. The 64 RTL registers without a partner are 60 bits of
``u_htdf_engine.fallback_luma`` and bit 6 of four copies of the coding record, which synthesis removed because
nothing reads them.
Without wires, the worst slack into the edge decision's registers went from 164.2 ps (the table-word registers)
to 193.5 ps (``index_chroma``) with ``-nordff``, and into ``pass_chroma_param`` from 390.8 to 363.2 ps.

Not checked
-----------

The full flow has not run with these changes, so no routed layout carries the new names or the ``-nordff``
netlist. The rtl check on the resynthesized netlist read its floorplan database, before placement, scan
stitching, the clock tree and hold repair. The gate-level runs and the own scripts did not run on the netlist
written by ``flow/synth_names.tcl``.
