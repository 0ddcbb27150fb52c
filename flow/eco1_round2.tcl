# FUNCTIONAL ECO 1, SECOND ROUND
# The first round (flow/eco1.tcl) repairs before the patch's nets have wires: sign-off's extraction of the
# base database has none for the new nets and only the old wires for the nets that gained a pin. On the
# grade, a res_ready path through the new skid bit then read +35 ps before routing and -4.7 ps at sign-off.
# This round reads sign-off's extraction of the first round's routed database, in which every net of the
# patch has its wires, and repairs what still misses on the patch's own cells and nets: existing cells and
# nets are held. Where no setup path misses and every new flop's hold is above the margin, the first
# round's database is written unchanged.
# Environment: ECO_ROUND1_PARASITICS (a folder with SS.spef and FF.spef of eco1_round1.odb).
source flow/common.tcl
source flow/routed.tcl
set_thread_count $flow(threads)
read_libraries
read_db $flow(build)/eco1_round1.odb
set ::clock_tree_built 1
read_constraints
set_layer_parasitics
set_flow_dont_use
unset_dont_use $flow(hold_buffers)
set_routing_layers -signal $flow(route_layers) -clock $flow(clock_layers)
read_spef -corner ss $::env(ECO_ROUND1_PARASITICS)/SS.spef
read_spef -corner ff $::env(ECO_ROUND1_PARASITICS)/FF.spef
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The base database's cells, which the first round listed, and the patch's cells
set base {}
set in [open $flow(build)/eco1/base_cells.tsv]
while {[gets $in line] >= 0} {
  dict set base [lindex [split $line "\t"] 0] [lindex [split $line "\t"] 1]
}
close $in
set round1 {}
set patch_flops {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set round1 $name [[$inst getMaster] getName]
  if {![dict exists $base $name] && [string match SDFH* [[$inst getMaster] getName]]} { lappend patch_flops $inst }
}
if {[llength $patch_flops] == 0} {
  utl::error FLW 64 "eco1 round 2: no new flop in eco1_round1.odb against the base cells"
}
set patch_outputs {}
set patch_d_pins {}
foreach inst [$block getInsts] {
  if {[dict exists $base [$inst getName]]} continue
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { lappend patch_outputs "[$inst getName]/[[$term getMTerm] getName]" }
  }
}
set patch_outputs [get_pins $patch_outputs]
foreach flop $patch_flops { lappend patch_d_pins "[$flop getName]/D" }
set patch_d_pins [get_pins $patch_d_pins]
# Hold is checked on each new flop's D and SI and on the SI pin that follows it in its chain
set hold_pins {}
foreach flop $patch_flops {
  lappend hold_pins [list $flop D] [list $flop SI]
}
set in [open $flow(reports)/eco1_round1_cells.txt]
while {[gets $in line] >= 0} {
  if {[lindex $line 0] eq "link"} { lappend hold_pins [list [$block findInst [lindex $line 4]] SI] }
}
close $in

# The worst setup slack of the paths through the patch's cells: through an output of a new cell, or into a
# new flop's D pin. The released paths keep their slack, and a miss the round cannot touch never starts it.
proc worst_setup {} {
  global patch_outputs patch_d_pins
  set worst 1e30
  foreach query [list [list -through $patch_outputs] [list -to $patch_d_pins]] {
    set paths [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack {*}$query]
    if {[llength $paths]} { set worst [expr {min($worst, [get_property [lindex $paths 0] slack])}] }
  }
  return $worst
}
proc hold_slack {pin} {
  set paths [find_timing_paths -to $pin -path_delay min -group_path_count 1]
  if {[llength $paths] == 0} { return 1e30 }
  return [get_property [lindex $paths 0] slack]
}
proc worst_new_hold {items} {
  set worst 1e30
  foreach item $items {
    lassign $item inst pin_name
    set worst [expr {min($worst, [hold_slack [get_pins "[$inst getName]/$pin_name"]])}]
  }
  return $worst
}
# The pins on res_ready's net and on the net of its port buffer, which the round must leave as they are
proc ready_pins {} {
  set net [[[ord::get_db_block] findBTerm res_ready] getNet]
  set pins [list [$net getName] [llength [$net getITerms]]]
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set out [[$inst findITerm Y] getNet]
      lappend pins [$out getName] [llength [$out getITerms]]
    }
  }
  return $pins
}

set setup_before [worst_setup]
set hold_before [worst_new_hold $hold_pins]
set ready_before [ready_pins]
report_checks -through [get_ports res_ready] -path_delay max -group_path_count 10 -digits 1 > $flow(reports)/eco1_round2_res_ready_before.rpt
puts "eco1 round 2: worst setup slack through the patch [format %.1f $setup_before] ps, worst hold on the new flops' D and SI and their links [format %.1f $hold_before] ps, with the first round's sign-off extraction"

