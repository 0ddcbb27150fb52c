# Holds the placed block and the flow settings to the floorplan and scan targets of the specification
set flow(root) [pwd]
set flow(build) $::env(BUILD_DIR)
set flow(reports) $flow(build)/reports
source flow/$::env(DESIGN)/setup.tcl
source flow/scan.tcl

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc sram_instances {} {
  global flow
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $flow(macro_master)} { lappend found $inst }
  }
  return $found
}

# OUTLINE
# Utilization is judged on the floorplan database, before placement adds buffers
proc check_outline {floorplan_db} {
  global flow
  set failures {}
  set block [[$floorplan_db getChip] getBlock]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set utilization [expr {$area / (double([$core dx]) * [$core dy])}]
  if {abs($utilization - $flow(utilization)) > 0.02} {
    lappend failures [format "outline: utilization %.1f%%, target %.1f%%" [expr {100 * $utilization}] [expr {100 * $flow(utilization)}]]
  }
  set aspect [expr {double([$core dx]) / [$core dy]}]
  if {$aspect < 1.8 || $aspect > 2.2} {
    lappend failures [format "outline: width over height %.2f, target 2" $aspect]
  }
  return $failures
}

# MACROS
proc check_macros {} {
  global flow
  set failures {}
  set core [[ord::get_db_block] getCoreArea]
  set columns {}
  set rows {}
  set srams [sram_instances]
  if {[llength $srams] != 8} {
    lappend failures "macros: [llength $srams] SRAMs, 8 expected"
  }
  foreach inst $srams {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getOrient] ne "MY"} {
      lappend failures "macros: $name is [$inst getOrient], its pin edge must face east (MY)"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend failures "macros: $name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
      lappend failures "macros: $name lies outside the core"
    }
    if {[$box yMin] != [$core yMin] && [$box yMax] != [$core yMax]} {
      lappend failures "macros: $name is flush with neither the south nor the north core edge"
    }
    regexp {u_(ref|org)_bank} $name -> kind
    dict lappend columns $kind [$box xMin]
  }
  if {[dict exists $columns ref] && [dict exists $columns org]} {
    set ref_columns [lsort -unique -integer [dict get $columns ref]]
    set org_columns [lsort -unique -integer [dict get $columns org]]
    if {[llength $ref_columns] != 2 || [llength $org_columns] != 2} {
      lappend failures "macros: reference and original banks must take two columns each"
    } elseif {[lindex $ref_columns end] >= [lindex $org_columns 0]} {
      lappend failures "macros: the reference columns must lie west of the original columns"
    } else {
      set west [expr {[um [expr {[lindex $ref_columns 0] - [$core xMin]}]]}]
      if {abs($west - $flow(west_channel)) > 1.0} {
        lappend failures [format "macros: west channel %.1f um, target %.1f um" $west $flow(west_channel)]
      }
      set all [concat $ref_columns $org_columns]
      set width [um [[[lindex $srams 0] getMaster] getWidth]]
      for {set index 1} {$index < 4} {incr index} {
        set gap [expr {[um [expr {[lindex $all $index] - [lindex $all [expr {$index - 1}]]}]] - $width}]
        if {abs($gap - $flow(macro_channel)) > 0.5} {
          lappend failures [format "macros: channel %d is %.1f um, target %.1f um" $index $gap $flow(macro_channel)]
        }
      }
    }
  }
  return $failures
}

# KEEP-OUTS
# Only the SRAM's own registers and repair buffers may sit in its pin channel
proc channel_member {inst sram} {
  set master [[$inst getMaster] getName]
  if {[regexp {^(BUF|HB|INV|CKINV|TAPCELL|FILLER|DECAP)} $master]} { return 1 }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
    foreach other [$net getITerms] {
      if {[$other getInst] eq $sram} { return 1 }
    }
    # A read-data register reaches the SRAM through its load-enable gate
    foreach other [$net getITerms] {
      if {![$other isOutputSignal]} continue
      foreach input [[$other getInst] getITerms] {
        set feed [$input getNet]
        if {$feed eq "NULL" || ![$input isInputSignal]} continue
        foreach source [$feed getITerms] {
          if {[$source getInst] eq $sram} { return 1 }
        }
      }
    }
  }
  return 0
}

