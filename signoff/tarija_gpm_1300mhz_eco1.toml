# Functional ECO 1 on the 1.30 GHz speed grade: the weight-clamp flag in bit 63 of each result, made on the routed
# database of tarija_gpm_1300mhz. The same limits, modes, bench runs, crossings, faults and inserted scan as
# tarija_gpm_1300mhz, on the patched copy of the design and with its own build folder and views.
include = "signoff/tarija_gpm_1300mhz.limits.toml"
design = "build/eco1/design.json"    # written by make eco-src from design.json and the patches in eco/
patience = 4                       # about 90,000 cells: every tool gets four times its usual time-out

[vars]
layout = "6_eco"                   # the ECO round's routed database

[files]
synth = "build/tarija_gpm_1300mhz_eco1/1_synth.v"
odb = "build/tarija_gpm_1300mhz_eco1/$layout.odb"
gds = "build/tarija_gpm_1300mhz_eco1/$layout.gds"

# Both modes read the core clock period of the level (the constraints' CLK_PERIOD_PS, in ps)
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_PERIOD_PS = "769" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CLK_PERIOD_PS = "769" }

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# THE ECO
# Against the base level's routed database. Logic, netlist and layers change, since the block has no spares.
[frozen]
start = "build/tarija_gpm_1300mhz/6_eco.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_096710__10767", "u_loader.rec_clamp[0]*", "u_loader.rec_clamp[1]*", "u_seq.job_clamp*", "u_seq.queue[0][100]*", "u_seq.queue[1][100]*", "u_seq.result_clamp*", "u_ports.skid_entry0[63]*", "u_ports.skid_entry1[63]*", "u_ports.out_data[63]*"]
reason = "the tie cell of res_data[63] is removed as dead, and the nine flops of the flag join the clock tree and its leaves; no existing cell is resized"

[[goal]]
figure = "cells_added"             # the patch, its scan links and its repair
max = 100

[[goal]]
figure = "cells_moved"
max = 0

# FAULTS
[[fault]]
name = "late_lane_hold"
patch = "tests/cases/faults/late_lane_hold.patch"
command = "scripts/freeze_check.sh"
says = "freeze: lane gate enables are 11111111"

# HAND-OFF VIEWS
# make views writes them from the routed block, and make views-commit copies them here
[[rebuilt]]
committed = "views/tarija_gpm_1300mhz_eco1.lef"
built = "build/tarija_gpm_1300mhz_eco1/views/tarija_gpm_1300mhz_eco1.lef"

[[rebuilt]]
committed = "views/tarija_gpm_1300mhz_eco1_SS_max.lib"
built = "build/tarija_gpm_1300mhz_eco1/views/tarija_gpm_1300mhz_eco1_SS_max.lib"

[[rebuilt]]
committed = "views/tarija_gpm_1300mhz_eco1_SS_min.lib"
built = "build/tarija_gpm_1300mhz_eco1/views/tarija_gpm_1300mhz_eco1_SS_min.lib"

[[rebuilt]]
committed = "views/tarija_gpm_1300mhz_eco1_FF_max.lib"
built = "build/tarija_gpm_1300mhz_eco1/views/tarija_gpm_1300mhz_eco1_FF_max.lib"

[[rebuilt]]
committed = "views/tarija_gpm_1300mhz_eco1_FF_min.lib"
built = "build/tarija_gpm_1300mhz_eco1/views/tarija_gpm_1300mhz_eco1_FF_min.lib"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are swapped in after the floorplan and stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "scan mode bypasses both reset synchronizers and hands the reset pins to the logic"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.control_toggle", "u_ring.control_ack", "u_ring.control_needed", "u_ring.status_toggle", "u_ring.status_ack", "u_ring.core_in_reset"]
reason = "request and acknowledge toggles of the control and status handshakes, and the core's reset flag, each through a two-flop sync_cell"

[[crossing]]
scheme = "qualified"
from = ["u_ring.control_hold"]
to = ["u_ring.core_job_accept"]
reason = "the control value is held on the ring side until the core, on the synchronized control request, has taken it"

[[crossing]]
scheme = "qualified"
from = ["u_ring.status_snapshot"]
to = ["u_ring.status_copy"]
reason = "the status snapshot is held in the core until the ring side, on the synchronized status request, has copied it"

[[allow]]
what = "unread_input"
names = ["org_data[56]", "org_data[57]", "org_data[58]", "org_data[59]", "org_data[60]", "org_data[61]", "org_data[62]", "org_data[63]", "ref_data[60]", "ref_data[61]", "ref_data[62]", "ref_data[63]", "ref_data[124]", "ref_data[125]", "ref_data[126]", "ref_data[127]", "ref_data[188]", "ref_data[189]", "ref_data[190]", "ref_data[191]", "ref_data[252]", "ref_data[253]", "ref_data[254]", "ref_data[255]"]
reason = "the specification fixes these bits at zero: bits 63 to 56 of an original beat and bits 63 to 60 of each reference word"


# PORTS WITHOUT A FUNCTIONAL BUDGET
# The specification budgets only the stream and ring interfaces in func. The clock, reset and scan
# ports get its common driver and load there, and the scan ports the half core cycle that the
# functional SDC gives them; their real budget is the shift mode's.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.3845]
output_ns = [0.0, 0.3845]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "clk"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "ring_clk"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "rst_n"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "ring_rst_n"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_en"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_mode"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# POWER
# The sustained workload of the bench, with clk at the grade's period (the bench reads +period_ns)
[power]
workload = "test=workload +period_ns=0.769"
