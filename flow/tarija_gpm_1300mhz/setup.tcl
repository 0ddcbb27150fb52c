# COMMON
# The 1.30 GHz speed grade of the block. Only what differs from the block's own settings stands here;
# those are read first, so outline, pins, SRAM placement, power grid and clock tree settings are shared.
source [file join [file dirname [info script]] .. tarija_gpm setup.tcl]
set flow(period_ps) 769

# PLACEMENT
# The lane pipeline flops are swapped to SLVT before placement (the first lever of the specification's
# speed grade section): about 6,000 of 91,000 cells. Logic stays LVT from synthesis; repair may use SLVT.
set flow(slvt_flops) {g_lane*}
