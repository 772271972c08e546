# Sign-off configuration of the jimenor_rce level
include = ["signoff/jimenor_rce.limits.toml", "signoff/jimenor_rce.settings.toml"]
design = "design.json"

[files]
synth = "build/synth/jimenor_rce.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# Hazards of the design review planted one at a time, in the RTL of the
# 1.2 masks, which release 1.3 shares outside the lines of its change
[[fault]]
name = "coef_read_no_reread"
patch = "tests/faults/coef_read_no_reread.patch"
fails = "bench"

[[fault]]
name = "mac_sum_25_bits"
patch = "tests/faults/mac_sum_25_bits.patch"
fails = "bench"

[[fault]]
name = "window_gate_ignores_stall"
patch = "tests/faults/window_gate_ignores_stall.patch"
fails = "bench"

[[fault]]
name = "coef_write_split"
patch = "tests/faults/coef_write_split.patch"
fails = "bench"

[[fault]]
name = "coef_slots_async_reset"
patch = "tests/faults/coef_slots_async_reset.patch"
build = "make synth"
command = "make check-macro-reset"
says = "coefficient-memory pins can move during a reset"