proc check_keepouts {} {
  global flow
  set failures {}
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set blockages {}
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} { lappend blockages [$blockage getBBox] }
  }
  set halo [expr {round($flow(macro_halo) * $dbu)}]
  foreach sram [sram_instances] {
    set box [$sram getBBox]
    set x0 [$box xMax]
    set x1 [expr {$x0 + round($flow(macro_channel) * $dbu)}]
    set covered 0
    foreach area $blockages {
      if {[$area xMin] <= $x0 && [$area xMax] >= $x1 - $dbu && [$area yMin] <= [$box yMin] && [$area yMax] >= [$box yMax]} { set covered 1 }
    }
    if {!$covered} {
      lappend failures "keep-outs: the channel east of [$sram getName] has no soft blockage"
    }
    set members 0
    set foreign {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} continue
      set cell [$inst getBBox]
      set center_x [expr {([$cell xMin] + [$cell xMax]) / 2}]
      set center_y [expr {([$cell yMin] + [$cell yMax]) / 2}]
      if {$center_x < $x0 || $center_x > $x1 || $center_y < [$box yMin] || $center_y > [$box yMax]} continue
      incr members
      if {![channel_member $inst $sram]} { lappend foreign [$inst getName] }
    }
    # Legalization may spill a few neighbours into the channel mouth; more than that means the keep-out failed
    if {[llength $foreign] > max(4, 0.05 * $members)} {
      lappend failures "keep-outs: [llength $foreign] of $members cells in the channel of [$sram getName] serve other logic, first [lindex $foreign 0]"
    }
  }
  return $failures
}

# PINS
proc pin_box {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] [$bterm getBPins]]
}

proc check_pins {} {
  global flow
  set failures {}
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set width [um [$die xMax]]
  set height [um [$die yMax]]
  set org_columns {}
  set west_org 1e9
  set east_sram 0
  foreach sram [sram_instances] {
    set box [$sram getBBox]
    if {[string match *u_org_bank* [$sram getName]]} { set west_org [expr {min($west_org, [um [$box xMin]])}] }
    set east_sram [expr {max($east_sram, [um [$box xMax]] + $flow(macro_channel))}]
  }
  set rules [list \
    {ref_*}  left   0 1e9 \
    {org_*}  top    $west_org $east_sram \
    {job_*}  top    $east_sram $width \
    {res_*}  right  0 1e9 \
    {ring_in_* ring_out_*} bottom [expr {0.6 * $width}] $width \
    {clk rst_n ring_clk ring_rst_n} bottom [expr {$width / 2 - 5}] [expr {$width / 2 + 5}] \
    {scan_*} bottom 0 [expr {0.4 * $width}]]
  foreach {patterns edge low high} $rules {
    foreach port [get_ports $patterns] {
      set name [get_full_name $port]
      lassign [pin_box $name] x y pins
      if {![llength $pins]} {
        lappend failures "pins: $name is not placed"
        continue
      }
      switch $edge {
        left   { set ok [expr {$x < 1.0}]; set along $y }
        right  { set ok [expr {$x > $width - 1.0}]; set along $y }
        top    { set ok [expr {$y > $height - 1.0}]; set along $x }
        bottom { set ok [expr {$y < 1.0}]; set along $x }
      }
      if {!$ok || $along < $low || $along > $high} {
        lappend failures [format "pins: %s at (%.1f, %.1f) is off its place on the %s edge" $name $x $y $edge]
      }
    }
  }
  return $failures
}

