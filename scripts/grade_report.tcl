# SPEED GRADE REPORT
# A routed database timed at the level's core clock period (DESIGN names the level, and its setup gives
# the period) at SS, with the functional constraints and sign-off's extracted parasitics, and no repair.
# Every failing setup endpoint is put in a class by its unit and register group (the four lanes together)
# or by its port; for each class the report gives the endpoints, the worst and total slack, the cells on
# the endpoints' worst paths and the cells in their fan-in cones, and the SLVT share of both.
# Environment: REPORT_DB, REPORT_SPEF, REPORT_OUT (a folder). A report for the run records, not a check.
source flow/common.tcl
foreach key {REPORT_DB REPORT_SPEF REPORT_OUT} {
  if {![info exists ::env($key)]} {
    puts "GRADE REPORT FAIL: $key is not set"
    exit 1
  }
}
foreach file [list $::env(REPORT_DB) $::env(REPORT_SPEF)] {
  if {![file isfile $file]} {
    puts "GRADE REPORT FAIL: $file is missing"
    exit 1
  }
}
set out_dir $::env(REPORT_OUT)
file mkdir $out_dir
set_thread_count $flow(threads)
read_libraries SS
read_db $::env(REPORT_DB)
# In sign-off's order: the parasitics first, so that the constraints' mean clock arrival counts the wires
read_spef $::env(REPORT_SPEF)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $flow(root)/constraints/func.sdc
set_propagated_clock [all_clocks]
# Recovery and removal are timed, as in sign-off
sta::set_recovery_removal_checks_enabled 1

set period [get_property [get_clocks clk] period]
set worst [sta::worst_slack_cmd max]
puts [format "report: clk period %.1f ps, worst setup slack %.1f ps, total %.1f ps" $period \
        [sta::format_time $worst 3] [sta::format_time [sta::total_negative_slack_cmd max] 3]]

# The class of an endpoint: a port by its stream, a register by unit and group, the lanes merged
proc end_class {pin} {
  set name [get_full_name $pin]
  if {[regexp {^([a-z]+)_} $name -> prefix] && [llength [get_ports -quiet $name]]} {
    return "out:$prefix"
  }
  regsub -all {\\} $name {} name
  if {[regexp {^g_lane\[\d+\]\.u_lane\.([A-Za-z]+(?:_[a-z]+)?)} $name -> group]} {
    regsub {_$} $group {} group
    return "lane.$group"
  }
  if {[regexp {^(u_[a-z]+)\.([A-Za-z]+)} $name -> unit group]} { return "$unit.$group" }
  if {[regexp {^(u_[a-z]+)} $name -> unit]} { return $unit }
  return "top"
}

proc is_slvt {inst} {
  set cell [$inst liberty_cell]
  return [expr {$cell ne "NULL" && [string match *_SL [get_name $cell]]}]
}

proc start_kind {pin} {
  set name [get_full_name $pin]
  if {[llength [get_ports -quiet $name]]} {
    regexp {^([a-z]+)_} $name -> prefix
    return "in:$prefix"
  }
  set inst [$pin instance]
  if {[string match fakeram* [get_name [$inst liberty_cell]]]} { return sram }
  return reg
}

set paths [find_timing_paths -path_delay max -group_path_count 2000000 -endpoint_path_count 1 -slack_max 0.0]
puts "report: [llength $paths] failing setup endpoints"
set classes {}
set tsv [open $out_dir/endpoints.tsv w]
puts $tsv "slack_ps\tclass\tstart\tstartpoint\tendpoint\tpath_cells\tpath_slvt"
foreach path $paths {
  set end [get_property $path endpoint]
  set start [get_property $path startpoint]
  set class [end_class $end]
  set kind [start_kind $start]
  if {$kind ne "reg"} { set class "$class<$kind" }
  set slack [get_property $path slack]
  set cells {}
  set slvt 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port]} continue
    set inst [$pin instance]
    set name [get_full_name $inst]
    if {[dict exists $cells $name]} continue
    dict set cells $name 1
    if {[is_slvt $inst]} { incr slvt }
  }
  set cells [dict keys $cells]
  puts $tsv [format "%.1f\t%s\t%s\t%s\t%s\t%d\t%d" $slack $class $kind [get_full_name $start] [get_full_name $end] [llength $cells] $slvt]
  dict lappend classes $class [list $slack $end $cells]
}
close $tsv

# Per class: endpoints, worst and total slack, cells on the worst paths (union), cells in the fan-in cones
set rows {}
set all_path_cells {}
set all_cone_cells {}
dict for {class items} $classes {
  set slacks {}
  set pins {}
  set path_cells {}
  foreach item $items {
    lassign $item slack end cells
    lappend slacks $slack
    lappend pins $end
    lappend path_cells {*}$cells
  }
  set path_cells [lsort -unique $path_cells]
  set cone {}
  set cone_slvt 0
  foreach inst [get_fanin -to $pins -flat -only_cells] {
    set name [get_full_name $inst]
    if {[dict exists $cone $name]} continue
    dict set cone $name 1
    if {[is_slvt $inst]} { incr cone_slvt }
  }
  set cone [dict keys $cone]
  lappend all_path_cells {*}$path_cells
  lappend all_cone_cells {*}$cone
  set worst_class [tcl::mathfunc::min {*}$slacks]
  lappend rows [list $class [llength $items] $worst_class [tcl::mathop::+ {*}$slacks] [llength $path_cells] [llength $cone] $cone_slvt]
}
set rows [lsort -real -index 2 $rows]
set out [open $out_dir/classes.tsv w]
puts $out "class\tendpoints\tworst_ps\ttotal_ps\tpath_cells\tcone_cells\tcone_slvt"
foreach row $rows {
  lassign $row class count worst_class total path cone cone_slvt
  puts $out [format "%s\t%d\t%.1f\t%.1f\t%d\t%d\t%d" $class $count $worst_class $total $path $cone $cone_slvt]
  puts [format "report: %-28s %6d endpoints  worst %7.1f ps  total %10.1f ps  path cells %6d  cone cells %6d (SLVT %d)" \
          $class $count $worst_class $total $path $cone $cone_slvt]
}
close $out
lassign [slvt_share] slvt logic
set path_union [llength [lsort -unique $all_path_cells]]
set cone_union [llength [lsort -unique $all_cone_cells]]
puts [format "report: logic cells %d, SLVT now %d (%.2f%%), cap %d (%s%%)" $logic $slvt [expr {100.0 * $slvt / $logic}] \
        [expr {int($logic * $flow(slvt_cap_pct) / 100.0)}] $flow(slvt_cap_pct)]
puts [format "report: cells on failing worst paths %d (%.1f%% of logic), in the failing fan-in cones %d (%.1f%%)" \
        $path_union [expr {100.0 * $path_union / $logic}] $cone_union [expr {100.0 * $cone_union / $logic}]]
puts "GRADE REPORT DONE"
