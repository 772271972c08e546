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

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after the first placement"

# Scan ports have no budget in the specification; half a functional pixel
# period is given in both modes.
[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 4.0]
load_ff = 30

# In shift mode the functional ports keep the functional budgets, so that
# every port has a delay in every mode.
[[timing.port]]
name = "in_ready"
modes = ["shift"]
output_ns = [0.0, 3.2]
load_ff = 10

[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 3.2]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "out_ready"
modes = ["shift"]
input_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "out_*"
modes = ["shift"]
output_ns = [0.0, 3.6]
load_ff = 50

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 30

[[timing.port]]
name = "irq"
modes = ["shift"]
output_ns = [0.0, 5.0]
load_ff = 30
