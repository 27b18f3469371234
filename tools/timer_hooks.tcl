# Timer hooks

# Time the inputs of a gate that carry one signal one at a time, as
# sign-off's timer does. By default the layout tool times them as switching
# together, which slowed an OA331 gate that takes part_valid on two inputs
# by 4.5 ps and put the top's Liberty view 4.9 ps off flat timing on the
# particle port's input setup at SS.
proc time_inputs_one_by_one {} {
  set_joint_inputs 0
}
