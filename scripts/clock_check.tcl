source flow/common.tcl

proc clock_fail {message} {
  puts "CLOCK CHECK FAIL: $message"
  exit 1
}

# The corner: SS for the insertion cap and the port registers, which the specification sets at SS,
# and SS or FF for the mean arrival against the released block's
set corner SS
if {[info exists ::env(CLOCK_CORNER)]} { set corner $::env(CLOCK_CORNER) }
if {$corner ni {SS FF}} { clock_fail "corner $corner is neither SS nor FF" }

# The specification's insertion-delay cap and port-register balance
set insertion_cap_ps 350
set spread_limit_ps 30
if {[info exists ::env(CLOCK_INSERTION_CAP_PS)]} { set insertion_cap_ps $::env(CLOCK_INSERTION_CAP_PS) }
if {[info exists ::env(CLOCK_SPREAD_LIMIT_PS)]} { set spread_limit_ps $::env(CLOCK_SPREAD_LIMIT_PS) }

# DATABASE
if {![info exists ::env(CHECK_DB)] || ![file isfile $::env(CHECK_DB)]} {
  clock_fail "no database to check (CHECK_DB)"
}
set database $::env(CHECK_DB)
if {![regexp {^([0-9])_} [file tail $database] -> stage] || $stage < 4} {
  clock_fail "$database has no clock tree, the check starts at 4_cts.odb"
}
set_thread_count $flow(threads)
read_libraries [list $corner]
read_db $database
set_layer_parasitics

# SPOILED TREE
# For the check's own test: every clock buffer and inverter of the tree in SLVT, which moves the arrivals
# (CLOCK_SPOIL=slvt_tree). The database on disk is not changed.
if {[info exists ::env(CLOCK_SPOIL)]} {
  if {$::env(CLOCK_SPOIL) ne "slvt_tree"} { clock_fail "unknown spoil $::env(CLOCK_SPOIL)" }
  set swapped 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^((?:BUF|INV)\w+_ASAP7_75t_)L$} $master -> stem]} continue
    set clocked 0
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "CLOCK"} { set clocked 1 }
    }
    if {!$clocked} continue
    set twin [[ord::get_db] findMaster ${stem}SL]
    if {$twin eq "NULL"} continue
    $inst swapMaster $twin
    incr swapped
  }
  if {!$swapped} { clock_fail "the spoil found no clock buffer to swap" }
  puts "clock: spoil slvt_tree, $swapped clock buffers and inverters swapped to SLVT"
}

# PARASITICS
# The routed and filled block is extracted with the platform's rules, earlier stages are estimated from placement
set extracted [expr {$stage >= 6}]
if {$extracted} {
  set spef $::env(CHECK_DIR)/clock_check.spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $flow(platform)/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $flow(root)/constraints/func.sdc
set_propagated_clock [all_clocks]
# A load set by the SDC is timed only once the parasitics are annotated again
if {$extracted} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
sta::worst_slack_cmd max
puts "clock: database $database, $corner corner, parasitics [expr {$extracted ? {extracted} : {estimated from placement}}]"

# ARRIVALS
# Earliest or latest propagated arrival of the rising edge of a clock at a pin, in ps; empty when it has none
proc arrival {pin clock side} {
  set vertex [lindex [$pin vertices] 0]
  set found ""
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name] || $name ne $clock} continue
    set time [expr {[$path arrival] * 1e12}]
    if {$found eq "" || ($side eq "max" && $time > $found) || ($side eq "min" && $time < $found)} {
      set found $time
    }
  }
  $paths finish
  return $found
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# SINKS
# Register and SRAM clock pins from the timer, clock gate clock pins from the netlist
set sinks {}
set unclocked {}
set ring_registers 0
foreach pin [sta::all_registers -clock_pins] {
  set cell [[[$pin instance] cell] name]
  set kind [expr {$cell eq $flow(macro_master) ? "sram" : "flop"}]
  set late [arrival $pin clk max]
  if {$late eq ""} {
    if {[arrival $pin ring_clk max] ne ""} {
      incr ring_registers
    } else {
      lappend unclocked [sta::get_full_name $pin]
    }
    continue
  }
  dict set sinks [sta::get_full_name [$pin instance]] [list $kind $pin $late [arrival $pin clk min]]
}
foreach cell [get_cells -filter "ref_name =~ ICG*"] {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] ne "CLK"} continue
    set late [arrival $pin clk max]
    if {$late eq ""} {
      lappend unclocked [sta::get_full_name $pin]
      continue
    }
    dict set sinks [get_full_name $cell] [list gate $pin $late [arrival $pin clk min]]
  }
}
if {[llength $unclocked]} {
  clock_fail "[llength $unclocked] clock pins have no propagated clock: [lrange $unclocked 0 4]"
}

