# ============================================================================
# tme_top.toml
# Sign-off configuration of the top level
# ============================================================================

include = "signoff/tme_top.limits.toml"
design  = "design.json"
