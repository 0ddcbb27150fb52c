# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked well before the registers.
# Their clock pins are taken off before the tree is built and joined to the register tree afterwards.
proc detach_sram_clocks {} {
  global flow
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $flow(macro_master)} continue
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {$net eq "NULL"} continue
    dict set detached [$inst getName] [$net getName]
    $pin disconnect
  }
  puts "clock: [dict size $detached] SRAM clock pins detached"
  return $detached
}

proc is_clock_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match CKINV* $master] || [string match INV* $master]}]
}

proc is_register {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match SDFH* $master] || [string match DFF* $master]}]
}

# Nets of a tree that reach register clock pins, from the root net down through the tree's buffers
proc leaf_nets {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers 0
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      if {[is_clock_buffer $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend pending [$out getNet] }
        }
      } elseif {[is_register $inst]} {
        incr registers
      }
    }
    if {$registers} { lappend leaves $net }
  }
  return $leaves
}

proc net_driver_location {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [[$term getInst] getLocation]
    }
  }
  return {}
}

# Each SRAM gets a clock buffer of its own beside its clock pin, fed from the net that feeds the cluster buffer
# of the ungated register leaf nearest the pin
proc attach_sram_clocks {detached buffer_master} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  set index 0
  dict for {name root_name} $detached {
    set inst [$block findInst $name]
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 1e12
    foreach net [leaf_nets [$block findNet $root_name]] {
      foreach term [$net getITerms] {
        if {![$term isOutputSignal]} continue
        lassign [[$term getInst] getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
          set best [$term getInst]
          set best_distance $distance
        }
      }
    }
    if {$best eq ""} {
      utl::error FLW 30 "no leaf of $root_name found for $name"
    }
    # One level above the leaf, so the SRAM is clocked about 50 ps ahead of the flops that write it, which
    # meets most of its 50 ps input hold without delay cells
    set branch [[$best findITerm A] getNet]
    foreach term [$branch getITerms] {
      if {[$term isOutputSignal] && [is_clock_buffer [$term getInst]]} {
        set branch [[[$term getInst] findITerm A] getNet]
      }
    }
    set buffer [odb::dbInst_create $block $master clkbuf_sram_$index]
    set net [odb::dbNet_create $block clknet_sram_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $branch
    [$buffer findITerm Y] connect $net
    $pin connect $net
    # The pin edge faces east, so the buffer sits just inside the channel
    $buffer setLocation [expr {$pin_x + 1000}] $pin_y
    $buffer setPlacementStatus PLACED
    puts [format "clock: %s on its own buffer from %s" $name [$branch getName]]
    incr index
  }
}

# CLOCK NET RULE
# Clock nets route at double spacing on the layers of flow(clock_ndr_layers), M5 to M7 in the block's setup,
# and at double width only on the layers of flow(clock_ndr_wide). The setup lists none, for the reason it
# gives (M6.W.3), so clock nets keep the default width.
proc apply_clock_ndr {} {
  global flow
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set widths {}
  set spacings {}
  foreach name $flow(clock_ndr_layers) {
    set layer [$tech findLayer $name]
    set factor [expr {$name in $flow(clock_ndr_wide) ? 2.0 : 1.0}]
    lappend widths $name [expr {$factor * [$layer getWidth] / $dbu}]
    lappend spacings $name [expr {2.0 * [$layer getSpacing] / $dbu}]
  }
  set name [expr {[llength $flow(clock_ndr_wide)] ? "clock_2w2s" : "clock_2s"}]
  set rule [[ord::get_db_block] findNonDefaultRule $name]
  if {$rule eq "NULL"} {
    create_ndr -name $name -width $widths -spacing $spacings
    set rule [[ord::get_db_block] findNonDefaultRule $name]
  }
  set count 0
  set changed {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      set old [$net getNonDefaultRule]
      if {$old ne "NULL" && [$old getName] ne $name} { lappend changed $net }
      $net setNonDefaultRule $rule
      incr count
    }
  }
  puts "clock: double spacing on $count clock nets, double width on $flow(clock_ndr_wide)"
  return $changed
}

