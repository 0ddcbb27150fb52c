# HOLD REPAIR
# Hold delay goes on the branch that needs it and never on the net from an input port to its input buffer: a
# delay there lengthens every path from the port. In the first clean run the ECO put a 101 ps hold buffer
# between job_valid and its input buffer, for a short path to one register, and the long path from job_valid
# to job_ready_q then missed setup by 15 ps at sign-off. Setup keeps its margin through the repair.
proc repair_hold {} {
  global flow
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {clk ring_clk}} continue
    set net [$bterm getNet]
    if {$net ne "NULL"} { lappend names [$net getName] }
  }
  set nets [get_nets $names]
  set_dont_touch $nets
  puts "hold: [llength $names] input port nets kept free of hold delay"
  repair_timing -hold -setup_margin $flow(setup_margin_ps) -hold_margin $flow(hold_margin_ps)
  unset_dont_touch $nets
}
