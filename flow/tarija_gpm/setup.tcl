# COMMON
set flow(design) tarija_gpm
# The hook scripts of the floorplan, power grid, clock tree and ECO, which every level of this block shares
set flow(scripts) flow/tarija_gpm
set flow(platform) $::env(FLOW_HOME)/platforms/asap7
set flow(site) asap7sc7p5t
set flow(macro_master) fakeram_256x64
set flow(vt_primary) L
set flow(vt_repair) {L SL}
set flow(period_ps) 842
set flow(ring_period_ps) 10000
set flow(sdc) constraints/flow.sdc
set flow(modes) {func shift}

# SYNTHESIS
set flow(keep_modules) {gpm_lane}
set flow(synth_dont_use) {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* SDF* ICG* DFFLQ* DHL* DLL* ASYNC_DFF* *SRAM*}

# FLOORPLAN
set flow(utilization) 0.53
set flow(aspect) 0.5
set flow(core_margin) 2.16
set flow(west_channel) 10.0
set flow(macro_channel) 8.0
set flow(macro_halo) 1.0
set flow(tap_distance) 25
# The outline is fixed at RTL freeze: 53% of the frozen netlist's 11,093 um2 of cells and 5,618 um2 of SRAM
set flow(core_width) 251.10
set flow(core_height) 127.44

# POWER GRID
set flow(pdn_pitch_m5) 2.7
set flow(pdn_pitch_m6) 2.7
set flow(pdn_pitch_top) 10.8

# TIMING REPAIR
set flow(setup_margin_ps) 5
# The specification's SLVT cap in percent of logic cells; every stage's report counts against it
set flow(slvt_cap_pct) 28
set flow(hold_margin_ps) 10

# PLACEMENT
set flow(place_density) 0.62
set flow(cell_pad) 1
set flow(place_repair_timing) 1
# Instance name patterns of flops that are placed in SLVT from the start (none at 842 ps)
set flow(slvt_flops) {}
set flow(dont_use) {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R DFFHQx4_ASAP7* SDF* ICG* DFFASRHQN* *SRAM*}
set flow(scan_chains_core) 8
set flow(scan_chains_ring) 1

# CLOCK TREE
# Leaf cells (gate clones and buffers) drive at most 24 registers within 20 um; the tree is built above them
set flow(clock_leaf_limit) 24
set flow(clock_leaf_span) 20
set flow(clock_leaf_gates) {ICGx4_ASAP7_75t_L}
set flow(clock_leaf_buffers) {BUFx6f_ASAP7_75t_L}
set flow(clock_balance_gates) {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L}
set flow(clock_balance_buffers) {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
set flow(clock_sram_buffer) BUFx6f_ASAP7_75t_L
set flow(clock_delay_buffer) BUFx4f_ASAP7_75t_L
set flow(clock_delay_threshold_ps) 12
# At SS, so that every clock pin stays well inside 60 ps at TT
set flow(clock_leaf_slew_ps) 60
set flow(cts_buffers) {BUFx16f_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set flow(cts_root_buffer) BUFx24_ASAP7_75t_L
set flow(cts_wire_layer) M5
set flow(cts_cluster_size) 16
set flow(cts_cluster_diameter) 25
set flow(clock_ndr_layers) {M5 M6 M7}
# Double width is left off: the kit forbids widths of an even multiple of the minimum on M4 to M7 (M6.W.3)
set flow(clock_ndr_wide) {}
set flow(hold_buffers) {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L BUFx2_ASAP7_75t_L}

# ROUTING
set flow(route_layers) M2-M7
set flow(clock_layers) M4-M7
set flow(layer_adjust) {M2 0.5 M3 0.35 M4 0.25 M5 0.2 M6 0.15 M7 0.15}
set flow(fill_cells) {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10}

# CLOCK CHECK
# Mean clk arrival at the core flops, midway between early and late, of release 1.1's routed database
# (make check-clock at SS and FF); every level keeps within the window of it
set flow(clock_mean_ref_ps) {SS 255.3 FF 157.9}
set flow(clock_mean_window_ps) 10
