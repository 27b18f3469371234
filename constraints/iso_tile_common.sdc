# Comparator tile, constraints shared by the modes

# Compute clock
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold the scan enable at 0 in func and at 1 in shift, so that each mode times
# only its own path through the scan flops and clock gates.
set_case_analysis $scan_enable [get_ports scan_en]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port drivers and loads. The timing views are written without the
# drivers, since a driver on the clock port would be counted into every arc
# of the view and the top brings its own.
if {$port_drivers} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Port budgets
# Every port meets a register of the tile. The top owns the wire between its
# feeder or capture register and the tile edge, so each side of the boundary
# gets half the period: the top needs it for about 50 um of wire and a buffer
# or two, the tile for one buffer and a register.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set port_budget [expr {$clock_period / 2.0}]
set data_inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max $port_budget $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max $port_budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
