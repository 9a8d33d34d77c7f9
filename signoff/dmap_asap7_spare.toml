# ----------------------------------------------------------------------------
# dmap_asap7_spare.toml    Sign-off configuration of the spare base
# ----------------------------------------------------------------------------

include = "signoff/dmap_asap7.limits.toml"
design  = "designs/dmap_asap7_spare.json"

[files]
synth = "build/dmap_asap7_eco/synth/netlist.v"
def   = "build/dmap_asap7_spare/6_final.def"
gds   = "build/dmap_asap7_spare/6_final.gds"

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

[[rebuilt]]
committed = "views/dmap_asap7_spare/*.lef"
built     = "build/dmap_asap7_spare/views/*.lef"

[[rebuilt]]
committed = "views/dmap_asap7_spare/*.lib"
built     = "build/dmap_asap7_spare/views/*.lib"

# ----------------------------------------------------------------------------
# Frozen release 1.1 layout
# ----------------------------------------------------------------------------

# The spare stage adds spare groups and their tie cells in the free sites of
# the routed release 1.1 layout and routes only the tie nets, with every
# other net held. The spares are the only cells outside release 1.1's logic
# and clock tree: their inputs are tied low and their outputs are open.
[frozen]
start  = "build/dmap_asap7_eco/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = ["spare_*"]
reason = "spare cells and their tie cells, added with inputs tied low and outputs open, serve no function until a metal change uses them"

# ----------------------------------------------------------------------------
# Size of the change
# ----------------------------------------------------------------------------

# 71 spare groups of 11 or 17 cells, each with its tie cell (880 cells)
[[goal]]
figure = "cells_added"
max    = 880

# Every release 1.1 cell stays, in its place and at its size.
[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# Hold at the fast corner no worse than release 1.1's +3.96 ps
[[goal]]
figure = "hold_slack_ns"
min    = 0.00396

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/dmap_asap7_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dmap_asap7_shift.sdc"]

# ----------------------------------------------------------------------------
# Shift mode budgets
# ----------------------------------------------------------------------------

# Every port takes half the shift period in scan shift.
[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0, 50]
output_pct = [0, 50]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched after the first global placement"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between clk and pclk"

[[allow]]
what   = "unread_input"
names  = ["pwdata[12]", "pwdata[13]", "pwdata[14]", "pwdata[15]", "pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "no register holds more than 12 writable bits, so the upper write data is ignored"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_apb.request", "u_core.u_apb.acknowledge"]
reason = "four-phase request and acknowledge of the APB handshake, each through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_n", "presetn"]
to     = ["u_core.u_core_reset.stage1", "u_core.u_core_reset.stage2", "u_core.u_apb_reset.stage1", "u_core.u_apb_reset.stage2", "u_core.u_core_ready.stage1", "u_core.u_core_ready.stage2"]
reason = "asynchronous resets into their reset synchronizers and the core-ready synchronizer"

# Synthesis builds each test-mode bypass as an OA222 with its consensus term
# (the reset port or the asynchronous stage), so the port keeps a structural
# path into the first output flop past test_mode = 0. That flop is the first
# stage of a two-flop synchronizer, which the check verifies.
[[crossing]]
scheme = "synchroniser"
modes  = ["func"]
from   = ["rst_n", "presetn"]
to     = ["u_core.u_core_reset.u_output_sync.stage1", "u_core.u_apb_reset.u_output_sync.stage1", "u_core.u_core_ready.u_output_sync.stage1"]
reason = "redundant consensus term of the test-mode reset bypass, into the first flop of the output synchronizer"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["u_core.u_core_reset.u_output_sync.q"]
reason = "the end of the core clear is the input of the pclk core-ready synchronizer, reset by either port"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_apb.hold_address", "u_core.u_apb.hold_wdata", "u_core.u_apb.hold_write"]
reason = "held from the request's rise until the acknowledge falls; the core reads them only after the synchronized request rises"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_apb.read_data", "u_core.u_apb.read_error"]
reason = "held by the core from the acknowledge's rise until the request falls; the bridge reads them only after the synchronized acknowledge rises"
