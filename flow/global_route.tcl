source flow/common.tcl
source flow/hold.tcl
source $flow(scripts)/clock.tcl
load_stage 4_cts.odb
set_flow_dont_use
unset_dont_use $flow(hold_buffers)
set ::clock_tree_built 1
read_constraints

# LAYERS
set_routing_layers -signal $flow(route_layers) -clock $flow(clock_layers)
foreach {layer adjustment} $flow(layer_adjust) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE FOR REPAIR
global_route -congestion_iterations 100 -verbose
estimate_parasitics -global_routing
report_stage 5_1_grt_before_repair

# REPAIR AT GLOBAL ROUTE
# Incremental global routing during repair overran an edge's usage counter (GRT-0229) on this block, so repair
# works on the first route's parasitics and the whole block is routed again afterwards
repair_design
repair_timing -setup -setup_margin $flow(setup_margin_ps) -skip_last_gasp
repair_hold
detailed_placement
check_placement -verbose

# FINAL GLOBAL ROUTE
# The clock rule goes on once repair is done, since the router's incremental mode also trips over rule nets
apply_clock_ndr
global_route -congestion_iterations 100 -congestion_report_file $flow(reports)/5_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 5_1_grt
save_stage 5_1_grt
