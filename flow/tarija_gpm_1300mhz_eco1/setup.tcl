# COMMON
# The 1.30 GHz speed grade with the weight-clamp flag, made by a functional ECO on the grade's routed
# database. Every setting is the grade's own.
source [file join [file dirname [info script]] .. tarija_gpm_1300mhz setup.tcl]
set flow(eco_base) tarija_gpm_1300mhz
source [file join [file dirname [info script]] .. eco1_registers.tcl]
