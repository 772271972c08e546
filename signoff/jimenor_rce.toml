# Sign-off configuration of the jimenor_rce level
include = ["signoff/jimenor_rce.limits.toml", "signoff/jimenor_rce.settings.toml"]
design = "design.json"

[files]
synth = "build/synth/jimenor_rce.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"
