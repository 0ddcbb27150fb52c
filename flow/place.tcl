source flow/common.tcl
source flow/scan.tcl
source flow/mirror.tcl
source $flow(scripts)/floorplan.tcl
load_stage 2_floorplan.odb
set_flow_dont_use

# PORT BUFFERS
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_$flow(vt_primary)

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $flow(place_density) \
  -pad_left $flow(cell_pad) -pad_right $flow(cell_pad)
place_channel_registers

# SCAN CHAINS
scan_stitch clk $flow(scan_chains_core) ring_clk $flow(scan_chains_ring) scan_in scan_out

# DESIGN REPAIR
estimate_parasitics -placement
repair_design
detailed_placement
if {$flow(place_repair_timing)} {
  estimate_parasitics -placement
  repair_timing -setup -skip_last_gasp -setup_margin $flow(setup_margin_ps)
  detailed_placement
}
# Mirroring in an order fixed by the database (flow/mirror.tcl), not optimize_mirroring, whose choice
# among nets of equal length changes from run to run.
mirror_cells_ordered
check_placement -verbose

estimate_parasitics -placement
report_stage 3_place
save_stage 3_place
