# RES_READY PATHS
# The paths from the result port's ready input in the functional mode at SS, on a routed database with
# sign-off's parasitics and the level's period: the worst setup slack through res_ready, the ten worst
# endpoints, and the pins on the port's net and on the net of its port buffer.
# Environment: REPORT_DB, REPORT_SPEF, REPORT_OUT (a file). A report for the run records, not a check.
source flow/common.tcl
foreach key {REPORT_DB REPORT_SPEF REPORT_OUT} {
  if {![info exists ::env($key)]} {
    puts "RES_READY FAIL: $key is not set"
    exit 1
  }
}
foreach file [list $::env(REPORT_DB) $::env(REPORT_SPEF)] {
  if {![file isfile $file]} {
    puts "RES_READY FAIL: $file is missing"
    exit 1
  }
}
set_thread_count $flow(threads)
read_libraries SS
read_db $::env(REPORT_DB)
read_spef $::env(REPORT_SPEF)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $flow(root)/constraints/func.sdc
set_propagated_clock [all_clocks]

set out [open $::env(REPORT_OUT) w]
set port_net [[[ord::get_db_block] findBTerm res_ready] getNet]
set pins [llength [$port_net getITerms]]
set buffered {}
foreach term [$port_net getITerms] {
  set inst [$term getInst]
  if {[string match BUF* [[$inst getMaster] getName]]} {
    lappend buffered [[[$inst findITerm Y] getNet] getName] [llength [[[$inst findITerm Y] getNet] getITerms]]
  }
}
set paths [find_timing_paths -through [get_ports res_ready] -path_delay max -group_path_count 10 -endpoint_path_count 1]
set worst [get_property [lindex $paths 0] slack]
puts $out "database $::env(REPORT_DB)"
puts $out "period [format %.1f [get_property [get_clocks clk] period]] ps"
puts $out "res_ready net [$port_net getName]: $pins cell pins; port buffer output nets and their pins: $buffered"
puts $out "worst setup slack through res_ready at SS: [format %.1f $worst] ps"
foreach path $paths {
  puts $out "  [format %7.1f [get_property $path slack]] ps  [get_full_name [get_property $path endpoint]]"
}
close $out
puts "res_ready: worst setup slack [format %.1f $worst] ps, port net $pins pins, buffers $buffered"
puts "RES_READY DONE"
