include = "signoff/trg_part.limits.toml"
design = "designs/trg_part.json"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