# SCAN CHAINS
# The next scan input or scan output reached from a net, through any buffers that repair put on the way
proc chain_next {net} {
  set pending [list $net]
  for {set depth 0} {$depth < 16 && [llength $pending]} {incr depth} {
    set next {}
    foreach current $pending {
      foreach term [$current getITerms] {
        if {![$term isInputSignal]} continue
        if {[[$term getMTerm] getName] eq "SI"} { return [list flop [$term getInst]] }
      }
      foreach bterm [$current getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} { return [list port $bterm] }
      }
      foreach term [$current getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set pending $next
  }
  return {}
}

proc check_chains {} {
  global flow
  set failures {}
  set block [ord::get_db_block]
  set chains [expr {$flow(scan_chains_core) + $flow(scan_chains_ring)}]
  set seen {}
  set lengths {}
  for {set index 0} {$index < $chains} {incr index} {
    set domain [expr {$index < $flow(scan_chains_core) ? "clk" : "ring_clk"}]
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set flops {}
    set end ""
    for {set step 0} {$step < 100000} {incr step} {
      lassign [chain_next $net] kind object
      if {$kind eq "flop"} {
        lappend flops $object
        set net [[$object findITerm QN] getNet]
      } else {
        set end $object
        break
      }
    }
    if {$end eq "" || [$end getName] ne "scan_out\[$index\]"} {
      lappend failures "chains: chain $index from scan_in\[$index\] does not reach scan_out\[$index\]"
      continue
    }
    lappend lengths [llength $flops]
    foreach flop $flops {
      if {[dict exists $seen [$flop getName]]} {
        lappend failures "chains: [$flop getName] is in two chains"
      }
      dict set seen [$flop getName] $index
      set root [clock_root [$flop findITerm CLK]]
      if {$root ne $domain} {
        lappend failures "chains: [$flop getName] on $root sits in chain $index of $domain"
      }
    }
    if {[llength $flops] && [first_stage [lindex $flops end] $domain]} {
      lappend failures "chains: chain $index ends on the synchronizer stage [[lindex $flops end] getName]"
    }
  }
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFFHQN* $master]} {
      lappend failures "chains: [$inst getName] is a plain flop ($master)"
    } elseif {[string match SDFH* $master] && ![dict exists $seen [$inst getName]]} {
      lappend failures "chains: [$inst getName] is in no chain"
    }
  }
  set core [lrange $lengths 0 [expr {$flow(scan_chains_core) - 1}]]
  if {[llength $core] == $flow(scan_chains_core)} {
    set longest [tcl::mathfunc::max {*}$core]
    set shortest [tcl::mathfunc::min {*}$core]
    if {$longest > 1.1 * $shortest + 2} {
      lappend failures "chains: core chains run from $shortest to $longest flops"
    }
  }
  return $failures
}

# ROUTING LAYERS
proc layer_number {name} {
  return [string range $name 1 end]
}

proc check_layers {} {
  global flow
  set failures {}
  foreach {setting value} [list route_layers $flow(route_layers) clock_layers $flow(clock_layers)] {
    lassign [split $value -] low high
    if {[layer_number $high] > 7 || [layer_number $low] < 1} {
      lappend failures "layers: $setting $value reaches beyond M1 to M7"
    }
  }
  set block [ord::get_db_block]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$supply && $layer ni {M8 M9}} {
          lappend failures "layers: supply pin [$bterm getName] on $layer, the block's supply pins are on M8 and M9"
        }
        if {!$supply && [layer_number $layer] > 7} {
          lappend failures "layers: signal pin [$bterm getName] on $layer"
        }
      }
    }
  }
  foreach supply {VDD VSS} {
    set net [$block findNet $supply]
    set layers {}
    foreach term [$net getBTerms] {
      foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] { lappend layers [[$box getTechLayer] getName] }
      }
    }
    foreach layer {M8 M9} {
      if {$layer ni $layers} { lappend failures "layers: $supply has no block pin on $layer" }
    }
  }
  return $failures
}

proc check_floorplan {floorplan_db} {
  set failures {}
  foreach check {check_macros check_keepouts check_pins check_chains check_layers} {
    lappend failures {*}[$check]
  }
  lappend failures {*}[check_outline $floorplan_db]
  return $failures
}

if {![info exists check_floorplan_library]} {
  # An ECO level has no placement of its own: it is checked on its routed database against its base's floorplan
  set placed_db [expr {[info exists ::env(CHECK_PLACED_DB)] ? $::env(CHECK_PLACED_DB) : "$flow(build)/3_place.odb"}]
  set floorplan_file [expr {[info exists ::env(CHECK_FLOORPLAN_DB)] ? $::env(CHECK_FLOORPLAN_DB) : "$flow(build)/2_floorplan.odb"}]
  puts "check_floorplan: $placed_db against $floorplan_file"
  read_db $placed_db
  set floorplan_db [odb::dbDatabase_create]
  odb::read_db $floorplan_db $floorplan_file
  set failures [check_floorplan $floorplan_db]
  foreach failure $failures { puts "FAIL $failure" }
  if {[llength $failures]} {
    puts "check_floorplan: [llength $failures] failures"
    exit 1
  }
  puts "check_floorplan: outline, macros, keep-outs, pins, chains and layers hold"
}
