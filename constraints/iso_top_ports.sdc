# Engine top, port budgets at the clock ports

# Clocks. The register port is asynchronous to the compute clock, and the
# views carry no bound between the two.
create_clock -name clk -period 891 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_groups -asynchronous -group clk -group reg_clk
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold the scan enable low, as the functional mode does, so that the scan
# inputs of the flops are not timed
set_case_analysis 0 [get_ports scan_en]

# On-chip variation. The Liberty views hold these derates in their setup
# and hold checks but not in their clock-to-output arcs, so derates on the
# delays, and none on the checks, time the views as the flat netlists.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

set_load 10 [all_outputs]

# Particle port
set particle_inputs [get_ports {part_valid part_data[*]}]
set_input_delay -clock clk -max 360 $particle_inputs
set_input_delay -clock clk -min 0 $particle_inputs
set_output_delay -clock clk -max 445 [get_ports part_ready]
set_output_delay -clock clk -min 0 [get_ports part_ready]

# Candidate port
set candidate_inputs [get_ports {cand_valid cand_data[*]}]
set_input_delay -clock clk -max 445 $candidate_inputs
set_input_delay -clock clk -min 0 $candidate_inputs
set_output_delay -clock clk -max 445 [get_ports cand_ready]
set_output_delay -clock clk -min 0 [get_ports cand_ready]

# Result port
set result_outputs [get_ports {res_valid res_index_* res_sum_* res_ratio_*}]
set_output_delay -clock clk -max 445 $result_outputs
set_output_delay -clock clk -min 0 $result_outputs

# Register port
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay -clock reg_clk -max 5000 $register_inputs
set_input_delay -clock reg_clk -min 0 $register_inputs
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_output_delay -clock reg_clk -max 5000 $register_outputs
set_output_delay -clock reg_clk -min 0 $register_outputs

# Resets, each into the clock of its synchronizers, the register reset into
# both. The views hold each first flop's setup check and each port copy's
# recovery check as a setup arc at the reset port, and no hold or removal,
# since the functional mode drops the resets' hold checks.
set_input_delay -clock clk -max 445 [get_ports rst_n]
set_input_delay -clock reg_clk -max 5000 [get_ports reg_rst_n]
set_input_delay -clock clk -max 445 -add_delay [get_ports reg_rst_n]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
