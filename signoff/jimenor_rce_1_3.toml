# Sign-off configuration of release 1.3: FIXED_CLASS made in metal on the
# layout of release 1.2
include = ["signoff/jimenor_rce.limits.toml", "signoff/jimenor_rce.settings.toml"]
name = "jimenor_rce-1.3"
design = "design_1_3.json"

[files]
synth = "build/synth_1_3/jimenor_rce.v"
def = "build/eco_1_3/final.def"
gds = "build/eco_1_3/final.gds"

[frozen]
start = "build/flow/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["spare_r5_c9_dfrbp_0", "spare_r5_c5_dfrbp_0", "spare_r5_c5_dfrbp_1", "spare_r4_c5_dfrbp_0", "spare_r4_c5_dfrbp_1", "spare_r6_c5_dfrbp_0", "spare_r6_c5_dfrbp_1"]
reason = "FIXED_CLASS is wired in metal and vias on the spare cells of release 1.2, so every cell keeps its master and place; the seven spare flops that now hold its registers join existing clock-tree leaves"

# CTRL[1] travels in the configuration word
[[crossing]]
scheme = "qualified"
from = ["spare_r5_c9_dfrbp_0"]
reason = "FIXED_CLASS (u_ahb_regs.reg_fixed on this spare flop) is held with the rest of the configuration word while the request is up, and the pixel side takes it only with the synchronized request"

# Faults of the change, and the hazards of the design review in the lines
# that release 1.3 shares with 1.2, planted in the RTL patch of 1.3
[[fault]]
name = "reg_fixed_no_reset"
patch = "tests/cases/faults_1_3/reg_fixed_no_reset.patch"
build = "make rtl-1.3"
fails = "bench"

[[fault]]
name = "cfg_fixed_from_enable"
patch = "tests/cases/faults_1_3/cfg_fixed_from_enable.patch"
build = "make rtl-1.3"
fails = "bench"

[[fault]]
name = "held_fixed_every_cycle"
patch = "tests/cases/faults_1_3/held_fixed_every_cycle.patch"
build = "make rtl-1.3"
fails = "bench"

[[fault]]
name = "frame_fixed_from_cfg"
patch = "tests/cases/faults_1_3/frame_fixed_from_cfg.patch"
build = "make rtl-1.3"
fails = "bench"

[[fault]]
name = "queued_fixed_stuck_0"
patch = "tests/cases/faults_1_3/queued_fixed_stuck_0.patch"
build = "make rtl-1.3"
fails = "bench"

[[fault]]
name = "active_fixed_at_frame_start"
patch = "tests/cases/faults_1_3/active_fixed_at_frame_start.patch"
build = "make rtl-1.3"
fails = "bench"

[[fault]]
name = "fixed_e5_every_advance"
patch = "tests/cases/faults_1_3/fixed_e5_every_advance.patch"
build = "make rtl-1.3"
fails = "bench"

[[fault]]
name = "class_gate_skips_bit7"
patch = "tests/cases/faults_1_3/class_gate_skips_bit7.patch"
build = "make rtl-1.3"
fails = "bench"

[[fault]]
name = "ctrl_read_no_fixed"
patch = "tests/cases/faults_1_3/ctrl_read_no_fixed.patch"
build = "make rtl-1.3"
fails = "bench"

[[fault]]
name = "id_value_1_2"
patch = "tests/cases/faults_1_3/id_value_1_2.patch"
build = "make rtl-1.3"
fails = "bench"

[[fault]]
name = "coef_read_no_reread"
patch = "tests/cases/faults_1_3/coef_read_no_reread.patch"
build = "make rtl-1.3"
fails = "bench"

[[fault]]
name = "mac_sum_25_bits"
patch = "tests/cases/faults_1_3/mac_sum_25_bits.patch"
build = "make rtl-1.3"
fails = "bench"

[[fault]]
name = "window_gate_ignores_stall"
patch = "tests/cases/faults_1_3/window_gate_ignores_stall.patch"
build = "make rtl-1.3"
fails = "bench"

[[fault]]
name = "coef_write_split"
patch = "tests/cases/faults_1_3/coef_write_split.patch"
build = "make rtl-1.3"
fails = "bench"

# The power run is the workload with the bit at 0 and then at 1; -D power_run
# names a single-mode run (+fixed_class=0 or 1) for the power of each mode.
[vars]
power_run = "+test=workload +release=13"

[power]
workload = "$power_run"
