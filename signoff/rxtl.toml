# rxtl sign-off
include = "signoff/rxtl.limits.toml"
design = "design.json"
# The flat block has about 200,000 cells, so every tool gets three times its
# usual time.
patience = 3

[files]
synth = "build/rxtl/results/asap7/rxtl/base/1_2_yosys.v"
odb = "build/rxtl/results/asap7/rxtl/base/6_final.odb"
gds = "build/rxtl/results/asap7/rxtl/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/rxtl_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxtl_shift.sdc"]

# Macros with the project's own models
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# Scan is added by the flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Coverage exclusions
[[coverage.exclude]]
module = "rxtl_ahb_regs"
text = ["default: state_next = IDLE;"]
reason = "the state register has six of eight codes, resets to IDLE and only ever loads a named state, so the default item is never selected"

[[coverage.exclude]]
module = "rxtl_credit"
text = ["default: state_next = DRAIN;"]
reason = "the restart state register has six of eight codes, resets to DRAIN and only ever loads a named state, so the default item is never selected"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx_rst*_n", "hresetn"]
modes = ["func"]
reason = "Each reset port is sampled by the two-flop reset synchronizer of its own domain, which resets every register there synchronously."

[[crossing]]
scheme = "reset"
from = ["u_rsync_core.g_copies.g_copy[*].copy"]
modes = ["func"]
reason = "The per-unit copies of the core reset reach the write side of each lane FIFO and the register slave (its STATUS bit, its core access states and the clear of the limit fetch toggle) only through two-flop synchronizers."

[[crossing]]
scheme = "reset"
from = ["g_lane[*].u_rsync.stage2_n"]
modes = ["func"]
reason = "Each lane reset reaches core_clk only through the two-flop synchronizer that clears the core side of its lane FIFO."

[[crossing]]
scheme = "reset"
from = ["g_lane[*].u_fifo.u_lane_rst_sync.q"]
modes = ["func"]
reason = "The lane reset state, already in core_clk, reaches the STATUS register through a two-flop synchronizer in hclk."

[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_fifo.write_ptr"]
reason = "The write pointer is a Johnson count that changes one bit per write, and each bit passes a two-flop synchronizer into core_clk."

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.reg_req", "u_regs.reg_commit"]
reason = "The register request and commit toggles pass two-flop synchronizers into core_clk, and the error log acts on each change."

[[crossing]]
scheme = "synchroniser"
from = ["u_err_log.reg_ack"]
reason = "The register acknowledge toggle passes a two-flop synchronizer into hclk, and the slave acts on each change."

[[crossing]]
scheme = "synchroniser"
from = ["u_credit.lim_req", "u_regs.lim_ack"]
reason = "The limit fetch request and acknowledge toggles each pass a two-flop synchronizer into the other clock."

[[crossing]]
scheme = "synchroniser"
from = ["u_credit.restart_active"]
reason = "The restart flag reaches hclk through an inverter and then the two-flop synchronizer u_regs.u_sync_cr_ready, and it is read there only as the cr_ready bit of STATUS."

[[crossing]]
scheme = "qualified"
from = ["g_lane[*].u_fifo.g_entry[*].word"]
gated_by = ["g_lane[*].u_fifo.g_ptr_sync[*].u_sync.q"]
reason = "An entry is read in core_clk only after the synchronized write pointer has passed it, and the FIFO depth holds off the next write to it until after that read."

[[crossing]]
scheme = "qualified"
from = ["u_regs.reg_addr", "u_regs.reg_write", "u_regs.reg_wdata"]
gated_by = ["u_err_log.u_sync_req.q"]
reason = "The access fields change only with the request toggle, and the error log samples them on the change of the synchronized toggle."

[[crossing]]
scheme = "qualified"
from = ["u_err_log.reg_rdata", "u_err_log.reg_err"]
gated_by = ["u_regs.u_sync_reg_ack.q"]
reason = "Read data and error change only with the acknowledge toggle, and the slave takes them on the change of the synchronized toggle."

[[crossing]]
scheme = "qualified"
from = ["u_regs.lim_hdr", "u_regs.lim_p", "u_regs.lim_np"]
gated_by = ["u_credit.u_sync_lim_ack.q"]
reason = "The held limit copy changes only with the acknowledge toggle, and the restart captures it once the synchronized acknowledge equals its request."

# Netlist exceptions
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "The register slave takes SEQ as NONSEQ and BUSY as IDLE, so only HTRANS[1] is decoded."
