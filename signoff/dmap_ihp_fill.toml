# ----------------------------------------------------------------------------
# dmap_ihp_fill.toml    Sign-off configuration of release 1.2 of dmap_ihp
# ----------------------------------------------------------------------------

include = "signoff/dmap_ihp_fill.limits.toml"
design  = "designs/dmap_ihp_eco.json"

[files]
synth = "build/dmap_ihp_eco/synth/netlist.v"
def   = "build/dmap_ihp_fill/6_final.def"
gds   = "build/dmap_ihp_fill/6_final.gds"

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# The committed abstract and timing views are those of the filled layout.
[[rebuilt]]
committed = "views/dmap_ihp_fill/*.lef"
built     = "build/dmap_ihp_fill/views/*.lef"

[[rebuilt]]
committed = "views/dmap_ihp_fill/*.lib"
built     = "build/dmap_ihp_fill/views/*.lib"

# ----------------------------------------------------------------------------
# Frozen release 1.1 layout
# ----------------------------------------------------------------------------

# The fill is floating metal added to the routed release 1.1 layout. Every
# cell, connection, clock tree sink, pin and the outline stay as they are.
[frozen]
start = "build/dmap_ihp_eco/6_final.def"
keep  = ["ports", "netlist", "clock_tree", "placement", "pins", "pin_order", "outline"]

# ----------------------------------------------------------------------------
# Size of the change
# ----------------------------------------------------------------------------

# No cell is added, removed, moved or resized.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# The comparison reads the fill as one net, named fill, which release 1.1
# does not have. The fill stage itself holds every other net's wires and
# vias to release 1.1, shape by shape.
[[goal]]
figure = "nets_rerouted"
max    = 1

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/dmap_ihp_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dmap_ihp_shift.sdc"]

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
reason = "asynchronous resets into their reset synchronizers and the core-ready synchronizer"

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
