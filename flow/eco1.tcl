source flow/common.tcl
source flow/hold.tcl
source flow/routed.tcl
source flow/scan.tcl
source $flow(scripts)/eco.tcl
set_thread_count $flow(threads)
read_libraries
read_db $::env(ECO_BASE_DB)
# The tree is built: the constraints propagate the clocks only when they are read after this is set
set ::clock_tree_built 1
read_constraints
set_layer_parasitics
set_flow_dont_use
unset_dont_use $flow(hold_buffers)
set_routing_layers -signal $flow(route_layers) -clock $flow(clock_layers)
set block [ord::get_db_block]

# The pins on res_ready's net and on the net of its port buffer, which the patch must leave as they are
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
set ready_before [ready_pins]

# PATCH
# The patch is computed against the routed netlist as it stands, from the patched RTL's synthesis
set work $flow(build)/eco1
file mkdir $work
write_verilog $work/base.v
set out [open $work/base_cells.tsv w]
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  puts $out "[$inst getName]\t[[$inst getMaster] getName]\t$x\t$y\t[$inst getPlacementStatus]"
}
close $out

set patch_args [list --base $work/base.v --patched $flow(build)/1_synth.v --cells $work/base_cells.tsv --out $work/patch.tcl]
foreach {new old} $flow(eco_neighbours) {
  lappend patch_args --neighbour $new=$old
}
foreach port $flow(eco_inserted_ports) {
  lappend patch_args --inserted $port
}
foreach lib [corner_libs SS] {
  if {![string match *SEQ* $lib] && ![string match *fakeram* $lib]} { lappend patch_args --liberty $lib }
}
exec python3 flow/eco_patch.py {*}$patch_args >@ stdout 2>@ stderr

# PARASITICS
# Sign-off's extraction of the base level's database, for every net that the patch leaves as it was
read_spef -corner ss $::env(ECO_BASE_PARASITICS)/SS.spef
read_spef -corner ff $::env(ECO_BASE_PARASITICS)/FF.spef
report_stage eco1_before
report_checks -through [get_ports res_ready] -path_delay max -group_path_count 10 -digits 1 > $flow(reports)/eco1_res_ready_before.rpt
puts "eco1: worst setup slack through res_ready before the patch [format %.1f [get_property [lindex [find_timing_paths -through [get_ports res_ready] -path_delay max] 0] slack]] ps"

# EDITS
remove_fillers
global_route -start_incremental
set existing {}
foreach inst [$block getInsts] {
  dict set existing [$inst getName] [[$inst getMaster] getName]
}
set touched {}
set eco_flops {}
set eco_gates {}
source $work/patch.tcl
foreach name $eco_removed {
  puts "eco1: removed $name"
}

# SCAN
# Each new flop takes its neighbour's scan-enable net and joins a chain between two flops on its own
# clock leaf, so that it never reaches the ring_clk chain and its links are short
# The next link of a chain after a flop: the flop whose SI its QN reaches, or the scan output, through
# any repair and hold buffers
proc scan_step {inst} {
  set nets [list [[$inst findITerm QN] getNet]]
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set further {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} { return [list port $index] }
      }
      foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set cell [$term getInst]
        set master [[$cell getMaster] getName]
        if {[string match SDFH* $master] && [[$term getMTerm] getName] eq "SI"} { return [list flop $cell] }
        if {[string match BUF* $master] || [string match HB* $master]} { lappend further [[$cell findITerm Y] getNet] }
      }
    }
    set nets $further
  }
  return {}
}

proc chain_index {inst} {
  for {set step 0} {$step < 4000} {incr step} {
    lassign [scan_step $inst] kind next
    if {$kind eq "port"} { return $next }
    if {$kind ne "flop"} { return "" }
    set inst $next
  }
  return ""
}

set links {}
foreach pair $eco_flops {
  lassign $pair flop neighbour
  set leaf [[$neighbour findITerm CLK] getNet]
  lassign [$neighbour getLocation] nx ny
  # The link before a flop on the same leaf whose chain predecessor shares the leaf, else before a flop
  # on the same leaf, else before the nearest clk flop
  set best ""
  foreach tier {both after nearest} {
    set best_distance 1e30
    if {$tier eq "nearest"} {
      set candidates [scan_flops]
    } else {
      set candidates {}
      foreach term [$leaf getITerms] { lappend candidates [$term getInst] }
    }
    foreach after $candidates {
      if {$after eq $flop || ![string match SDFH* [[$after getMaster] getName]]} continue
      set before [scan_driver [[$after findITerm SI] getNet]]
      if {$before eq ""} continue
      if {$tier eq "both" && [[$before findITerm CLK] getNet] ne $leaf} continue
      if {$tier eq "nearest" && [clock_root [$after findITerm CLK]] ne "clk"} continue
      lassign [$after getLocation] x y
      set distance [expr {abs($x - $nx) + abs($y - $ny)}]
      if {$distance < $best_distance} {
        set best $after
        set best_distance $distance
      }
    }
    if {$best ne ""} break
  }
  if {$best eq ""} {
    utl::error FLW 60 "eco1: no chain link for [$flop getName]"
  }
  set index [chain_index $best]
  if {$index eq "" || $index >= $flow(scan_chains_core)} {
    utl::error FLW 61 "eco1: the link before [$best getName] is in chain '$index', not a clk chain"
  }
  if {[clock_root [$flop findITerm CLK]] ne "clk"} {
    utl::error FLW 62 "eco1: [$flop getName] is not on clk"
  }
  set si_net [[$best findITerm SI] getNet]
  [$flop findITerm SI] connect $si_net
  [$flop findITerm SE] connect [[$neighbour findITerm SE] getNet]
  [$best findITerm SI] disconnect
  [$best findITerm SI] connect [[$flop findITerm QN] getNet]
  lappend touched $si_net [[$flop findITerm QN] getNet]
  lappend links [list [$flop getName] $index before [$best getName] [$leaf getName] $tier]
  puts "eco1: [$flop getName] joins chain $index before [$best getName] on [$leaf getName] (link $tier)"
}

