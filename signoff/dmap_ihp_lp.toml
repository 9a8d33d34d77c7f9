# ----------------------------------------------------------------------------
# dmap_ihp_lp.toml    Sign-off configuration of the low-power derivative
# ----------------------------------------------------------------------------

include = "signoff/dmap_ihp_lp.limits.toml"
design  = "designs/dmap_ihp_lp.json"

[files]
synth = "build/dmap_ihp_lp/synth/netlist.v"
def   = "build/dmap_ihp_lp/6_final.def"
gds   = "build/dmap_ihp_lp/6_final.gds"

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# The committed abstract and timing views are those of the filled layout.
[[rebuilt]]
committed = "views/dmap_ihp_lp/*.lef"
built     = "build/dmap_ihp_lp/views/*.lef"

[[rebuilt]]
committed = "views/dmap_ihp_lp/*.lib"
built     = "build/dmap_ihp_lp/views/*.lib"

# ----------------------------------------------------------------------------
# Place in the column
# ----------------------------------------------------------------------------

# The derivative is laid out anew and replaces release 1.2 in its slot: its
# ports, pin shapes, pin order and outline stay those of release 1.2.
[frozen]
start = "build/dmap_ihp_fill/6_final.def"
keep  = ["ports", "pins", "pin_order", "outline"]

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
