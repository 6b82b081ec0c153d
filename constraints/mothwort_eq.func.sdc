# Mothwort-EQ functional mode

# Core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Register port clock
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# Time the built tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hold scan_mode low as in mission operation. The tester owns the pin and only
# the shift mode sets it, which takes the reset synchronizers out of the path.
set_case_analysis 0 [get_ports scan_mode]

# Hold scan_en low as well, except in the flow, which sets SCAN_EN_FREE so that
# hold repair also covers the shift paths
if {![info exists ::env(SCAN_EN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  # Leave out setup from scan_en in the flow. It changes only between scan
  # shift and capture, under the tester's 100 MHz clocks, and its tree to every
  # scan flop would otherwise take the setup repair that functional paths need.
  set_false_path -setup -from [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [get_ports soft_*]
set_load 10 [get_ports {reg_ack reg_rdata* scan_out*}]

# Count port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set port_outside [at_mean_arrival reg_clk]

# Samples from the dispersion filter
set_input_delay {*}$core_outside -max 400 [get_ports rx_*]
set_input_delay {*}$core_outside -min 0 [get_ports rx_*]

# Soft outputs to the FEC decoder
set_output_delay {*}$core_outside -max 350 [get_ports soft_*]
set_output_delay {*}$core_outside -min 0 [get_ports soft_*]

# Register port pins
set port_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set port_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$port_outside -max 4000 $port_inputs
set_input_delay {*}$port_outside -min 0 $port_inputs
set_output_delay {*}$port_outside -max 4000 $port_outputs
set_output_delay {*}$port_outside -min 0 $port_outputs

# Scan pins of the clk chains
set core_chains {0 1 2 3 4 5 6 7}
set core_scan_in [get_ports [concat scan_en scan_mode [lmap chain $core_chains {format {scan_in[%d]} $chain}]]]
set core_scan_out [get_ports [lmap chain $core_chains {format {scan_out[%d]} $chain}]]
set_input_delay {*}$core_outside -max 400 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 350 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out

# Scan pins of the reg_clk chain
set_input_delay {*}$port_outside -max 400 [get_ports {scan_in[8]}]
set_input_delay {*}$port_outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$port_outside -max 350 [get_ports {scan_out[8]}]
set_output_delay {*}$port_outside -min 0 [get_ports {scan_out[8]}]

# Resets
set_input_delay {*}$core_outside 0 [get_ports rst_n]
set_input_delay {*}$port_outside 0 [get_ports reg_rst_n]

# Both resets are asynchronous at the pins and go only to their reset
# synchronizers, in both clock domains. Bound each wire to one core period from
# the pin, and drop the hold check, which a synchronizer makes meaningless.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# Register port into clk
set hold_registers [get_cells {u_regport.acc_*}]
set request [get_cells {u_regport.req*}]

# The hold registers load one reg_clk cycle before the request rises, so they
# have settled long before the synchronized request lets the bank read them.
# Hold their wires to one core period and drop the hold check.
set_max_delay 1000 -ignore_clock_latency -from $hold_registers -to [get_clocks clk]
set_false_path -hold -from $hold_registers -to [get_clocks clk]

# The request enters a two-stage synchronizer on clk. Bound it likewise.
set_max_delay 1000 -ignore_clock_latency -from $request -to [get_clocks clk]
set_false_path -hold -from $request -to [get_clocks clk]

# Register port back to reg_clk
set acknowledge [get_cells {u_regport.ack*}]
set read_register [get_cells {u_regbank.acc_rdata*}]

# The acknowledge enters a two-stage synchronizer on reg_clk. Bound it to one
# core period and drop the hold check.
set_max_delay 1000 -ignore_clock_latency -from $acknowledge -to [get_clocks reg_clk]
set_false_path -hold -from $acknowledge -to [get_clocks reg_clk]

# The read register is loaded before the acknowledge rises and holds until the
# next access, so reg_rdata samples it settled. Bound it likewise.
set_max_delay 1000 -ignore_clock_latency -from $read_register -to [get_clocks reg_clk]
set_false_path -hold -from $read_register -to [get_clocks reg_clk]
