source flow/common.tcl
source flow/hold.tcl
source flow/routed.tcl
source flow/scan.tcl
source $flow(scripts)/eco.tcl
set start $::env(ECO_START)
load_stage $start
set_flow_dont_use
unset_dont_use $flow(hold_buffers)
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $flow(route_layers) -clock $flow(clock_layers)

# PARASITICS
# The round reads its start stage's own extraction, else the router's estimate. It reads nothing from
# a sign-off run's folder: a make from an empty build never has one at this point, and rounds run
# with a scratch build folder read the checkout's sign-off output of another layout there (2,002 nets
# and pins not found) and inserted other hold buffers (record runs/eco1.rst, section "Release run at
# 4d3dae5").
set stage_spef $flow(build)/[file rootname $start].spef
if {[file exists $stage_spef]} {
  read_spef -corner ss $stage_spef
  read_spef -corner ff $stage_spef
} else {
  estimate_parasitics -global_routing
}
report_stage eco_before

# EDITS
remove_fillers
global_route -start_incremental
set touched [eco_edits]
detailed_placement

# Clock nets whose rule changed are routed again under the current rule
source $flow(scripts)/clock.tcl
set touched [concat $touched [apply_clock_ndr]]

# Pins that an earlier attempt of this stage could not reach (DRT-1231, on nets that the edits did not
# touch): their nets lose their wires too, and the router finds new access to them
set access_file $flow(build)/eco_access_pins.txt
if {[file exists $access_file]} {
  set in [open $access_file]
  foreach name [split [string trim [read $in]] \n] {
    set cut [string last / $name]
    set inst [[ord::get_db_block] findInst [string range $name 0 [expr {$cut - 1}]]]
    if {$inst eq "NULL"} { error "eco: no instance for the unreachable pin $name" }
    set net [[$inst findITerm [string range $name [expr {$cut + 1}] end]] getNet]
    if {$net eq "NULL"} { error "eco: the unreachable pin $name is on no net" }
    puts "eco: net [$net getName] of the unreachable pin $name is routed again"
    lappend touched $net
  }
  close $in
}

# Nets whose pins were changed or moved lose their wires and are routed again
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route -output_drc $flow(reports)/eco_drc.rpt -verbose 1
filler_placement [fill_masters]

estimate_parasitics -global_routing
report_stage eco
save_stage 6_eco
write_def $flow(build)/6_eco.def