# PLACEMENT
# New cells are legalized with every existing cell locked
proc lock_existing {existing} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $existing [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}
proc release {locked} {
  foreach inst $locked { $inst setPlacementStatus PLACED }
}
set locked [lock_existing $existing]
detailed_placement
release $locked

# REPAIR
# Setup and hold in both modes (the flow constraints leave scan_en free) with sign-off's parasitics.
# Existing cells keep their masters, and only nets that reach a new cell may be buffered, so that the
# repair serves the patch and leaves the released paths as they are.
set free {}
foreach inst [$block getInsts] {
  if {[dict exists $existing [$inst getName]]} continue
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
  if {[dict exists $existing [$inst getName]] && ![$inst isDoNotTouch]} { lappend kept $inst }
}
puts "eco1: [dict size $free] nets free for repair, [llength $kept] nets and cells kept"
foreach object $kept { $object setDoNotTouch 1 }
repair_design
repair_timing -setup -setup_margin $flow(setup_margin_ps) -skip_last_gasp
foreach object $kept { $object setDoNotTouch 0 }

# Hold on the new endpoints and scan links. The resizer's hold repair takes every endpoint of the block
# below its margin, so the new ones are mended here with delay cells at the load pin instead.
proc hold_slack {pin} {
  set paths [find_timing_paths -to $pin -path_delay min -group_path_count 1]
  if {[llength $paths] == 0} { return 1e30 }
  return [get_property [lindex $paths 0] slack]
}
set hold_pins {}
foreach pair $eco_flops {
  set flop [lindex $pair 0]
  lappend hold_pins [list $flop D] [list $flop SI]
}
foreach link $links {
  lappend hold_pins [list [$block findInst [lindex $link 3]] SI]
}
set dbu [$block getDbUnitsPerMicron]
set hold_cells 0
foreach item $hold_pins {
  lassign $item inst pin_name
  set pin [get_pins "[$inst getName]/$pin_name"]
  for {set step 0} {$step < 4} {incr step} {
    set slack [hold_slack $pin]
    if {$slack >= $flow(hold_margin_ps)} break
    lassign [$inst getLocation] x y
    incr hold_cells
    insert_buffer -buffer_cell HB1xp67_ASAP7_75t_L -net [get_nets -of_objects $pin] -load_pins $pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco1_hold_$hold_cells -net_name eco1_hold_net_$hold_cells
    puts "eco1: hold at [get_full_name $pin] [format %.1f $slack] ps, delay cell eco1_hold_$hold_cells"
  }
  puts "eco1: hold at [get_full_name $pin] [format %.1f [hold_slack $pin]] ps"
}

# RES_READY
set ready_after [ready_pins]
puts "eco1: res_ready nets and pins before $ready_before, after $ready_after"
if {$ready_after ne $ready_before} {
  utl::error FLW 63 "eco1: the patch changed the pins on res_ready's nets"
}
report_checks -through [get_ports res_ready] -path_delay max -group_path_count 10 -digits 1 > $flow(reports)/eco1_res_ready_placed.rpt
puts "eco1: worst setup slack through res_ready before routing [format %.1f [get_property [lindex [find_timing_paths -through [get_ports res_ready] -path_delay max] 0] slack]] ps"

# The placed and repaired patch before routing, for the res_ready report
write_db $flow(build)/eco1_placed.odb

# ROUTING
set added {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $existing $name]} {
    lappend added $inst
  } elseif {[dict get $existing $name] ne [[$inst getMaster] getName]} {
    lappend resized $inst
  }
}
foreach inst [concat $added $resized] {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend touched $net }
  }
}
set nets {}
foreach net $touched {
  dict set nets [$net getName] $net
}
foreach net [dict values $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco1: [llength $added] cells added, [llength $resized] resized, [llength $eco_removed] removed, [dict size $nets] nets routed again"
global_route -end_incremental
detailed_route -output_drc $flow(reports)/eco1_drc.rpt -verbose 1
filler_placement [fill_masters]

# RECORD
set out [open $flow(reports)/eco1_round1_cells.txt w]
foreach inst $added { puts $out "added [$inst getName] [[$inst getMaster] getName]" }
foreach inst $resized { puts $out "resized [$inst getName] [dict get $existing [$inst getName]] [[$inst getMaster] getName]" }
foreach name $eco_removed { puts $out "removed $name" }
foreach link $links { puts $out "link $link" }
close $out

estimate_parasitics -global_routing
report_stage eco1
# The second round (flow/eco1_round2.tcl) starts from this database with its sign-off extraction
save_stage eco1_round1
