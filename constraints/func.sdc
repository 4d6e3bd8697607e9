# Functional mode constraints

# Core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Register-port clock
create_clock -name cfg_clk -period 8000 [get_ports cfg_clk]
set_clock_uncertainty -setup 240 [get_clocks cfg_clk]
set_clock_uncertainty -hold 240 [get_clocks cfg_clk]

# Test straps
# test_mode stays low in functional operation, which keeps both reset synchronizers in the path.
set_case_analysis 0 [get_ports test_mode]
# scan_en is held low here but left free when the flow sets SCAN_ENABLE_FREE, so that placement and
# repair see the shift paths from each scan flop to the next and fix their hold.
if {![info exists ::env(SCAN_ENABLE_FREE)]} {
    set_case_analysis 0 [get_ports scan_en]
}

# Boundary drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM macros have only a typical view, so their cell delays carry twice the derate of the kit cells.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_256x256 */fakeram_256x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_256x256 */fakeram_256x64}]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]
set port_arrival [at_mean_arrival cfg_clk]

# Reconstruction links, west edge
set recon_inputs [get_ports -filter "direction == input" recon_*]
set recon_outputs [get_ports -filter "direction == output" recon_*]
set_input_delay {*}$core_arrival -max 400 $recon_inputs
set_input_delay {*}$core_arrival -min 0 $recon_inputs
set_output_delay {*}$core_arrival -max 400 $recon_outputs
set_output_delay {*}$core_arrival -min 0 $recon_outputs

# Loop-filter link, east edge
set alf_inputs [get_ports -filter "direction == input" alf_*]
set alf_outputs [get_ports -filter "direction == output" alf_*]
set_input_delay {*}$core_arrival -max 450 $alf_inputs
set_input_delay {*}$core_arrival -min 0 $alf_inputs
set_output_delay {*}$core_arrival -max 450 $alf_outputs
set_output_delay {*}$core_arrival -min 0 $alf_outputs

# Register port, north edge
set reg_inputs [get_ports -filter "direction == input" reg_*]
set reg_outputs [get_ports -filter "direction == output" reg_*]
set_input_delay {*}$port_arrival -max 3200 $reg_inputs
set_input_delay {*}$port_arrival -min 0 $reg_inputs
set_output_delay {*}$port_arrival -max 3200 $reg_outputs
set_output_delay {*}$port_arrival -min 0 $reg_outputs

# Scan ports
# Chain 15 holds the cfg_clk registers and the other chains the clk registers. Each port gets 40% of its clock
# period, as the scan ports do in the shift mode.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
    scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
    scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_arrival -max 400 $core_scan_inputs
set_input_delay {*}$core_arrival -min 0 $core_scan_inputs
set_output_delay {*}$core_arrival -max 400 $core_scan_outputs
set_output_delay {*}$core_arrival -min 0 $core_scan_outputs
set_input_delay {*}$port_arrival -max 3200 [get_ports {scan_in[15]}]
set_input_delay {*}$port_arrival -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$port_arrival -max 3200 [get_ports {scan_out[15]}]
set_output_delay {*}$port_arrival -min 0 [get_ports {scan_out[15]}]

# Clock-domain crossings
# clk and cfg_clk are asynchronous and meet only at the register port's synchronizers and held request and
# response fields, so each direction is bounded to one core period and its hold check is cut.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]

# Asynchronous resets
# rst_n and cfg_rst_n arrive unrelated to either clock and reach only the first stage of their reset
# synchronizers, so their delay is bounded to one core period and their hold check is cut.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
