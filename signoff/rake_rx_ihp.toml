include = "signoff/rake_rx_ihp.limits.toml"
design = "designs/rake_rx_ihp.json"

[vars]
driver = "sg13g2_buf_4"

[files]
synth = "build/flow-rake_rx_ihp/1_synth.v"

[[mode]]
name = "func"
sdc = ["constraints/rake_rx_func.sdc"]
vars = { driver_cell = "sg13g2_buf_4", typical_only_macros = "" }

[[mode]]
name = "shift"
sdc = ["constraints/rake_rx_shift.sdc"]
vars = { driver_cell = "sg13g2_buf_4", typical_only_macros = "" }

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# ports that the specification leaves to the project: scan at 40% of the chain's clock, and
# in shift mode the functional budgets as in func
[[timing.port]]
name = ["scan_in*"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
driver = "$driver"

[[timing.port]]
name = ["scan_out*"]
modes = ["func", "shift"]
output_pct = [0.0, 40.0]
load_ff = 20

[[timing.port]]
name = ["clk_core", "clk_fe", "pclk", "rst_core_n", "rst_fe_n", "presetn", "scan_en", "test_mode"]
modes = ["func", "shift"]
driver = "$driver"

[[timing.port]]
name = ["samp_valid", "samp_data*"]
modes = ["shift"]
input_ns = [0.0, 11.4]
driver = "$driver"

[[timing.port]]
name = ["sym_valid", "sym_data*"]
modes = ["shift"]
output_ns = [0.0, 3.9]
load_ff = 20

[[timing.port]]
name = ["sym_ready"]
modes = ["shift"]
input_ns = [0.0, 4.3]
driver = "$driver"

[[timing.port]]
name = ["paddr*", "psel", "penable", "pwrite", "pwdata*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
driver = "$driver"

[[timing.port]]
name = ["prdata*", "pready", "pslverr"]
modes = ["shift"]
output_ns = [0.0, 10.0]
load_ff = 20

# sample fifo
[[crossing]]
scheme = "synchroniser"
from = ["u_sample_frontend.u_fifo.wr_gray", "u_sample_frontend.u_fifo.rd_gray"]
reason = "Gray pointers through two-stage sync_cell synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_sample_frontend.u_fifo.mem"]
reason = "fifo words, read only behind the synchronized write pointer"

# apb handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.req_toggle", "u_apb_bridge.ack_toggle"]
reason = "request and acknowledge toggles through two-stage sync_cell synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.held_addr", "u_apb_bridge.held_wdata", "u_apb_bridge.held_write", "u_apb_bridge.held_rdata", "u_apb_bridge.held_err"]
reason = "address, data and response held until the toggle that announces them is synchronized"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fe_n", "presetn"]
modes = ["func"]
reason = "asserted asynchronously, released through reset_sync in the own domain and sync_cell in the others"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_fe_n", "presetn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers in shift, so each reset input reaches its registers directly"
