# Engine top, functional mode

# Compute clock
create_clock -name clk -period 891 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Register port clock
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 27 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# Hold the scan enable low, so that the scan flops and clock gates are timed
# on their functional inputs only.
set_case_analysis 0 [get_ports scan_en]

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

# Particle port
set compute [at_mean_arrival clk]
set particle_inputs [get_ports {part_valid part_data[*]}]
set_input_delay {*}$compute -max 360 $particle_inputs
set_input_delay {*}$compute -min 0 $particle_inputs
set_output_delay {*}$compute -max 445 [get_ports part_ready]
set_output_delay {*}$compute -min 0 [get_ports part_ready]

# Candidate port
set candidate_inputs [get_ports {cand_valid cand_data[*]}]
set_input_delay {*}$compute -max 445 $candidate_inputs
set_input_delay {*}$compute -min 0 $candidate_inputs
set_output_delay {*}$compute -max 445 [get_ports cand_ready]
set_output_delay {*}$compute -min 0 [get_ports cand_ready]

# Result port
set result_outputs [get_ports {res_valid res_index_* res_sum_* res_ratio_*}]
set_output_delay {*}$compute -max 445 $result_outputs
set_output_delay {*}$compute -min 0 $result_outputs

# Register port
set register [at_mean_arrival reg_clk]
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$register -max 5000 $register_inputs
set_input_delay {*}$register -min 0 $register_inputs
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$register -max 5000 $register_outputs
set_output_delay {*}$register -min 0 $register_outputs

# Bound the scan ports to one compute cycle. With the scan enable held low
# no flop captures a scan input and the scan outputs carry no function, so
# they get no budget in this mode, only a bound that keeps them timed. The
# outputs' bound leaves out the clock latency: most chains end in a tile,
# whose last flop sits behind both trees, half a period after the clock
# port.
set_max_delay 891 -from [get_ports {scan_in[*]}]
set_max_delay 891 -ignore_clock_latency -to [get_ports {scan_out[*]}]

# Bound the resets to one compute cycle and drop their hold checks. Each
# reaches only the first flop of its clocked synchronizers, whose output is
# the timed synchronous reset of its domain, and the clear pins of the copies
# that gate part_ready, cand_ready, reg_ack and the result port. Those ports
# fall with the reset by design, so the bound keeps the fall within a cycle
# of every copy, and the copies time their release in their own clock.
set_max_delay 891 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# Bound the register port crossings to two compute cycles and drop their
# hold checks. The request, the acknowledge and the reg_clk side's reset
# release pass two-flop synchronizers, and
# the address, write data and read data are held still while the handshake
# is open. The far side samples them two edges after its first synchronizer
# stage sees the request, and every path across is held to that bound.
set_max_delay 1782 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 1782 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
