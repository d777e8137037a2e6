# Functional mode of tree_verifier (ps, fF)

# scan_en stays low in functional operation, so every scan flop takes its
# functional input and the clock gates follow their enables. The shift mode
# times the scan paths.
set_case_analysis 0 [get_ports scan_en]

# clk_core
create_clock -name clk_core -period 909 [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# clk_fabric
create_clock -name clk_fabric -period 2500 [get_ports clk_fabric]
set_clock_uncertainty -setup 27 [get_clocks clk_fabric]
set_clock_uncertainty -hold 8 [get_clocks clk_fabric]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The fakeram Liberty has a typical view only, so its delays get twice the
# derate of the standard cells and its setup checks grow by as much. An early
# check derate would shrink its hold checks, so there is none.
set typical_only [get_cells -hierarchical -filter "ref_name =~ fakeram* || ref_name =~ fakeregfile*"]
set_timing_derate -cell_delay -early 0.90 $typical_only
set_timing_derate -cell_delay -late 1.10 $typical_only
set_timing_derate -cell_check -late 1.10 $typical_only

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 5 [all_inputs]

source /opt/signoff/sdc.tcl

# West edge, lookup and fill
set core_outside [at_mean_arrival clk_core]
set west_inputs [get_ports {lookup_valid lookup_data[*] fill_valid fill_data[*] fill_tag[*]}]
set west_outputs [get_ports {lookup_ready fill_ready}]
set_input_delay {*}$core_outside -max 400 $west_inputs
set_input_delay {*}$core_outside -min 0 $west_inputs
set_output_delay {*}$core_outside -max 400 $west_outputs
set_output_delay {*}$core_outside -min 0 $west_outputs

# East edge, response
set east_inputs [get_ports response_ready]
set east_outputs [get_ports {response_valid response_data[*]}]
set_input_delay {*}$core_outside -max 450 $east_inputs
set_input_delay {*}$core_outside -min 0 $east_inputs
set_output_delay {*}$core_outside -max 450 $east_outputs
set_output_delay {*}$core_outside -min 0 $east_outputs

# North edge, fetch
set north_inputs [get_ports fetch_ready]
set north_outputs [get_ports {fetch_valid fetch_data[*]}]
set_input_delay {*}$core_outside -max 360 $north_inputs
set_input_delay {*}$core_outside -min 0 $north_inputs
set_output_delay {*}$core_outside -max 360 $north_outputs
set_output_delay {*}$core_outside -min 0 $north_outputs

# AHB-Lite slave
set fabric_outside [at_mean_arrival clk_fabric]
set ahb_inputs [get_ports {ahb_sel ahb_addr[*] ahb_trans[*] ahb_write ahb_size[*] ahb_wdata[*] ahb_ready}]
set ahb_outputs [get_ports {ahb_rdata[*] ahb_readyout ahb_resp}]
set_input_delay {*}$fabric_outside -max 1000 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0 $ahb_inputs
set_output_delay {*}$fabric_outside -max 1000 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0 $ahb_outputs

# Scan ports
# Chains 0 to 14 shift on clk_core and chain 15 on clk_fabric.
set core_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}
set core_scan_inputs [get_ports [lmap chain $core_chains {format {scan_in[%d]} $chain}]]
set core_scan_outputs [get_ports [lmap chain $core_chains {format {scan_out[%d]} $chain}]]
set_input_delay {*}$core_outside -max 400 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 400 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$fabric_outside -max 400 [get_ports scan_in[15]]
set_input_delay {*}$fabric_outside -min 0 [get_ports scan_in[15]]
set_output_delay {*}$fabric_outside -max 400 [get_ports scan_out[15]]
set_output_delay {*}$fabric_outside -min 0 [get_ports scan_out[15]]

# Resets
# Both reset pins are asynchronous to their clocks and reach only the first
# stage of their reset synchronizer, so we bound the wire by one period of
# the domain and leave hold to the synchronizer. The input delay of 0 only
# gives the timer a start for that bound.
set_input_delay {*}$core_outside 0 [get_ports rst_core_n]
set_input_delay {*}$fabric_outside 0 [get_ports rst_fabric_n]
set_max_delay 909 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
set_max_delay 2500 -ignore_clock_latency -from [get_ports rst_fabric_n]
set_false_path -hold -from [get_ports rst_fabric_n]

# Register bridge
# The two clocks are asynchronous and meet only in the register bridge, whose
# request and acknowledge pass two-flop synchronizers and whose data registers
# hold still while the request is up. We bound every crossing by one core
# period, so the data settle before the synchronized request can sample them,
# and drop hold, which has no meaning between unrelated clocks.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fabric]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]
