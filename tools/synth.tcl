# Synthesis of one level

# Read the arguments: top, constraints, output folder, sources
lassign $argv top sdc output_dir
set sources [lrange $argv 3 end]
file mkdir $output_dir

set_thread_count $::env(SYNTH_THREADS)

# Read the cells at the slow corner
read_liberty {*}$::env(SYNTH_LIBERTY)
read_lef {*}$::env(SYNTH_LEF)
set_dont_use $::env(DONT_USE)
set_tie_cells -high $::env(TIE_HIGH) -low $::env(TIE_LOW) -per_port

# Keep every register of the source under its own name and polarity, so that
# the rtl check and the equivalence proof pair registers one to one and the
# scan swap finds plain flops with an inverted output.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Read the design and its constraints
read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $output_dir/stages

# Write the reports and the netlist
report_results > $output_dir/synth_results.txt
report_cell_usage -flat > $output_dir/synth_cells.txt
report_estimate > $output_dir/synth_estimate.txt
report_checks -path_count 10 > $output_dir/synth_paths.txt

write_netlist -flat $output_dir/$top.v
