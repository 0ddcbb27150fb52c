source flow/common.tcl
set corner $::env(VIEWS_CORNER)
set lef $::env(VIEWS_LEF)
set library_max $::env(VIEWS_LIB_MAX)
set library_min $::env(VIEWS_LIB_MIN)
set block_result $::env(VIEWS_BLOCK)
set work $::env(VIEWS_WORK)
# An ECO level includes its base level's locked limits
set limits_level [expr {[info exists flow(eco_base)] ? $flow(eco_base) : $flow(level)}]
set limits $flow(root)/signoff/$limits_level.limits.toml
set configuration $flow(root)/signoff/$flow(level).toml
# Liberty's rounding may leave a model up to 1 ps ahead of the block; more fails. A model more than
# 10 ps behind the block is listed.
set optimism_ps 1.0
set pessimism_ps 10.0

proc views_fail {message} {
  puts "VIEWS TOP FAIL: $message"
  exit 1
}

foreach file [list $flow(tech_lef) $lef $library_max $library_min $block_result $limits $configuration] {
  if {![file isfile $file]} { views_fail "$file is missing" }
}
file mkdir $work

# BLOCK TIMING
# Written by views_block.tcl from the routed database at the same corner
set latency {}
set block_ports {}
set in [open $block_result]
while {[gets $in line] >= 0} {
  set fields [split $line \t]
  switch [lindex $fields 0] {
    latency { dict set latency [lindex $fields 1] [lrange $fields 2 3] }
    port { dict set block_ports [lindex $fields 1] [lrange $fields 2 5] }
  }
}
close $in
if {![dict exists $latency clk] || ![dict exists $latency ring_clk] || [dict size $block_ports] == 0} {
  views_fail "$block_result holds no clock latencies or no ports"
}

