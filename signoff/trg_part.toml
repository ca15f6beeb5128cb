include = "signoff/trg_part.limits.toml"
design = "designs/trg_part.json"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# The top's memories, for the bench that tests the partition in place
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
