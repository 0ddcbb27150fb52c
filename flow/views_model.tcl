# Sourced by flow/views.tcl once write_timing_model has written the model's pins and arcs. The
# arcs' values are replaced by the block's own timing as sign-off measures it: the functional
# constraints with the port drivers and loads, the OCV derates and the extracted parasitics. The
# early and late paths give a model each, read by the timer with -min and -max.
package require json

# BLOCK TIMING
# The model carries no clock reconvergence credit: a register of the core shares no clock path
# with the block's registers inside the block.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $spef
set sta_crpr_enabled 0
sta::worst_slack_cmd max

proc vertex_arrival {name edge side} {
  set found ""
  set paths [[lindex [[sta::find_pin $name] vertices] 0] path_iterator $edge $side]
  while {[$paths has_next]} {
    set time [[$paths next] arrival]
    if {$found eq "" || ($side eq "max" && $time > $found) || ($side eq "min" && $time < $found)} { set found $time }
  }
  $paths finish
  if {$found eq ""} { error "views: no $side $edge arrival at $name" }
  return [expr {$found * 1e12}]
}

proc json_checks {args} {
  sta::redirect_string_begin
  report_checks {*}$args -format json
  return [dict get [json::json2dict [sta::redirect_string_end]] checks]
}

# Arrival at each input pin, the clocks' included, as a top computes it from the port driver
# into the model's pin capacitance (views_pins.tcl). The block's own arrival after that driver
# differs by a few ps, because its load is the routed net; the arcs take up the difference.
set top_arrival {}
set in [open $work/pins_$corner.tsv]
while {[gets $in line] >= 0} {
  lassign [split $line \t] name edge side time
  dict set top_arrival $name $side $edge $time
}
close $in
foreach clock {clk ring_clk} {
  if {![dict exists $top_arrival $clock]} { error "views: views_pins.tcl gives no arrival at $clock" }
}
set pin_latency [dict filter $top_arrival key clk ring_clk]

# INPUT CONSTRAINTS
# A setup value is the latest data delay from the pin less the earliest clock delay from the clock
# pin, plus the library setup time; a hold value the other way round. Both hold the derates. The
# timer's arrival at an input port leaves out the port driver, which the pin arrival adds.
set measured {}
set checked {}
set asynchronous {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || [$bterm getIoType] ne "INPUT" || [dict exists $pin_latency $name]} continue
  foreach edge {rise fall} {
    foreach {check side} {setup max hold min} {
      set pin_arrival ""
      foreach path [json_checks -${edge}_from [get_ports $name] -path_delay $side -group_path_count 20 -endpoint_path_count 1] {
        if {[dict get $path type] ne "check"} {
          lappend asynchronous $name
          continue
        }
        dict set checked $name 1
        if {$pin_arrival eq ""} {
          set pin_arrival [expr {[vertex_arrival $name $edge $side] + [dict get $top_arrival $name $side $edge]}]
        }
        set clock [dict get $path target_clock]
        set data [expr {[dict get $path data_arrival_time] * 1e12 - $pin_arrival}]
        set capture [expr {[dict get [lindex [dict get $path target_clock_path] end] arrival] * 1e12 - [dict get $pin_latency $clock [expr {$side eq "max" ? "min" : "max"}] rise]}]
        set margin [expr {[dict get $path margin] * 1e12}]
        set value [expr {$check eq "setup" ? $data - $capture + $margin : $capture + $margin - $data}]
        set key [list $name $clock $check $edge]
        if {![dict exists $measured $key] || $value > [dict get $measured $key]} { dict set measured $key $value }
      }
    }
  }
}

# CLOCK TO OUTPUT
# The latest and the earliest arrival at each output, with its load, from the clock pin
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || [$bterm getIoType] ne "OUTPUT"} continue
  foreach edge {rise fall} {
    foreach side {max min} {
      foreach path [json_checks -${edge}_to [get_ports $name] -path_delay $side -group_path_count 20 -endpoint_path_count 20] {
        set clock [dict get $path source_clock]
        set value [expr {[dict get $path data_arrival_time] * 1e12 - [dict get $pin_latency $clock $side rise]}]
        set key [list $name $clock $side $edge]
        if {![dict exists $measured $key] || ($side eq "max" && $value > [dict get $measured $key])
            || ($side eq "min" && $value < [dict get $measured $key])} { dict set measured $key $value }
      }
    }
  }
}

