# COMMON
# The block with the weight-clamp flag, made by a functional ECO on the block's routed database. Every
# setting is the block's own, so the start database, outline, pins and clock tree are unchanged.
source [file join [file dirname [info script]] .. tarija_gpm setup.tcl]
set flow(eco_base) tarija_gpm
source [file join [file dirname [info script]] .. eco1_registers.tcl]
