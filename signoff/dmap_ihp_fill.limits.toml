# ----------------------------------------------------------------------------
# dmap_ihp_fill.limits.toml    Specification limits of the filled IHP hardening
# ----------------------------------------------------------------------------

# The filled layout is held to every limit of dmap_ihp.
include = "signoff/dmap_ihp.limits.toml"

# The abstract closes Metal1 to Metal5 over the die, so the chip's fill
# cannot reach the macro's area there. The macro carries its own fill and
# meets the kit's density rules by itself.
[decks]
density = true
