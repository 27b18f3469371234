# Engine top, scan shift mode

# Compute clock
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Register port clock
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_clock_uncertainty -setup 27 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# Hold the scan enable high, so that the chains are timed through the scan
# inputs of the flops and the clock gates pass the clock.
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the particle buffer macros by 10%, since their only view is typical.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set half_period 2500

# Compute scan chains
set compute [at_mean_arrival clk]
set compute_chains {0 1 2 3 4 5 6 7}
foreach chain $compute_chains {
  set_input_delay {*}$compute -max $half_period [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$compute -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$compute -max $half_period [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$compute -min 0 [get_ports "scan_out\[$chain\]"]
}

# Register port scan chain
set register [at_mean_arrival reg_clk]
set_input_delay {*}$register -max $half_period [get_ports {scan_in[8]}]
set_input_delay {*}$register -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$register -max $half_period [get_ports {scan_out[8]}]
set_output_delay {*}$register -min 0 [get_ports {scan_out[8]}]

# Functional ports, at half the shift period on either side
set compute_inputs [get_ports {part_valid part_data[*] cand_valid cand_data[*]}]
set_input_delay {*}$compute -max $half_period $compute_inputs
set_input_delay {*}$compute -min 0 $compute_inputs
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$register -max $half_period $register_inputs
set_input_delay {*}$register -min 0 $register_inputs
set compute_outputs [get_ports {part_ready cand_ready res_valid res_index_* res_sum_* res_ratio_*}]
set_output_delay {*}$compute -max $half_period $compute_outputs
set_output_delay {*}$compute -min 0 $compute_outputs
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$register -max $half_period $register_outputs
set_output_delay {*}$register -min 0 $register_outputs

# Keep the functional mode's bounds on the resets (891 ps) and drop their
# hold checks. Each reaches only the first flop of its clocked synchronizers
# and the clear pins of the port copies, which time their release in their
# own clock.
set_max_delay 891 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# Keep the functional mode's bounds on the register port crossings (1782 ps)
# and drop their hold checks. The request, the acknowledge and the reg_clk
# side's reset release pass two-flop synchronizers, and the address, write data and read data are held still
# while the handshake is open, so the far side samples them two edges after
# its first synchronizer stage sees the request.
set_max_delay 1782 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 1782 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
