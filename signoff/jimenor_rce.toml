# Sign-off configuration of the jimenor_rce level
include = "signoff/jimenor_rce.limits.toml"
design = "design.json"

[files]
synth = "build/synth/jimenor_rce.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/jimenor_rce_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jimenor_rce_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
