# ECO EDITS
# A round of timing repair on the routed block. Only new and resized cells may move: every other cell is locked
# around the legalization and released after it. Returns the nets whose pins changed.
proc eco_edits {} {
  global flow
  set block [ord::get_db_block]
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }

  set chain_nets [fix_chain_ends scan_out [expr {$flow(scan_chains_core) + $flow(scan_chains_ring)}]]

  # Synthesis leaves one tie cell for the whole block, whose net reached 52 pins across the die with
  # 3 ns of slew. Each load gets a tie cell of its own beside it.
  set tie_nets {}
  foreach inst [$block getInsts] {
    if {[string match TIE* [[$inst getMaster] getName]]} {
      foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { lappend tie_nets [[$term getNet] getName] }
      }
    }
  }
  set library [get_name [get_property [lindex [get_lib_cell TIELOx1_ASAP7_75t_$flow(vt_primary)] 0] library]]
  repair_tie_fanout -separation 1 $library/TIELOx1_ASAP7_75t_$flow(vt_primary)/L
  set library [get_name [get_property [lindex [get_lib_cell TIEHIx1_ASAP7_75t_$flow(vt_primary)] 0] library]]
  repair_tie_fanout -separation 1 $library/TIEHIx1_ASAP7_75t_$flow(vt_primary)/H
  foreach name $tie_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} { lappend chain_nets $net }
  }

  repair_design
  repair_timing -setup -setup_margin $flow(setup_margin_ps) -skip_last_gasp
  repair_hold

  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
    }
  }

  set nets {}
  foreach inst $changed {
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets [$net getName] $net }
    }
  }
  foreach net $chain_nets { dict set nets [$net getName] $net }
  puts "eco: [llength $changed] cells added or resized, [dict size $nets] nets to route again"
  return [dict values $nets]
}

# SCAN CHAIN ENDS
# The scan flop whose QN drives a net, through any repair or hold buffers
proc scan_driver {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set next "NULL"
    foreach term [$net getITerms] {
      if {![$term isOutputSignal]} continue
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} { return $inst }
      if {[string match BUF* $master] || [string match HB* $master]} { set next [[$inst findITerm A] getNet] }
    }
    set net $next
  }
  return ""
}

# A chain that ends on a synchronizer's first stage hands its output to a port. Such a flop swaps
# places with the flop before it in its chain. Returns the nets whose pins changed.
proc fix_chain_ends {out_bus chains} {
  set block [ord::get_db_block]
  set touched {}
  for {set index 0} {$index < $chains} {incr index} {
    set port "${out_bus}\[$index\]"
    set feed [output_feed $port]
    if {$feed eq ""} {
      set feed [$block findBTerm $port]
    }
    set last [scan_driver [$feed getNet]]
    if {$last eq ""} {
      utl::error FLW 41 "chain $index: no scan flop drives $port"
    }
    if {![first_stage $last [clock_root [$last findITerm CLK]]]} continue

    set last_si [$last findITerm SI]
    set before [scan_driver [$last_si getNet]]
    if {$before eq ""} {
      utl::error FLW 40 "chain $index: no scan flop before [$last getName]"
    }
    set before_si [$before findITerm SI]
    set head_net [$before_si getNet]
    set middle_net [$last_si getNet]
    set feed_net [$feed getNet]
    set last_qn [[$last findITerm QN] getNet]
    set before_qn [[$before findITerm QN] getNet]

    # head -> last -> before -> port
    $last_si disconnect
    $last_si connect $head_net
    $before_si disconnect
    $before_si connect $last_qn
    $feed disconnect
    $feed connect $before_qn
    foreach net [list $head_net $middle_net $feed_net $last_qn $before_qn] { dict set touched [$net getName] $net }
    puts "eco: chain $index now ends on [$before getName] instead of [$last getName]"
  }
  return [dict values $touched]
}
