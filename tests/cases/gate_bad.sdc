# Tile constraints broken on purpose, for the gate's own test

# A clock and input budgets, but no output budgets
create_clock -name clk -period 891 [get_ports clk]
set_case_analysis 0 [get_ports scan_en]
set_input_delay -clock clk 445 [all_inputs -no_clocks]

# A name that matches nothing
set_false_path -from [get_ports no_such_port]
