# ============================================================================
# kahayan_sbm.toml  Sign-off configuration of the flat block
# ============================================================================
include = "signoff/kahayan_sbm.limits.toml"
design  = "design.json"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"
