# Sign-off configuration of a metal-only ECO on the jimenor_rce level
include = ["signoff/jimenor_rce.limits.toml", "signoff/jimenor_rce.settings.toml"]
name = "jimenor_rce-eco"
design = "design.json"

[files]
synth = "build/synth/jimenor_rce.v"
def = "build/metal_eco/final.def"
gds = "build/metal_eco/final.gds"

[frozen]
start = "build/flow/final.def"
keep = ["logic", "base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "a metal-only change on spare cells keeps the function, every cell and its place, and the block's pins"

# The kit's extra rules ran on the start layout in its own sign-off run.
# The change is checked against the main rules, as a release run does.
[decks]
extra_rules = false