# INSERTION DELAY
# Late arrivals with the SDC's derates, so they include the delay of the driving cell that the SDC puts on clk
set failures 0
set kinds [dict create flop 0 gate 0 sram 0]
set kind_worst [dict create flop 0 gate 0 sram 0]
set latencies {}
set worst_ps -1
foreach {name sink} $sinks {
  lassign $sink kind pin late early
  dict incr kinds $kind
  dict set kind_worst $kind [expr {max([dict get $kind_worst $kind], $late)}]
  lappend latencies $late
  if {$late > $worst_ps} {
    set worst_ps $late
    set worst_name [sta::get_full_name $pin]
  }
}
if {[dict get $kinds flop] == 0 || [dict get $kinds sram] == 0} {
  clock_fail "clk reaches [dict get $kinds flop] flops and [dict get $kinds sram] SRAMs"
}
puts [format "clock: clk reaches %d flops, %d clock gates and %d SRAMs, ring_clk %d registers" \
        [dict get $kinds flop] [dict get $kinds gate] [dict get $kinds sram] $ring_registers]
puts [format "clock: insertion delay mean %.1f ps, max %.1f ps at %s" [mean $latencies] $worst_ps $worst_name]
puts [format "clock: latest flop %.1f ps, clock gate %.1f ps, SRAM %.1f ps" \
        [dict get $kind_worst flop] [dict get $kind_worst gate] [dict get $kind_worst sram]]
set flop_late [lsort -real [lmap {name sink} $sinks {expr {[lindex $sink 0] eq "flop" ? [lindex $sink 2] : [continue]}}]]
set last [expr {[llength $flop_late] - 1}]
puts [format "clock: flop arrivals min %.1f, median %.1f, p95 %.1f, max %.1f ps" [lindex $flop_late 0] \
        [lindex $flop_late [expr {$last / 2}]] [lindex $flop_late [expr {int(0.95 * $last)}]] [lindex $flop_late end]]
if {$corner eq "SS"} {
  set verdict [expr {$worst_ps <= $insertion_cap_ps ? "PASS" : "FAIL"}]
  puts [format "clock: insertion delay %.1f ps, cap %s ps: %s" $worst_ps $insertion_cap_ps $verdict]
  if {$verdict ne "PASS"} { incr failures }
}

# PORT REGISTERS
# Arrivals midway between early and late, against the mean over every core flop, from which the port budgets count
set middles {}
foreach {name sink} $sinks {
  lassign $sink kind pin late early
  if {$kind eq "flop"} { lappend middles [expr {($late + $early) / 2.0}] }
}
set flop_mean [mean $middles]
set inputs [get_ports {job_valid job_data[*] res_ready org_valid org_data[*] ref_valid ref_data[*] scan_in[*]}]
set outputs [get_ports {job_ready res_valid res_data[*] org_ready ref_ready scan_out[*]}]
set port_registers {}
foreach cell [get_fanout -from $inputs -endpoints_only -flat -only_cells] {
  dict set port_registers [get_full_name $cell] capture
}
foreach cell [get_fanin -to $outputs -startpoints_only -flat -only_cells] {
  set name [get_full_name $cell]
  dict set port_registers $name [expr {[dict exists $port_registers $name] ? "both" : "launch"}]
}
set offsets {}
set worst_offset -1
set counted [dict create capture 0 launch 0 both 0]
dict for {name role} $port_registers {
  if {![dict exists $sinks $name]} continue
  lassign [dict get $sinks $name] kind pin late early
  dict incr counted $role
  set offset [expr {($late + $early) / 2.0 - $flop_mean}]
  lappend offsets $offset
  if {abs($offset) > $worst_offset} {
    set worst_offset [expr {abs($offset)}]
    set worst_name $name
  }
}
if {![llength $offsets]} { clock_fail "no register on a stream or scan port path" }
puts [format "clock: %d port registers (%d capture, %d launch, %d both), mean flop arrival %.1f ps" \
        [llength $offsets] [dict get $counted capture] [dict get $counted launch] [dict get $counted both] $flop_mean]
puts [format "clock: port registers from %+.1f to %+.1f ps of the mean, worst %s" \
        [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $worst_name]
if {$corner eq "SS"} {
  set verdict [expr {$worst_offset <= $spread_limit_ps ? "PASS" : "FAIL"}]
  puts [format "clock: port register spread %.1f ps, limit %s ps: %s" $worst_offset $spread_limit_ps $verdict]
  if {$verdict ne "PASS"} { incr failures }
}

# MEAN ARRIVAL AGAINST THE RELEASED BLOCK
# The core balances its tree and counts every port budget from the mean clk arrival at the block's
# registers, so a level of the block keeps release 1.1's mean at each corner (the setup file's reference)
set window_ps $flow(clock_mean_window_ps)
if {[info exists ::env(CLOCK_MEAN_WINDOW_PS)]} { set window_ps $::env(CLOCK_MEAN_WINDOW_PS) }
if {![dict exists $flow(clock_mean_ref_ps) $corner]} { clock_fail "the setup gives no reference mean arrival at $corner" }
set reference [dict get $flow(clock_mean_ref_ps) $corner]
set shift [expr {$flop_mean - $reference}]
set verdict [expr {abs($shift) <= $window_ps ? "PASS" : "FAIL"}]
puts [format "clock: mean flop arrival %.1f ps at %s, release 1.1 %.1f ps, difference %+.1f ps, limit %s ps: %s" \
        $flop_mean $corner $reference $shift $window_ps $verdict]
if {$verdict ne "PASS"} { incr failures }

if {$failures} {
  puts "CLOCK CHECK FAIL"
  exit 1
}
puts "CLOCK CHECK PASS"
