set flow(root) [pwd]
set flow(build) $::env(BUILD_DIR)
set flow(reports) $flow(build)/reports
set flow(threads) $::env(THREADS)
source $flow(root)/flow/$::env(DESIGN)/setup.tcl
set flow(level) $::env(DESIGN)
# The constraints take the core clock period from the level
set ::env(CLK_PERIOD_PS) $flow(period_ps)
file mkdir $flow(reports)

set flow(lib_dir) $flow(platform)/lib/NLDM
set flow(tech_lef) $flow(platform)/lef/asap7_tech_1x_201209.lef
set flow(macro_lef) $flow(platform)/lef/$flow(macro_master).lef
set flow(macro_lib) $flow(platform)/lib/NLDM/$flow(macro_master).lib

proc cell_lefs {} {
  global flow
  set lefs {}
  foreach vt $flow(vt_repair) {
    lappend lefs $flow(platform)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  return $lefs
}

proc corner_libs {corner} {
  global flow
  set libs {}
  foreach vt $flow(vt_repair) {
    set tag ${vt}VT
    foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
      lassign [split $group _] name date
      lappend libs $flow(lib_dir)/asap7sc7p5t_${name}_${tag}_${corner}_nldm_${date}.lib.gz
    }
    lappend libs $flow(lib_dir)/asap7sc7p5t_SEQ_${tag}_${corner}_nldm_220123.lib
  }
  # The port driver of the specification is an RVT buffer; the flow never places RVT cells
  lappend libs $flow(lib_dir)/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz
  lappend libs $flow(macro_lib)
  return $libs
}

# Library and design loading
proc read_libraries {{corners {SS FF}}} {
  global flow
  source $flow(platform)/liberty_suppressions.tcl
  if {[llength $corners] > 1} {
    define_corners {*}[string tolower $corners]
    foreach corner $corners {
      foreach lib [corner_libs $corner] {
        read_liberty -corner [string tolower $corner] $lib
      }
    }
  } else {
    foreach lib [corner_libs [lindex $corners 0]] {
      read_liberty $lib
    }
  }
}

proc read_physical {} {
  global flow
  read_lef $flow(tech_lef)
  foreach lef [cell_lefs] {
    read_lef $lef
  }
  read_lef $flow(macro_lef)
}

proc set_layer_parasitics {} {
  global flow
  source $flow(platform)/setRC.tcl
  # M8 and M9 carry only the grid and have no resistance in the platform, which stops the drop analysis
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
  set_wire_rc -clock -layer $flow(cts_wire_layer)
}

proc load_stage {db {corners {SS FF}}} {
  global flow
  set_thread_count $flow(threads)
  read_libraries $corners
  read_db $flow(build)/$db
  read_constraints
  set_layer_parasitics
}

proc read_constraints {} {
  global flow
  set ::env(SIGNOFF_MODE) flow
  read_sdc $flow(root)/$flow(sdc)
}

# Cells added by repair and the tree join the supply nets before every save
proc save_stage {name} {
  global flow
  check_slvt_cap $name
  global_connect
  write_db $flow(build)/$name.odb
  write_sdc -no_timestamp $flow(build)/$name.sdc
}

proc set_flow_dont_use {} {
  global flow
  set_dont_use $flow(dont_use)
}

# Reports
proc report_stage {name} {
  global flow
  set file $flow(reports)/$name.rpt
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $file
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  set setup_wns [sta::format_time [sta::worst_slack_cmd max] 1]
  set setup_tns [sta::format_time [sta::total_negative_slack_cmd max] 1]
  set hold_wns [sta::format_time [sta::worst_slack_cmd min] 1]
  lassign [placed_area] area util
  lassign [slvt_share] slvt cells
  set slvt_pct [format %.2f [expr {100.0 * $slvt / $cells}]]
  set line "$name setup_wns_ps $setup_wns setup_tns_ps $setup_tns hold_wns_ps $hold_wns area_um2 $area utilization_pct $util slvt_cells $slvt logic_cells $cells slvt_pct $slvt_pct"
  puts $line
  set out [open $flow(reports)/$name.summary w]
  puts $out $line
  close $out
  check_slvt_cap $name
}

# A stage over the specification's SLVT cap stops before its database is written
proc check_slvt_cap {name} {
  global flow
  lassign [slvt_share] slvt cells
  set slvt_pct [expr {100.0 * $slvt / $cells}]
  if {$slvt_pct > $flow(slvt_cap_pct)} {
    error [format "%s: SLVT is %.2f%% of %d logic cells, over the cap of %s%%" $name $slvt_pct $cells $flow(slvt_cap_pct)]
  }
}

# SLVT cells and all logic cells; fill, taps and decap aside, as the Vt mix check counts them
proc slvt_share {} {
  set slvt 0
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(FILLER|TAPCELL|DECAP)} $name]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL $name]} { incr slvt }
  }
  return [list $slvt $cells]
}

# Standard cell and macro area over the core, fill and taps aside
proc placed_area {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  set taps 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match FILLER* $name] || [string match DECAP* $name]} continue
    set size [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[string match TAPCELL* $name]} {
      set taps [expr {$taps + $size}]
    } else {
      set area [expr {$area + $size}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy]}]
  return [list [format %.1f [expr {$area / ($dbu * $dbu)}]] [format %.1f [expr {100.0 * ($area + $taps) / $core_area}]]]
}

proc save_picture {name} {
  global flow
  if {[catch {
    gui::save_image $flow(reports)/$name.png
  } message]} {
    puts "picture not written: $message"
  }
}
