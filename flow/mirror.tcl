# Mirroring of placed cells about their vertical axis, in a fixed order.
#
# OpenROAD's optimize_mirroring does not always flip the same cells on one input database: four
# placements of the speed grade from one floorplan database gave three results, one to three cells
# apart (record runs/eco1.rst, section "Release run at 3ca7601"). In upstream OpenROAD sources read for
# this (not the installed 26Q2's), its net boxes sit in a map keyed by net pointer, so nets of equal
# length are visited in an order that follows heap addresses; that fits, but was not shown for the
# installed build. This step does the same greedy work in an order that depends only on the database:
#   1. nets: signal nets that are not special and have at most MIRROR_MAX_ITERMS instance pins, sorted
#      by half-perimeter wire length of their pins, longest first, and by name among equal lengths;
#   2. candidates: in that net order, each core cell that is not fixed and has a pin on the edge of
#      the net's pin box (pin centre on the box's edge), once, in the net's pin order;
#   3. each candidate in turn is mirrored (R0<->MY, MX<->R180) and kept mirrored unless the summed
#      wire length of its nets (each net counted once a pin, as the tool does) grew.
# Mirroring keeps a cell's footprint, so legality is unchanged; the caller runs check_placement.
#
# place.tcl runs it at every level in place of optimize_mirroring. The experiments that led to it and
# its results at both base levels are in runs/eco1.rst, section "Placement made repeatable".

set MIRROR_MAX_ITERMS 100

proc mirror_orient_y {orient} {
  switch -- $orient {
    R0     { return MY }
    MY     { return R0 }
    MX     { return R180 }
    R180   { return MX }
    R90    { return MXR90 }
    MXR90  { return R90 }
    R270   { return MYR90 }
    MYR90  { return R270 }
  }
  error "mirror: unknown orientation '$orient'"
}

proc mirror_net_hpwl {net} {
  set box [$net getTermBBox]
  return [expr {[$box dx] + [$box dy]}]
}

# Sum of the wire lengths of the instance's counted nets, one term a pin.
proc mirror_inst_hpwl {inst counted_name} {
  upvar 1 $counted_name counted
  set sum 0
  foreach it [$inst getITerms] {
    set net [$it getNet]
    if {$net eq "NULL" || ![info exists counted($net)]} { continue }
    incr sum [mirror_net_hpwl $net]
  }
  return $sum
}

# Returns the number of cells mirrored. Writes the order's figures to the log.
proc mirror_cells_ordered {} {
  global MIRROR_MAX_ITERMS
  set block [ord::get_db_block]

  set rows {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} { continue }
    if {[llength [$net getITerms]] > $MIRROR_MAX_ITERMS} { continue }
    set counted($net) 1
    lappend rows [list [mirror_net_hpwl $net] [$net getName] $net]
  }
  # lsort is a merge sort (stable), so the second sort keeps the name order among equal lengths
  set rows [lsort -ascii -index 1 $rows]
  set rows [lsort -integer -decreasing -index 0 $rows]

  set candidates {}
  foreach row $rows {
    set net [lindex $row 2]
    set box [$net getTermBBox]
    set x0 [$box xMin]; set x1 [$box xMax]; set y0 [$box yMin]; set y1 [$box yMax]
    foreach it [$net getITerms] {
      set inst [$it getInst]
      if {![$inst isCore] || [$inst isFixed] || [info exists seen($inst)]} { continue }
      lassign [$it getAvgXY] ok x y
      if {!$ok} { continue }
      if {$x == $x0 || $x == $x1 || $y == $y0 || $y == $y1} {
        set seen($inst) 1
        lappend candidates $inst
      }
    }
  }

  set before_total 0
  foreach row $rows { incr before_total [lindex $row 0] }
  set mirrored 0
  foreach inst $candidates {
    set before [mirror_inst_hpwl $inst counted]
    set orient [$inst getOrient]
    $inst setLocationOrient [mirror_orient_y $orient]
    if {[mirror_inst_hpwl $inst counted] > $before} {
      $inst setLocationOrient $orient
    } else {
      incr mirrored
    }
  }
  set after_total 0
  foreach row $rows { incr after_total [mirror_net_hpwl [lindex $row 2]] }
  puts [format "mirror: %d nets, %d candidates, %d cells mirrored, pin wire length %.1f um -> %.1f um" \
    [llength $rows] [llength $candidates] $mirrored \
    [$block dbuToMicrons $before_total] [$block dbuToMicrons $after_total]]
  return $mirrored
}
