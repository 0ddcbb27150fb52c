source flow/common.tcl
set corner $::env(VIEWS_CORNER)
set spef $::env(VIEWS_SPEF)
set result $::env(VIEWS_BLOCK_OUT)
foreach file [list $::env(VIEWS_DB) $spef] {
  if {![file isfile $file]} {
    puts "VIEWS BLOCK FAIL: $file is missing"
    exit 1
  }
}

# The routed block as sign-off times it: its own constraints, port drivers included, and the parasitics of the views
set_thread_count $flow(threads)
read_libraries [list $corner]
read_db $::env(VIEWS_DB)
read_spef $spef
set ::clock_tree_built 1
read_sdc $flow(root)/constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $spef
sta::worst_slack_cmd max

# PORT REGISTER LATENCY
# Early and late arrival of the rising clock at the register that the port budgets count from
proc arrival {pin clock side} {
  set found ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name] || $name ne $clock} continue
    set time [expr {[$path arrival] * 1e12}]
    if {$found eq "" || ($side eq "max" && $time > $found) || ($side eq "min" && $time < $found)} { set found $time }
  }
  $paths finish
  return $found
}

set out [open $result w]
foreach clock {clk ring_clk} {
  set words [at_mean_arrival $clock]
  set pin [lindex $words [expr {[lsearch $words -reference_pin] + 1}]]
  puts $out [join [list latency $clock [format %.2f [arrival $pin $clock min]] [format %.2f [arrival $pin $clock max]] [get_full_name $pin]] \t]
}

# PORT SLACKS
# Worst setup and hold slack of the paths from an input or to an output, in ps; "none" where no path is timed
proc slack {port side} {
  set from [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  set paths [find_timing_paths $from $port -path_delay $side -group_path_count 1]
  if {![llength $paths]} { return none }
  return [format %.2f [get_property [lindex $paths 0] slack]]
}

# The clock of the port's own delay in the constraints, or "none"
proc port_clock {port} {
  set input [expr {[get_property $port direction] eq "input"}]
  foreach path [find_timing_paths [expr {$input ? "-from" : "-to"}] $port -path_delay max -group_path_count 10] {
    if {[catch {get_name [get_property $path [expr {$input ? "startpoint_clock" : "endpoint_clock"}]]} clock]} continue
    return $clock
  }
  return none
}

foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set port [get_ports [$bterm getName]]
  set direction [string tolower [$bterm getIoType]]
  puts $out [join [list port [get_full_name $port] $direction [slack $port max] [slack $port min] [port_clock $port]] \t]
}
close $out
puts "VIEWS BLOCK PASS: $corner, [file tail $result]"
