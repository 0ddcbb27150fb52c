# WORST PATHS
# The worst setup endpoints of one mode at SS on a routed database with sign-off's extracted parasitics, one line
# each: slack in ps (the constraints set ps), endpoint clock, startpoint, endpoint and the points on the path. A report for the run records,
# not a check: sign-off's slack check is the verdict.
source flow/common.tcl
set mode $::env(WORST_MODE)
set spef $::env(WORST_SPEF)
set count [expr {[info exists ::env(WORST_COUNT)] ? $::env(WORST_COUNT) : 20}]
foreach file [list $::env(WORST_DB) $spef $flow(root)/constraints/$mode.sdc] {
  if {![file isfile $file]} {
    puts "worst: $file is missing"
    exit 1
  }
}
set_thread_count $flow(threads)
read_libraries SS
read_db $::env(WORST_DB)
set ::clock_tree_built 1
read_sdc $flow(root)/constraints/$mode.sdc
set_propagated_clock [all_clocks]
read_spef $spef
set paths [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
if {![llength $paths]} {
  puts "worst: no timed path in $mode"
  exit 1
}
foreach path [lrange $paths 0 [expr {$count - 1}]] {
  set cells [llength [get_property $path points]]
  puts [format "worst: %s %8.1f ps  %-10s %-50s %s  (%d points)" $mode [get_property $path slack] \
          [get_full_name [get_property $path endpoint_clock]] [get_full_name [get_property $path startpoint]] \
          [get_full_name [get_property $path endpoint]] $cells]
}