set added {}
set resized {}
if {$setup_before < 0 || $hold_before < $flow(hold_margin_ps)} {
  remove_fillers
  global_route -start_incremental

  # Setup: only the patch's cells and the nets that reach them may change
  set free {}
  foreach inst [$block getInsts] {
    if {[dict exists $base [$inst getName]]} continue
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set free [$net getName] 1 }
    }
  }
  set kept {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && ![dict exists $free [$net getName]] && ![$net isDoNotTouch]} { lappend kept $net }
  }
  foreach inst [$block getInsts] {
    if {[dict exists $base [$inst getName]] && ![$inst isDoNotTouch]} { lappend kept $inst }
  }
  puts "eco1 round 2: [dict size $free] nets free for repair, [llength $kept] nets and cells kept"
  foreach object $kept { $object setDoNotTouch 1 }
  if {$setup_before < 0} {
    repair_timing -setup -setup_margin $flow(setup_margin_ps) -skip_last_gasp
  }
  foreach object $kept { $object setDoNotTouch 0 }

  # Hold on the new flops' D and SI pins, with delay cells at the load pin as in the first round
  set hold_cells 0
  foreach item $hold_pins {
    lassign $item inst pin_name
    lassign [$inst getLocation] x y
    set pin [get_pins "[$inst getName]/$pin_name"]
    for {set step 0} {$step < 4} {incr step} {
      set slack [hold_slack $pin]
      if {$slack >= $flow(hold_margin_ps)} break
      incr hold_cells
      insert_buffer -buffer_cell HB1xp67_ASAP7_75t_L -net [get_nets -of_objects $pin] -load_pins $pin \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name eco1_r2_hold_$hold_cells -net_name eco1_r2_hold_net_$hold_cells
      puts "eco1 round 2: hold at [get_full_name $pin] [format %.1f $slack] ps, delay cell eco1_r2_hold_$hold_cells"
    }
  }

  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $round1 $name]} {
      lappend added $inst
    } elseif {[dict get $round1 $name] ne [[$inst getMaster] getName]} {
      lappend resized $inst
      if {[dict exists $base $name]} {
        utl::error FLW 65 "eco1 round 2: the base cell $name was resized"
      }
    }
  }

  # Only the round's new and resized cells move; every other cell stays where it is
  set locked {}
  set changed {}
  foreach inst [concat $added $resized] { dict set changed [$inst getName] 1 }
  foreach inst [$block getInsts] {
    if {![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }

  set ready_after [ready_pins]
  puts "eco1 round 2: res_ready nets and pins before $ready_before, after $ready_after"
  if {$ready_after ne $ready_before} {
    utl::error FLW 66 "eco1 round 2: the round changed the pins on res_ready's nets"
  }
  puts "eco1 round 2: worst setup slack through the patch before routing [format %.1f [worst_setup]] ps, worst hold on the new pins and links [format %.1f [worst_new_hold $hold_pins]] ps"
  report_checks -through [get_ports res_ready] -path_delay max -group_path_count 10 -digits 1 > $flow(reports)/eco1_round2_res_ready_placed.rpt

  # Routing: the wires of every net of a new or resized cell go, the rest stay
  set nets {}
  foreach inst [concat $added $resized] {
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets [$net getName] $net }
    }
  }
  foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts "eco1 round 2: [llength $added] cells added, [llength $resized] resized, [dict size $nets] nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $flow(reports)/eco1_round2_drc.rpt -verbose 1
  filler_placement [fill_masters]
} else {
  puts "eco1 round 2: nothing misses, the first round's database stands"
}

# RECORD
# Every cell against the base database, the removed cells and the scan links of the first round
set out [open $flow(reports)/eco1_cells.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $base $name]} {
    puts $out "added $name [[$inst getMaster] getName]"
  } elseif {[dict get $base $name] ne [[$inst getMaster] getName]} {
    puts $out "resized $name [dict get $base $name] [[$inst getMaster] getName]"
  }
}
set in [open $flow(reports)/eco1_round1_cells.txt]
while {[gets $in line] >= 0} {
  if {[lindex $line 0] in {removed link}} { puts $out $line }
}
close $in
close $out
set out [open $flow(reports)/eco1_round2_cells.txt w]
foreach inst $added { puts $out "added [$inst getName] [[$inst getMaster] getName]" }
foreach inst $resized { puts $out "resized [$inst getName] [dict get $round1 [$inst getName]] [[$inst getMaster] getName]" }
close $out

estimate_parasitics -global_routing
report_stage eco1_round2
save_stage 6_eco
write_def $flow(build)/6_eco.def
