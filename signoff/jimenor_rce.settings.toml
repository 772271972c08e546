# Sign-off settings of the jimenor_rce level that every layout of it shares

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

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave treats SEQ like NONSEQ and BUSY like IDLE, so only htrans[1] is read"

# Crossings between pix_clk and hclk
[[crossing]]
scheme = "synchroniser"
from = ["u_coef_cdc.request", "u_coef_cdc.ack", "u_pix_in.err_toggle"]
reason = "command request and acknowledge of the four-phase handshake, and one toggle per marker error flag"

[[crossing]]
scheme = "reset"
from = ["pix_rst_n"]
to = ["u_pix_rst_sync.meta", "u_pix_rst_sync.held", "u_coef_cdc.u_pix_status.meta", "u_coef_cdc.u_pix_status.held"]
reason = "in func the pixel reset is released through its own synchronizer, and caught on hclk by the pixel-reset status, which a further sync_2ff follows. In shift test_mode is 1, and both reset synchronizers pass the port straight through their test-mode multiplexers to the clear pins"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_h_rst_sync.meta", "u_h_rst_sync.held"]
reason = "in func the fabric reset is released through its own synchronizer. In shift test_mode is 1, and the synchronizer passes the port straight through its test-mode multiplexer to the clear pins"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.reg_width", "u_ahb_regs.reg_height", "u_ahb_regs.reg_enable", "u_coef_cdc.code", "u_ahb_regs.g_word[*].stage_q", "u_ahb_regs.coef_addr"]
reason = "configuration word, command code, staging word and address are held while the request is up, and the pixel side uses them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_coef_bank.g_mem[*].g_bank[*].read_q"]
to = ["u_ahb_regs.g_word[*].result_q"]
reason = "the read word is loaded at the pixel edge that raises the acknowledge and held until the next command, and the fabric side loads it into COEF_RDATA when it sees the synchronized acknowledge, two hclk edges or more later"

[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["u_ahb_regs.*"]
reason = "AHB-Lite releases hresetn synchronously to hclk, and it clears the address-phase registers straight from the port so that a transfer in the first cycle after the release is taken. In func it has the bus input budget on hclk, so recovery and removal at these registers are timed"
