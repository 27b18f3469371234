# Engine top, scan port budgets at the clock ports

# Clocks at the shift period, asynchronous to each other
create_clock -name clk -period 5000 [get_ports clk]
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_clock_groups -asynchronous -group clk -group reg_clk
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Leave the scan enable free. OpenSTA passes no clock through a clock gate
# whose scan enable is held at 1, so with the enable held, flat timing loses
# every chain that starts or ends at a gated flop, while the views keep
# them. With the enable free both time the chains through the scan inputs
# of the flops.

# On-chip variation, as in the functional mode's port budgets
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

set_load 10 [all_outputs]

# Compute scan chains, at half the shift period on either side
set compute_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set compute_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay -clock clk -max 2500 $compute_inputs
set_input_delay -clock clk -min 0 $compute_inputs
set_output_delay -clock clk -max 2500 $compute_outputs
set_output_delay -clock clk -min 0 $compute_outputs

# Register port scan chain
set_input_delay -clock reg_clk -max 2500 [get_ports {scan_in[8]}]
set_input_delay -clock reg_clk -min 0 [get_ports {scan_in[8]}]
set_output_delay -clock reg_clk -max 2500 [get_ports {scan_out[8]}]
set_output_delay -clock reg_clk -min 0 [get_ports {scan_out[8]}]
