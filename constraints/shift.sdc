# Scan shift mode of tree_verifier (ps, fF)

# scan_en is an input of this mode like any other: it rises before the first
# shift edge and falls before the capture edge, within the port budget of the
# shift clock. It is left free, so its buffer tree to every scan flop's SE and
# every clock gate's test enable is timed for setup, hold and slew, and the
# functional paths are timed at the shift period too.

# Clocks
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
create_clock -name clk_fabric -period 10000 [get_ports clk_fabric]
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

# Fabric ports and chain 15
set fabric_outside [at_mean_arrival clk_fabric]
set fabric_inputs [get_ports {ahb_sel ahb_addr[*] ahb_trans[*] ahb_write ahb_size[*] ahb_wdata[*] ahb_ready rst_fabric_n scan_in[15]}]
set fabric_outputs [get_ports {ahb_rdata[*] ahb_readyout ahb_resp scan_out[15]}]
set_input_delay {*}$fabric_outside -max 3000 $fabric_inputs
set_input_delay {*}$fabric_outside -min 0 $fabric_inputs
set_output_delay {*}$fabric_outside -max 3000 $fabric_outputs
set_output_delay {*}$fabric_outside -min 0 $fabric_outputs

# Core ports and chains 0 to 14
set core_outside [at_mean_arrival clk_core]
set core_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}
set core_inputs [get_ports [concat lookup_valid lookup_data[*] fill_valid fill_data[*] fill_tag[*] fetch_ready response_ready rst_core_n [lmap chain $core_chains {format {scan_in[%d]} $chain}]]]
set core_outputs [get_ports [concat lookup_ready fill_ready fetch_valid fetch_data[*] response_valid response_data[*] [lmap chain $core_chains {format {scan_out[%d]} $chain}]]]
set_input_delay {*}$core_outside -max 3000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 3000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# scan_en
# It reaches the scan flops and clock gates of both clocks, so it is timed
# against each of them under the same budget.
set_input_delay {*}[at_mean_arrival clk_core] -max 3000 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk_core] -min 0 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk_fabric] -max 3000 -add_delay [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk_fabric] -min 0 -add_delay [get_ports scan_en]

# Register bridge
# The clocks stay asynchronous in shift. Chains never mix them, so only the
# bridge's own crossings remain, and we bound those by one shift period and
# drop their hold, as in the functional mode.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fabric]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]