# LEAF LEVEL
# Sinks split into compact groups of at most limit registers and at most span um across, by cutting the longer
# side of their bounding box, each part sized in proportion to the groups it will hold
proc split_sinks {sinks limit span} {
  set count [llength $sinks]
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if {$count <= $limit && max($width, $height) <= $span * $dbu} { return [list $sinks] }
  set parts [expr {max(2, ($count + $limit - 1) / $limit)}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sinks [lsort -integer -index $axis $sinks]
  set cut [expr {max(1, ($parts / 2) * $count / $parts)}]
  return [concat [split_sinks [lrange $sinks 0 [expr {$cut - 1}]] $limit $span] \
            [split_sinks [lrange $sinks $cut end] $limit $span]]
}

proc group_center {group} {
  set sum_x 0
  set sum_y 0
  foreach sink $group {
    incr sum_x [lindex $sink 0]
    incr sum_y [lindex $sink 1]
  }
  return [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
}

proc net_sinks {net} {
  set sinks {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    lassign [$term getAvgXY] found x y
    lappend sinks [list $x $y $term]
  }
  return $sinks
}

proc move_sinks {group net} {
  foreach sink $group {
    set term [lindex $sink 2]
    $term disconnect
    $term connect $net
  }
}

# Port registers are grouped apart from the rest, so that their leaves can be balanced on their own
proc port_groups {sinks limit span ports} {
  set port_sinks {}
  set other_sinks {}
  foreach sink $sinks {
    if {[dict exists $ports [[[lindex $sink 2] getInst] getName]]} {
      lappend port_sinks $sink
    } else {
      lappend other_sinks $sink
    }
  }
  set groups {}
  foreach part [list $port_sinks $other_sinks] {
    if {[llength $part]} { lappend groups {*}[split_sinks $part $limit $span] }
  }
  return $groups
}

# The leaf cell is sized by its group: masters lists the sizes from the smallest group to a full one, so that a
# leaf with few registers is about as slow as a full one
proc leaf_master {masters count limit} {
  set index [expr {min([llength $masters] - 1, ($count - 1) * [llength $masters] / $limit)}]
  return [[ord::get_db] findMaster [lindex $masters $index]]
}

# Every register of the core clock is driven by a leaf cell at the centre of its group: a clone of its clock gate,
# or a buffer where it is ungated. The gated and ungated registers then sit at the same depth below the tree,
# and each gate clone is clocked only one cell ahead of its registers.
proc build_leaf_level {clock limit span gate_masters buffer_masters ports} {
  set block [ord::get_db_block]
  set clones 0
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set output [[$gate findITerm GCLK] getNet]
    set index 0
    foreach group [port_groups [net_sinks $output] $limit $span $ports] {
      set master [leaf_master $gate_masters [llength $group] $limit]
      lassign [group_center $group] x y
      if {$index == 0} {
        $gate swapMaster $master
        $gate setLocation $x $y
        incr index
        continue
      }
      set clone [odb::dbInst_create $block $master [$gate getName]_leaf$index]
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block [$output getName]_leaf$index]
      $net setSigType CLOCK
      [$clone findITerm GCLK] connect $net
      move_sinks $group $net
      $clone setLocation $x $y
      $clone setPlacementStatus PLACED
      incr index
      incr clones
    }
  }

  set buffers [build_buffer_leaves $clock $limit $span $buffer_masters $ports clkleaf]
  puts "clock: leaf level of $clones gate clones and $buffers buffers, at most $limit registers each"
}

# The registers that the clock pin drives directly each get a buffer leaf at the centre of their group. Returns
# the number of leaves. The ring clock gets the same leaf level: without it the tree builder hung the ring's reset
# synchronizer, placed by its reset pin, on a leaf net 66 um long with 72 ps of slew at TT.
proc build_buffer_leaves {clock limit span buffer_masters ports prefix} {
  set block [ord::get_db_block]
  set root [[$block findBTerm $clock] getNet]
  set registers {}
  foreach sink [net_sinks $root] {
    if {[is_register [[lindex $sink 2] getInst]]} { lappend registers $sink }
  }
  set buffers 0
  foreach group [port_groups $registers $limit $span $ports] {
    lassign [group_center $group] x y
    set buffer [odb::dbInst_create $block [leaf_master $buffer_masters [llength $group] $limit] ${prefix}_$buffers]
    set net [odb::dbNet_create $block ${prefix}_net_$buffers]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $root
    [$buffer findITerm Y] connect $net
    move_sinks $group $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr buffers
  }
  return $buffers
}

# PORT REGISTERS
# Registers that capture from a stream or scan input or launch to a stream or scan output. The ports are not
# retimed, so these registers must be clocked at the mean arrival from which the port budgets count.
proc port_registers {} {
  set inputs [get_ports {job_valid job_data[*] res_ready org_valid org_data[*] ref_valid ref_data[*] scan_in[*]}]
  set outputs [get_ports {job_ready res_valid res_data[*] org_ready ref_ready scan_out[*]}]
  set cells [concat [get_fanout -from $inputs -endpoints_only -flat -only_cells] \
               [get_fanin -to $outputs -startpoints_only -flat -only_cells]]
  set registers {}
  foreach cell $cells {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || ![is_register $inst]} continue
    dict set registers [$inst getName] [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
  }
  puts "clock: [dict size $registers] port registers"
  return $registers
}

