# Clock domain of a register, traced from its clock pin back through buffers, inverters and clock gates to a port
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver $term }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set input ""
    foreach term [$inst getITerms] {
      if {[$term isInputSignal] && [[$term getMTerm] getName] in {A CLK}} { set input $term }
    }
    if {$input eq ""} { return "" }
    set net [$input getNet]
  }
  return ""
}

proc scan_masters {} {
  set swaps {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
        if {$twin ne "NULL"} { dict set swaps [$master getName] $twin }
      }
    }
  }
  return $swaps
}

# Replace every plain flop by its scan twin under the same name and tie its enable to scan_en.
# The twin has two more pins, so odb cannot swap the master in place.
proc scan_swap {enable_port} {
  set block [ord::get_db_block]
  set enable [[$block findBTerm $enable_port] getNet]
  set swaps [scan_masters]
  set count 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $swaps $master]} continue
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [dict get $swaps $master] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} { [$twin findITerm $pin] connect $net }
    }
    [$twin findITerm SE] connect $enable
    incr count
  }
  puts "scan: $count flops replaced by scan flops"
  return $count
}

# Swap the scan flops whose names match one of the patterns to their SLVT twin, in place (same pins and outline)
proc slvt_flops {patterns} {
  set count 0
  if {![llength $patterns]} { return 0 }
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(SDFHx[0-9]+_ASAP7_75t_)L$} $master -> stem]} continue
    set name [$inst getName]
    set hit 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set hit 1; break }
    }
    if {!$hit} continue
    set twin [[ord::get_db] findMaster ${stem}SL]
    if {$twin eq "NULL"} { error "scan: no SLVT twin of $master" }
    $inst swapMaster $twin
    incr count
  }
  puts "scan: $count flops swapped to SLVT"
  if {$count == 0} { error "scan: no flop matches the SLVT patterns $patterns" }
  return $count
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
  }
  return $flops
}

# A synchronizer's first stage samples a register of the other clock, directly or through
# buffers and inverters (a level such as the control-needed flag is inverted on its way)
proc first_stage {inst domain} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set next "NULL"
    foreach term [$net getITerms] {
      if {![$term isOutputSignal]} continue
      set driver [$term getInst]
      set master [[$driver getMaster] getName]
      if {[string match SDFH* $master] || [string match DFF* $master]} {
        set clock [$driver findITerm CLK]
        if {$clock ne "NULL" && [clock_root $clock] ne $domain} { return 1 }
      } elseif {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]} {
        set next [[$driver findITerm A] getNet]
      }
    }
    set net $next
  }
  return 0
}

# Serpentine order over vertical stripes, so each chain stays in its own part of the block
proc location_order {flops stripes} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set width [expr {double([$core xMax] - [$core xMin]) / $stripes}]
  set bin [expr {5400}]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set stripe [expr {min($stripes - 1, int(($x - [$core xMin]) / $width))}]
    set row [expr {int(($y - [$core yMin]) / $bin)}]
    set along [expr {($row % 2) ? -$x : $x}]
    lappend keyed [list $stripe $row $along $inst]
  }
  set sorted [lsort -integer -index 2 $keyed]
  set sorted [lsort -integer -index 1 $sorted]
  set sorted [lsort -integer -index 0 $sorted]
  set result {}
  foreach item $sorted { lappend result [lindex $item 3] }
  return $result
}

proc split_even {items parts} {
  set total [llength $items]
  set result {}
  for {set part 0} {$part < $parts} {incr part} {
    set first [expr {$part * $total / $parts}]
    set last [expr {($part + 1) * $total / $parts - 1}]
    lappend result [lrange $items $first $last]
  }
  return $result
}

# Scan inputs drive nothing in the RTL, so the flow's port buffering passed them by; each gets its own buffer at the pin
proc port_buffer {port} {
  global flow
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_$flow(vt_primary)]
  set name [string map {[ _ ] _} $port]
  set buffer [odb::dbInst_create $block $master input_$name]
  set output [odb::dbNet_create $block ${name}_buffered]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  lassign [$bterm getFirstPinLocation] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $output
}

# The net that feeds a port through its port buffer, or the port's own net
proc output_feed {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        return [$inst findITerm A]
      }
    }
  }
  return ""
}

proc stitch_chain {flops in_port out_port} {
  set block [ord::get_db_block]
  set previous [port_buffer $in_port]
  foreach inst $flops {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} { $si disconnect }
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set feed [output_feed $out_port]
  if {$feed eq ""} {
    set bterm [$block findBTerm $out_port]
    $bterm disconnect
    $bterm connect $previous
  } else {
    $feed disconnect
    $feed connect $previous
  }
}

# Stitch chains by location: core chains first, the ring chain last
proc scan_stitch {core_clock core_chains ring_clock ring_chains in_bus out_bus} {
  set core {}
  set ring {}
  foreach inst [scan_flops] {
    set domain [clock_root [$inst findITerm CLK]]
    if {$domain eq $core_clock} {
      lappend core $inst
    } elseif {$domain eq $ring_clock} {
      lappend ring $inst
    } else {
      utl::error FLW 10 "scan flop [$inst getName] has no clock root"
    }
  }
  set chains [concat [split_even [location_order $core $core_chains] $core_chains] \
                     [split_even [location_order $ring $ring_chains] $ring_chains]]
  set domains [concat [lrepeat $core_chains $core_clock] [lrepeat $ring_chains $ring_clock]]
  set report [open $::flow(reports)/scan_chains.txt w]
  for {set index 0} {$index < [llength $chains]} {incr index} {
    set chain [lindex $chains $index]
    set domain [lindex $domains $index]
    # A chain must not end on a synchronizer's first stage, so such a flop is moved to the chain's head
    while {[llength $chain] > 1 && [first_stage [lindex $chain end] $domain]} {
      set chain [linsert [lrange $chain 0 end-1] 0 [lindex $chain end]]
    }
    stitch_chain $chain "${in_bus}\[$index\]" "${out_bus}\[$index\]"
    puts $report "chain $index $domain [llength $chain]"
    foreach inst $chain { puts $report "  [$inst getName]" }
  }
  close $report
  remove_idle_ties
  puts "scan: [llength $core] core flops in $core_chains chains, [llength $ring] ring flops in $ring_chains chains"
}

# Tie cells left without loads once the scan outputs are rewired
proc remove_idle_ties {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set idle 1
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} { set idle 0 }
    }
    if {$idle} {
      foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          $term disconnect
          odb::dbNet_destroy $net
        }
      }
      odb::dbInst_destroy $inst
    }
  }
}
