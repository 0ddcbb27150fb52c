source flow/common.tcl
source flow/scan.tcl
set_thread_count $flow(threads)

read_libraries
read_physical
read_verilog $flow(build)/1_synth.v
link_design $flow(design)
read_constraints
set_layer_parasitics

# SCAN FLOPS
# Plain flops become their scan twins before the outline is sized, so the outline counts their area
scan_swap scan_en
slvt_flops $flow(slvt_flops)

source $flow(scripts)/floorplan.tcl
floorplan_block

# TAPS
tapcell -distance $flow(tap_distance) -tapcell_master TAPCELL_ASAP7_75t_$flow(vt_primary) \
  -endcap_master TAPCELL_ASAP7_75t_$flow(vt_primary) \
  -halo_width_x $flow(macro_halo) -halo_width_y $flow(macro_halo)

# POWER GRID
source $flow(scripts)/pdn.tcl

check_setup -verbose > $flow(reports)/floorplan_check_setup.txt
report_stage 2_floorplan
save_stage 2_floorplan