# Arrival of the core clock at a pin at the slow corner, midway between early and late, in ps
proc slow_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {max min} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      # The corner is ss with both corners loaded, default with the slow one alone
      if {[regexp {^\S+ (ss|default) \S+ clk \^ \(clock prop\)} [$path tag]]} { lappend times [expr {[$path arrival] * 1e12}] }
    }
    $paths finish
  }
  if {[llength $times] != 2} { return "" }
  return [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
}

proc flop_mean_arrival {} {
  global flow
  set sum 0.0
  set count 0
  foreach pin [sta::all_registers -clock_pins] {
    if {[[[$pin instance] cell] name] eq $flow(macro_master)} continue
    set time [slow_arrival $pin]
    if {$time eq ""} continue
    set sum [expr {$sum + $time}]
    incr count
  }
  return [expr {$sum / $count}]
}

# Offset of a leaf's port registers from the flop mean, in ps
proc leaf_offset {pins mean} {
  sta::worst_slack_cmd max
  set sum 0.0
  foreach pin $pins { set sum [expr {$sum + [slow_arrival $pin]}] }
  return [expr {$sum / [llength $pins] - $mean}]
}

# A leaf whose port registers come early by more than the threshold gets a buffer ahead of it. Each leaf that clocks
# port registers then takes the size, from its family's list, that brings their mean arrival nearest the flop mean
# without a slew above the limit at the slow corner.
# The tree builder balances only coarsely, and a lightly loaded buffer leaf is up to 35 ps faster than a full
# gate clone leaf.
proc delay_leaf {leaf master index} {
  set block [ord::get_db_block]
  set input [expr {[string match ICG* [[$leaf getMaster] getName]] ? "CLK" : "A"}]
  set term [$leaf findITerm $input]
  set net [$term getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] clkdelay_$index]
  set delayed [odb::dbNet_create $block clkdelay_net_$index]
  $delayed setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $delayed
  $term disconnect
  $term connect $delayed
  lassign [$leaf getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# Worst slew at a leaf's registers, in ps, at the slow corner
proc leaf_slew {pins} {
  set worst 0.0
  foreach pin $pins { set worst [expr {max($worst, [get_property $pin slew_max])}] }
  return $worst
}

proc balance_port_leaves {ports gate_masters buffer_masters delay_master threshold slew_limit} {
  set block [ord::get_db_block]
  sta::worst_slack_cmd max
  set mean [flop_mean_arrival]
  set leaves {}
  dict for {name pin} $ports {
    # The ring chain's ends are on ring_clk, which has no part in the core mean
    if {[slow_arrival $pin] eq ""} continue
    set net [[[$block findInst $name] findITerm CLK] getNet]
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { dict lappend leaves [[$term getInst] getName] $pin }
    }
  }
  set delayed 0
  dict for {name pins} $leaves {
    if {[leaf_offset $pins $mean] < -$threshold} {
      delay_leaf [$block findInst $name] $delay_master $delayed
      incr delayed
    }
  }
  estimate_parasitics -placement
  set moved 0
  dict for {name pins} $leaves {
    set leaf [$block findInst $name]
    set masters [expr {[string match ICG* [[$leaf getMaster] getName]] ? $gate_masters : $buffer_masters}]
    set best_master [$leaf getMaster]
    set best_offset [leaf_offset $pins $mean]
    set start_offset $best_offset
    foreach candidate $masters {
      set master [[ord::get_db] findMaster $candidate]
      if {$master eq [$leaf getMaster]} continue
      set previous [$leaf getMaster]
      $leaf swapMaster $master
      set offset [leaf_offset $pins $mean]
      if {abs($offset) < abs($best_offset) && [leaf_slew $pins] <= $slew_limit} {
        set best_offset $offset
        set best_master $master
      }
      $leaf swapMaster $previous
    }
    if {$best_master ne [$leaf getMaster]} {
      $leaf swapMaster $best_master
      incr moved
    }
    puts [format "clock: port leaf %s %s, %+.1f ps to %+.1f ps" $name [$best_master getName] $start_offset $best_offset]
  }
  puts [format "clock: %d port leaves, %d delayed, %d resized, flop mean %.1f ps" [dict size $leaves] $delayed $moved $mean]
}
