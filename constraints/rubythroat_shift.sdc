# CLOCKS
create_clock -name core_clk -period 50.0 [get_ports core_clk]
create_clock -name reg_clk -period 50.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Scan shift: every scan flop takes SCD and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Reset flops take the reset pins directly, bypassing the synchronizers.
set_case_analysis 1 [get_ports scan_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAMs have a typical view only, so their delays get twice the cells' derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */sky130_sram_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */sky130_sram_*]

# SLEW LIMIT
# The SRAM view's 0.04 ns limit on addr0, addr1 and wmask0 is met by no cell and is taken out of the flow's
# copy. The macro's default limit for its other pins, 0.5 ns, stands in, and OpenSTA sets it only design-wide.
set_max_transition 0.5 [current_design]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set register [at_mean_arrival reg_clk]

# SCAN PORTS
# Chains 0 to 6 are on core_clk and chain 7 on reg_clk.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 10.0 $core_scan_inputs
set_input_delay {*}$core -min 0.0 $core_scan_inputs
set_output_delay {*}$core -max 10.0 $core_scan_outputs
set_output_delay {*}$core -min 0.0 $core_scan_outputs
set_input_delay {*}$register -max 10.0 [get_ports {scan_in[7]}]
set_input_delay {*}$register -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$register -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$register -min 0.0 [get_ports {scan_out[7]}]

# FUNCTIONAL PORTS
# The tester holds them in shift, but they stay timed so that no path is left without a bound.
set core_inputs [get_ports {spike_valid spike_axon[*] spike_stamp[*] event_ready ts_strobe ts_count[*]}]
set core_outputs [get_ports {spike_ready event_valid event_data[*]}]
set_input_delay {*}$core -max 10.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 10.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register -max 10.0 $register_inputs
set_input_delay {*}$register -min 0.0 $register_inputs
set_output_delay {*}$register -max 10.0 $register_outputs
set_output_delay {*}$register -min 0.0 $register_outputs

# RESETS
set resets [get_ports {core_rst_n reg_rst_n}]
# Both resets reach every reset flop directly in this mode and are held inactive while the chains shift.
set_max_delay 13.333 -ignore_clock_latency -from $resets
# The reset has no hold relation to either clock.
set_false_path -hold -from $resets

# REGISTER PORT CROSSINGS
# Chains never mix the clocks, and the functional crossings keep their bound from the functional mode.
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
# The same bound for the crossings from core_clk back to reg_clk.
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
# The two clocks are asynchronous, so the crossings have no hold relation.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
