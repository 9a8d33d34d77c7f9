# ----------------------------------------------------------------------------
# dmap_asap7.toml    Sign-off configuration of the dmap_asap7 level
# ----------------------------------------------------------------------------

include = "signoff/dmap_asap7.limits.toml"
design  = "designs/dmap_asap7.json"

[files]
synth = "build/dmap_asap7/synth/netlist.v"
def   = "build/dmap_asap7/6_final.def"
gds   = "build/dmap_asap7/6_final.gds"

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
