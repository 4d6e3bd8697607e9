# Scan capture mode constraints

# Tester clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk cfg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk cfg_clk}]

# Test straps
# Capture needs the synchronizer bypass and every scan flop on its functional input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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

# Scan ports, 40% of the tester period
# Chain 15 holds the cfg_clk registers and the other chains the clk registers.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
    scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
    scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_arrival 4000 $core_scan_inputs
set_output_delay {*}$core_arrival 4000 $core_scan_outputs
set_input_delay {*}$port_arrival 4000 [get_ports {scan_in[15]}]
set_output_delay {*}$port_arrival 4000 [get_ports {scan_out[15]}]

# Tester-driven resets
# With test_mode high the reset pins bypass the synchronizers, so the tester drives them as data of their own domain.
set_input_delay {*}$core_arrival 4000 [get_ports rst_n]
set_input_delay {*}$port_arrival 4000 [get_ports cfg_rst_n]

# Functional ports
set functional_inputs [get_ports -filter "direction == input" {recon_* alf_*}]
set functional_outputs [get_ports -filter "direction == output" {recon_* alf_*}]
set_input_delay {*}$core_arrival 4000 $functional_inputs
set_output_delay {*}$core_arrival 4000 $functional_outputs
set_input_delay {*}$port_arrival 4000 [get_ports -filter "direction == input" reg_*]
set_output_delay {*}$port_arrival 4000 [get_ports -filter "direction == output" reg_*]

# Clock-domain crossings
# Capture never pulses clk and cfg_clk in the same tester cycle (the integration notes give this rule for test),
# so a path between them never launches and captures on one edge. Each direction keeps the functional bound of
# one core period, and its hold check is cut.
# The bound starts at the registers. In test mode each reset pin also reaches the other domain without a
# synchronizer (rst_n through core_out_of_reset into the cfg_clk request and read-data registers, cfg_rst_n through
# port_out_of_reset into the clk side of rtl/register_port.sv). The tester drives those pins 4 ns into its cycle,
# and the other clock captures them at its next edge, so they are timed as tester-cycle paths, not bound to 1 ns.
set_max_delay 1000 -ignore_clock_latency -from [all_registers -clock clk] -to [get_clocks cfg_clk]
set_max_delay 1000 -ignore_clock_latency -from [all_registers -clock cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
