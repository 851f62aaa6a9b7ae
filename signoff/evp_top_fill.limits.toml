# ==============================================================================
# evp_top_fill.limits.toml
# Filled block limits from the specification
# ==============================================================================

include = "signoff/evp_top.limits.toml"

# The kit's density rules, judged on the whole filled block with its lanes
[decks]
density = true
