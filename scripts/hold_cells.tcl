read_db $::env(HOLD_DB)
set block [ord::get_db_block]

# CELLS NAMED HOLD
# The resizer names each hold buffer hold<N>; any other name starting with hold is counted apart
set total 0
set plain 0
set masters {}
set others {}
set names {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match hold* $name]} continue
  incr total
  if {[regexp {^hold[0-9]+$} $name]} {
    incr plain
  } else {
    lappend others $name
  }
  dict incr masters [[$inst getMaster] getName]
  lappend names $name
}

puts "hold cells: $total in [file tail $::env(HOLD_DB)], $plain named hold<N>, [llength $others] named otherwise"
foreach name [lrange $others 0 9] { puts "  other name: $name" }
dict for {master count} $masters { puts [format "  %-24s %6d" $master $count] }

# Names one a line, so that two stages can be compared with comm
if {[info exists ::env(HOLD_NAMES)]} {
  set out [open $::env(HOLD_NAMES) w]
  puts $out [join [lsort $names] \n]
  close $out
}
