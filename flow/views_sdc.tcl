source flow/common.tcl
set mode $::env(VIEW_MODE)
set views $flow(build)/views
set_thread_count $flow(threads)

# The hand-off constraints are the mode's own, port drivers included, written as the timer holds
# them at SS. The port budgets count from the register nearest the mean clock arrival, which the
# extracted parasitics decide, so they are read first.
read_libraries {SS}
read_db $::env(VIEW_DB)
read_spef $views/$flow(level)_SS.spef
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $views/$flow(level)_$mode.sdc
