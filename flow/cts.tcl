source flow/common.tcl
source flow/hold.tcl
source $flow(scripts)/clock.tcl
load_stage 3_place.odb
set_flow_dont_use

# LEAF LEVEL
set ports [port_registers]
build_leaf_level clk $flow(clock_leaf_limit) $flow(clock_leaf_span) $flow(clock_leaf_gates) $flow(clock_leaf_buffers) $ports
set ring_leaves [build_buffer_leaves ring_clk $flow(clock_leaf_limit) $flow(clock_leaf_span) $flow(clock_leaf_buffers) $ports ringleaf]
puts "clock: ring clock leaf level of $ring_leaves buffers"

# TREE
# Only the root nets get a tree: below each leaf cell the registers hang directly on its output
set sram_clocks [detach_sram_clocks]
clock_tree_synthesis -clk_nets {clk ring_clk} -buf_list $flow(cts_buffers) -root_buf $flow(cts_root_buffer) \
  -sink_clustering_enable -sink_clustering_size $flow(cts_cluster_size) \
  -sink_clustering_max_diameter $flow(cts_cluster_diameter) -apply_ndr none -repair_clock_nets
attach_sram_clocks $sram_clocks $flow(clock_sram_buffer)
set_propagated_clock [all_clocks]
detailed_placement

# PORT REGISTER BALANCE
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
balance_port_leaves $ports $flow(clock_balance_gates) $flow(clock_balance_buffers) $flow(clock_delay_buffer) \
  $flow(clock_delay_threshold_ps) $flow(clock_leaf_slew_ps)
detailed_placement

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean register arrival, which exists only now
read_constraints
estimate_parasitics -placement
report_clock_skew > $flow(reports)/4_cts_skew.rpt
report_clock_latency -include_internal_latency > $flow(reports)/4_cts_latency.rpt
report_stage 4_cts_tree

# TIMING REPAIR
# Each gate enable now reaches every clone of its gate, up to 60 across a lane, and needs a buffer tree first
repair_design
repair_timing -setup -setup_margin $flow(setup_margin_ps) -skip_last_gasp
unset_dont_use $flow(hold_buffers)
repair_hold
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 4_cts
save_stage 4_cts
