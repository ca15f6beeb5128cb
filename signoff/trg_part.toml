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

# Layout flow
[files]
synth = "build/trg_part/synth/trg_part.v"
def = "build/trg_part/3_3_place.def"

[[mode]]
name = "func"
sdc = ["constraints/trg_part.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trg_part.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, the eight chains and their lockup latches are put in by the layout flow after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each chain segment ends in a lockup latch that passes its last bit at the falling edge, so the next segment on another tap keeps hold"