# SPECIFICATION LIMITS
# The tables of clocks and port budgets, each entry a dict of its keys, lists without brackets
proc limit_entries {file table} {
  set entries {}
  set inside 0
  set in [open $file]
  while {[gets $in line] >= 0} {
    regsub {#.*$} $line {} line
    if {[regexp {^\s*\[} $line]} {
      if {$inside} { lappend entries $entry }
      set inside [regexp "^\\s*\\\[\\\[$table\\\]\\\]" $line]
      set entry {}
    } elseif {$inside && [regexp {^\s*(\w+)\s*=\s*(.*\S)\s*$} $line -> key value]} {
      dict set entry $key [string map {\" {} \[ {} \] {} , { }} $value]
    }
  }
  if {$inside} { lappend entries $entry }
  close $in
  return $entries
}

proc in_func {entry} {
  return [expr {![dict exists $entry modes] || "func" in [dict get $entry modes]}]
}

set clocks {}
foreach entry [limit_entries $limits timing.clock] {
  if {[in_func $entry] && ![dict exists $clocks [dict get $entry name]]} { dict set clocks [dict get $entry name] $entry }
}
foreach clock {clk ring_clk} {
  if {![dict exists $clocks $clock]} { views_fail "the limits give no functional period for $clock" }
}
# The scan ports' functional budget is the configuration's, beside the specification's
set budgets {}
foreach entry [concat [limit_entries $limits timing.port] [limit_entries $configuration timing.port]] {
  if {[in_func $entry] && [dict get $entry name] ne "*"} { lappend budgets $entry }
}
if {![llength $budgets]} { views_fail "the limits give no functional port budget" }

# TOP NETLIST
# Every port of the block comes up to a top port of the same name
set widths {}
dict for {name fields} $block_ports {
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
    set width [expr {$bit + 1}]
    if {![dict exists $widths $base] || [lindex [dict get $widths $base] 1] < $width} {
      dict set widths $base [list [lindex $fields 0] $width]
    }
  } else {
    dict set widths $name [list [lindex $fields 0] 0]
  }
}
set top $work/views_top.v
set out [open $top w]
puts $out "module views_top ([join [dict keys $widths] {, }]);"
dict for {name shape} $widths {
  lassign $shape direction width
  set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
  puts $out "  $direction $range$name;"
}
puts $out "  $flow(design) u_block ([join [lmap name [dict keys $widths] { format ".%s(%s)" $name $name }] {, }]);"
puts $out "endmodule"
close $out

# LOAD
# The block by its abstract and its two models alone, the late one for late paths and the early one
# for early paths, with the driver cell of the budgets at this corner
set driver [dict get [lindex $budgets 0] driver]
read_lef $flow(tech_lef)
read_lef $lef
read_liberty [lsearch -inline -glob [corner_libs $corner] *INVBUF_RVT*]
read_liberty -max $library_max
read_liberty -min $library_min
read_verilog $top
link_design views_top

# PINS
# Every port of the block must be in the abstract and the model with its direction, and nothing more
set master [[ord::get_db] findMaster $flow(design)]
set cells [get_lib_cells */$flow(design)]
if {$master eq "NULL" || [llength $cells] != 2} { views_fail "$flow(design) is not in the abstract and both models" }
set missing {}
dict for {name fields} $block_ports {
  set direction [lindex $fields 0]
  set term [$master findMTerm $name]
  if {$term eq "NULL" || [string tolower [$term getIoType]] ne $direction} { lappend missing "$name (abstract)" }
  set pins [get_lib_pins -quiet */$flow(design)/$name]
  if {[llength $pins] != 2} { lappend missing "$name ([llength $pins] of 2 models)" }
  foreach pin $pins {
    if {[get_property $pin direction] ne $direction} { lappend missing "$name (model direction)" }
  }
}
foreach term [$master getMTerms] {
  if {[$term getSigType] ni {POWER GROUND} && ![dict exists $block_ports [$term getName]]} { lappend missing "[$term getName] (abstract only)" }
}
if {[llength $missing]} { views_fail "[llength $missing] ports differ from the block: [lrange $missing 0 9]" }
puts "views: $corner, [dict size $block_ports] block ports found in the abstract and the model"

# CONSTRAINTS
# The core's port registers are virtual clocks at the block's own port-register latency, which the
# core's tree must match because the ports are not retimed. The block's budgets count from its
# reference register as OpenSTA reads -reference_pin, at the late arrival on setup and the early
# one on hold, for launch and capture alike. A clock latency gives a capturing edge the early
# arrival on setup, so the outputs get a second virtual clock with the two swapped.
set_units -time ps -capacitance fF
foreach {clock prefix} {clk core ring_clk ring} {
  set entry [dict get $clocks $clock]
  set period [expr {[dict get $entry period_ns] * 1000.0}]
  lassign [dict get $entry uncertainty_ns] hold setup
  lassign [dict get $latency $clock] early late
  create_clock -name $clock -period $period [get_ports $clock]
  set_propagated_clock [get_clocks $clock]
  create_clock -name ${prefix}_launch -period $period
  set_clock_latency -min $early [get_clocks ${prefix}_launch]
  set_clock_latency -max $late [get_clocks ${prefix}_launch]
  create_clock -name ${prefix}_capture -period $period
  set_clock_latency -min $late [get_clocks ${prefix}_capture]
  set_clock_latency -max $early [get_clocks ${prefix}_capture]
  foreach name [list $clock ${prefix}_launch ${prefix}_capture] {
    set_clock_uncertainty -setup [expr {$setup * 1000.0}] [get_clocks $name]
    set_clock_uncertainty -hold [expr {$hold * 1000.0}] [get_clocks $name]
  }
}
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# The specification's 5% OCV on the top's own cells and wires. The models already hold the block's
# derates, so their arcs take none.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 1.0 -cell_delay [get_lib_cells */$flow(design)]
set_timing_derate -late 1.0 -cell_delay [get_lib_cells */$flow(design)]
set driver_pin [get_full_name [get_lib_pins -of_objects [get_lib_cells */$driver] -filter "direction == output"]]
set_driving_cell -lib_cell $driver -pin [file tail $driver_pin] [get_ports {clk ring_clk}]

# The ring's scan chain runs on ring_clk, and the functional constraints give its ports the ring's
# budget
set budgeted {}
dict for {name fields} $block_ports {
  set direction [lindex $fields 0]
  set match $name
  if {[lindex $fields 3] eq "ring_clk" && ![string match ring_* $name]} {
    set match [expr {$direction eq "input" ? "ring_in_$name" : "ring_out_$name"}]
  }
  foreach entry $budgets {
    if {![string match [dict get $entry name] $match]} continue
    set key [expr {$direction eq "input" ? "input_ns" : "output_ns"}]
    if {![dict exists $entry $key]} break
    lassign [dict get $entry $key] low high
    set prefix [expr {[string match ring_* $match] ? "ring" : "core"}]
    set port [get_ports $name]
    if {$direction eq "input"} {
      set_input_delay -clock ${prefix}_launch -min [expr {$low * 1000.0}] $port
      set_input_delay -clock ${prefix}_launch -max [expr {$high * 1000.0}] $port
      set_driving_cell -lib_cell [dict get $entry driver] -pin [file tail $driver_pin] $port
    } else {
      set_output_delay -clock ${prefix}_capture -min [expr {$low * 1000.0}] $port
      set_output_delay -clock ${prefix}_capture -max [expr {$high * 1000.0}] $port
      set_load [dict get $entry load_ff] $port
    }
    dict set budgeted $name [expr {[string match scan_* $name] ? "scan" : [string map {_* {}} [dict get $entry name]]}]
    break
  }
}
puts "views: $corner, [dict size $budgeted] ports with a functional budget"

# COMPARISON
proc slack {port side} {
  set from [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  set paths [find_timing_paths $from $port -path_delay $side -group_path_count 1]
  if {![llength $paths]} { return none }
  return [format %.2f [get_property [lindex $paths 0] slack]]
}

set worst_block {}
set worst_model {}
set spread {}
set unmodelled {}
set optimistic {}
set pessimistic {}
set out [open $work/compare_$corner.tsv w]
puts $out [join {port interface direction block_setup model_setup block_hold model_hold} \t]
dict for {name interface} $budgeted {
  lassign [dict get $block_ports $name] direction block_setup block_hold
  set port [get_ports $name]
  set model_setup [slack $port max]
  set model_hold [slack $port min]
  puts $out [join [list $name $interface $direction $block_setup $model_setup $block_hold $model_hold] \t]
  foreach {check block model} [list setup $block_setup $model_setup hold $block_hold $model_hold] {
    if {$block eq "none" && $model eq "none"} continue
    if {$block eq "none" || $model eq "none"} {
      lappend unmodelled "$name $check (block $block, model $model)"
      continue
    }
    set key "$interface $direction $check"
    set difference [expr {$model - $block}]
    if {$difference > $optimism_ps} { lappend optimistic [format "%s %s %+.2f ps" $name $check $difference] }
    if {$difference < -$pessimism_ps} { lappend pessimistic [format "%s %s %+.2f ps" $name $check $difference] }
    if {![dict exists $worst_block $key]} {
      dict set worst_block $key $block
      dict set worst_model $key $model
      dict set spread $key [list $difference $difference]
    }
    if {$block < [dict get $worst_block $key]} { dict set worst_block $key $block }
    if {$model < [dict get $worst_model $key]} { dict set worst_model $key $model }
    lassign [dict get $spread $key] low high
    dict set spread $key [list [expr {min($low, $difference)}] [expr {max($high, $difference)}]]
  }
}
close $out

# Worst slack of each interface, and how far the model lies from the block port by port
puts [format "views: %s, port registers clocked at %.1f to %.1f ps (clk) and %.1f to %.1f ps (ring_clk)" $corner \
        {*}[dict get $latency clk] {*}[dict get $latency ring_clk]]
foreach key [lsort [dict keys $worst_block]] {
  lassign [dict get $spread $key] low high
  puts [format "views: %s, %-20s worst slack block %8.2f model %8.2f ps, model minus block %+7.2f to %+7.2f ps" \
          $corner $key [dict get $worst_block $key] [dict get $worst_model $key] $low $high]
}
foreach line $pessimistic { puts "views: $corner, more than $pessimism_ps ps behind the block: $line" }

if {[llength $unmodelled]} { views_fail "$corner, [llength $unmodelled] port checks timed on one side only: [lrange $unmodelled 0 9]" }
if {[llength $optimistic]} { views_fail "$corner, [llength $optimistic] port checks where the model is more than $optimism_ps ps ahead of the block: [lrange $optimistic 0 9]" }
puts "VIEWS TOP PASS: $corner, [dict size $budgeted] ports timed through the abstract and the models, none more than $optimism_ps ps ahead of the block, [llength $pessimistic] checks more than $pessimism_ps ps behind it"