# CLOCK TREE
# Earliest and latest arrival at the registers from the clock pin, which the model states for reference
foreach pin [sta::all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  foreach edge {rise fall} {
    foreach side {min max} {
      set paths [$vertex path_iterator $edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} continue
        if {$mark ne [expr {$edge eq "rise" ? "^" : "v"}]} continue
        set value [expr {[$path arrival] * 1e12 - [dict get $pin_latency $clock $side $edge]}]
        set key [list $clock tree $side $edge]
        if {![dict exists $measured $key] || ($side eq "max" && $value > [dict get $measured $key])
            || ($side eq "min" && $value < [dict get $measured $key])} { dict set measured $key $value }
      }
      $paths finish
    }
  }
}
# A port whose paths are all bounded by a path delay alone (the resets) gets no arc
set unchecked {}
foreach name [lsort -unique $asynchronous] {
  if {![dict exists $checked $name]} { lappend unchecked $name }
}
set asynchronous $unchecked
puts "views: $corner, [dict size $measured] values from the block's timing, no clocked check on [join $asynchronous {, }]"

# LIBERTY
# Each timing group of write_timing_model's model is rewritten with the measured values. A group
# whose value can't be measured, or a measured value without its group, stops the run. A top
# loads an output with the pin's own capacitance too, so the delay tables are moved to meet the
# measured value at the functional load plus that capacitance.
proc table_at {index values load} {
  set index [split [string map {" " ""} $index] ,]
  set values [split [string map {" " ""} $values] ,]
  for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $load} {incr i} {}
  lassign [lrange $index [expr {$i - 1}] $i] x0 x1
  lassign [lrange $values [expr {$i - 1}] $i] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

proc measured_value {key} {
  upvar measured measured used used
  if {![dict exists $measured $key]} { error "views: the block has no path for the model's arc $key" }
  dict set used $key 1
  return [dict get $measured $key]
}

set in [open constraints/func.sdc]
if {![regexp {\nset_load ([0-9.]+) \[all_outputs\]} [read $in] -> output_load]} { error "views: func.sdc sets no load on the outputs" }
close $in
set used {}
set texts {max "" min ""}
set group ""
set pin ""
foreach line [split $text \n] {
  regexp {^    pin\("([^"]+)"\)} $line -> pin
  regexp {^      capacitance : ([0-9.]+);} $line -> pin_capacitance
  if {$group eq "" && [regexp {^      timing\(\) \{} $line]} { set group "$line\n"; continue }
  if {$group eq ""} {
    foreach side {max min} { dict append texts $side "$line\n" }
    continue
  }
  append group "$line\n"
  if {$line ne "      \}"} continue

  regexp {timing_type : (\w+)} $group -> type
  set related ""
  regexp {related_pin : "(\w+)"} $group -> related
  if {$pin in $asynchronous} {
    set group ""
    continue
  }
  foreach side {max min} {
    set out $group
    switch $type {
      setup_rising - hold_rising {
        set check [string map {_rising ""} $type]
        foreach edge {rise fall} {
          if {[regexp "${edge}_constraint\\(scalar\\) \\x7b\\s*values\\(\"\[^\"\]*\"\\)" $out]} {
            set value [format %.5f [measured_value [list $pin $related $check $edge]]]
            regsub "(${edge}_constraint\\(scalar\\) \\x7b\\s*values\\(\")\[^\"\]*" $out "\\1$value" out
          }
        }
      }
      rising_edge {
        foreach edge {rise fall} {
          if {![regexp "cell_${edge}\\(template_1\\) \\x7b\\s*index_1\\(\"(\[^\"\]*)\"\\);\\s*values\\(\"(\[^\"\]*)\"" $out -> index values]} {
            error "views: $pin has no cell_$edge table"
          }
          set load [expr {$output_load + $pin_capacitance}]
          set shift [expr {[measured_value [list $pin $related $side $edge]] - [table_at $index $values $load]}]
          set shifted [join [lmap value [split [string map {" " ""} $values] ,] { format %.5f [expr {$value + $shift}] }] ,]
          regsub "(cell_${edge}\\(template_1\\) \\x7b\\s*index_1\\(\"\[^\"\]*\"\\);\\s*values\\(\")\[^\"\]*" $out "\\1$shifted" out
        }
      }
      min_clock_tree_path - max_clock_tree_path {
        set tree_side [string range $type 0 2]
        foreach edge {rise fall} {
          set value [format %.5f [measured_value [list $pin tree $tree_side $edge]]]
          regsub "(cell_${edge}\\(scalar\\) \\x7b\\s*values\\(\")\[^\"\]*" $out "\\1$value" out
        }
      }
      default { error "views: timing type $type on $pin is not modelled" }
    }
    dict append texts $side $out
  }
  set group ""
}

# Every measured value must have found its arc in the model
set missing {}
dict for {key value} $measured {
  lassign $key name clock check
  if {$name in $asynchronous || $clock eq "tree" || [dict exists $used $key]} continue
  lappend missing $key
}
if {[llength $missing]} { error "views: [llength $missing] measured arcs are not in the model: [lrange $missing 0 9]" }
