# ----------------------------------------------------------------------------
# dmap_ihp.toml    Sign-off configuration of the dmap_ihp level
# ----------------------------------------------------------------------------

include = "signoff/dmap_ihp.limits.toml"
design  = "designs/dmap_ihp.json"

[files]
synth = "build/dmap_ihp/synth/netlist.v"
def   = "build/dmap_ihp/6_final.def"
gds   = "build/dmap_ihp/6_final.gds"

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
