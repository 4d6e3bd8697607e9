# Synthesized netlist names

source [file join [file dirname [info script]] stage_setup.tcl]
read_db $::env(SYNTH_DB)

# Name the flops of arrays as the RTL does
# The netlist is written from the renamed database, so that it and every later stage use the same names.
source [file join $project flow array_names.tcl]

write_db [file join $build synth.odb]
write_verilog [file join $build synth.v]
