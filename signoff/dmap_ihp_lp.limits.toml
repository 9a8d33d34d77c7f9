# ----------------------------------------------------------------------------
# dmap_ihp_lp.limits.toml    Limits of the low-power IHP derivative
# ----------------------------------------------------------------------------

# The derivative replaces release 1.2 in its slot, so it is held to every
# limit of the filled IHP hardening.
include = "signoff/dmap_ihp_fill.limits.toml"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# At least 10% under release 1.2's 107.3 mW on the same workload, mode and
# corner.
[[goal]]
figure = "power_mw"
max    = 96.5
