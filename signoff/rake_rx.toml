include = "signoff/rake_rx.limits.toml"
design = "designs/rake_rx.json"

# The kit's DRC deck took 95 minutes on this 3 x 2.2 mm die in run drc-2, beside other runs. Patience
# multiplies its 30-minute time-out: 3 stopped it, 4 would leave 25 minutes, so 5 gives it 150.
patience = 5

[vars]
driver = "sky130_fd_sc_hd__buf_4"
results = "build/flow-rake_rx"

[files]
synth = "$results/1_synth.v"
def = "$results/final.def"
gds = "$results/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rake_rx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rake_rx_shift.sdc"]

# the grid is fed at both ends of each met5 strap; the points are written by scripts/power_sources.py
# from the floorplan DEF
[power]
sources.VPWR = [
    ["met5", 10.12, 2132.48],
    ["met5", 3019.44, 2132.48],
    ["met5", 10.12, 2091.68],
    ["met5", 3019.44, 2091.68],
    ["met5", 10.12, 2050.88],
    ["met5", 3019.44, 2050.88],
    ["met5", 10.12, 2010.08],
    ["met5", 3019.44, 2010.08],
    ["met5", 10.12, 1969.28],
    ["met5", 3019.44, 1969.28],
    ["met5", 10.12, 1928.48],
    ["met5", 3019.44, 1928.48],
    ["met5", 10.12, 1887.68],
    ["met5", 3019.44, 1887.68],
    ["met5", 10.12, 1846.88],
    ["met5", 3019.44, 1846.88],
    ["met5", 10.12, 1806.08],
    ["met5", 3019.44, 1806.08],
    ["met5", 10.12, 1765.28],
    ["met5", 3019.44, 1765.28],
    ["met5", 10.12, 1724.48],
    ["met5", 3019.44, 1724.48],
    ["met5", 10.12, 1683.68],
    ["met5", 3019.44, 1683.68],
    ["met5", 10.12, 1642.88],
    ["met5", 3019.44, 1642.88],
    ["met5", 10.12, 1602.08],
    ["met5", 3019.44, 1602.08],
    ["met5", 10.12, 1561.28],
    ["met5", 3019.44, 1561.28],
    ["met5", 10.12, 1520.48],
    ["met5", 3019.44, 1520.48],
    ["met5", 10.12, 1479.68],
    ["met5", 3019.44, 1479.68],
    ["met5", 10.12, 1438.88],
    ["met5", 3019.44, 1438.88],
    ["met5", 10.12, 1398.08],
    ["met5", 3019.44, 1398.08],
    ["met5", 10.12, 1357.28],
    ["met5", 3019.44, 1357.28],
    ["met5", 10.12, 1316.48],
    ["met5", 3019.44, 1316.48],
    ["met5", 10.12, 1275.68],
    ["met5", 3019.44, 1275.68],
    ["met5", 10.12, 1234.88],
    ["met5", 3019.44, 1234.88],
    ["met5", 10.12, 1194.08],
    ["met5", 3019.44, 1194.08],
    ["met5", 10.12, 1153.28],
    ["met5", 3019.44, 1153.28],
    ["met5", 10.12, 1112.48],
    ["met5", 3019.44, 1112.48],
    ["met5", 10.12, 1071.68],
    ["met5", 3019.44, 1071.68],
    ["met5", 10.12, 1030.88],
    ["met5", 3019.44, 1030.88],
    ["met5", 10.12, 990.08],
    ["met5", 3019.44, 990.08],
    ["met5", 10.12, 949.28],
    ["met5", 3019.44, 949.28],
    ["met5", 10.12, 908.48],
    ["met5", 3019.44, 908.48],
    ["met5", 10.12, 867.68],
    ["met5", 3019.44, 867.68],
    ["met5", 10.12, 826.88],
    ["met5", 3019.44, 826.88],
    ["met5", 10.12, 786.08],
    ["met5", 3019.44, 786.08],
    ["met5", 10.12, 745.28],
    ["met5", 3019.44, 745.28],
    ["met5", 10.12, 704.48],
    ["met5", 3019.44, 704.48],
    ["met5", 10.12, 663.68],
    ["met5", 3019.44, 663.68],
    ["met5", 10.12, 622.88],
    ["met5", 3019.44, 622.88],
    ["met5", 10.12, 582.08],
    ["met5", 3019.44, 582.08],
    ["met5", 10.12, 541.28],
    ["met5", 3019.44, 541.28],
    ["met5", 10.12, 500.48],
    ["met5", 3019.44, 500.48],
    ["met5", 10.12, 459.68],
    ["met5", 3019.44, 459.68],
    ["met5", 10.12, 418.88],
    ["met5", 3019.44, 418.88],
    ["met5", 10.12, 378.08],
    ["met5", 3019.44, 378.08],
    ["met5", 10.12, 337.28],
    ["met5", 3019.44, 337.28],
    ["met5", 10.12, 296.48],
    ["met5", 3019.44, 296.48],
    ["met5", 10.12, 255.68],
    ["met5", 3019.44, 255.68],
    ["met5", 10.12, 214.88],
    ["met5", 3019.44, 214.88],
    ["met5", 10.12, 174.08],
    ["met5", 3019.44, 174.08],
    ["met5", 10.12, 133.28],
    ["met5", 3019.44, 133.28],
    ["met5", 10.12, 92.48],
    ["met5", 3019.44, 92.48],
    ["met5", 10.12, 51.68],
    ["met5", 3019.44, 51.68],
]
sources.VGND = [
    ["met5", 10.12, 2152.88],
    ["met5", 3019.44, 2152.88],
    ["met5", 10.12, 2112.08],
    ["met5", 3019.44, 2112.08],
    ["met5", 10.12, 2071.28],
    ["met5", 3019.44, 2071.28],
    ["met5", 10.12, 2030.48],
    ["met5", 3019.44, 2030.48],
    ["met5", 10.12, 1989.68],
    ["met5", 3019.44, 1989.68],
    ["met5", 10.12, 1948.88],
    ["met5", 3019.44, 1948.88],
    ["met5", 10.12, 1908.08],
    ["met5", 3019.44, 1908.08],
    ["met5", 10.12, 1867.28],
    ["met5", 3019.44, 1867.28],
    ["met5", 10.12, 1826.48],
    ["met5", 3019.44, 1826.48],
    ["met5", 10.12, 1785.68],
    ["met5", 3019.44, 1785.68],
    ["met5", 10.12, 1744.88],
    ["met5", 3019.44, 1744.88],
    ["met5", 10.12, 1704.08],
    ["met5", 3019.44, 1704.08],
    ["met5", 10.12, 1663.28],
    ["met5", 3019.44, 1663.28],
    ["met5", 10.12, 1622.48],
    ["met5", 3019.44, 1622.48],
    ["met5", 10.12, 1581.68],
    ["met5", 3019.44, 1581.68],
    ["met5", 10.12, 1540.88],
    ["met5", 3019.44, 1540.88],
    ["met5", 10.12, 1500.08],
    ["met5", 3019.44, 1500.08],
    ["met5", 10.12, 1459.28],
    ["met5", 3019.44, 1459.28],
    ["met5", 10.12, 1418.48],
    ["met5", 3019.44, 1418.48],
    ["met5", 10.12, 1377.68],
    ["met5", 3019.44, 1377.68],
    ["met5", 10.12, 1336.88],
    ["met5", 3019.44, 1336.88],
    ["met5", 10.12, 1296.08],
    ["met5", 3019.44, 1296.08],
    ["met5", 10.12, 1255.28],
    ["met5", 3019.44, 1255.28],
    ["met5", 10.12, 1214.48],
    ["met5", 3019.44, 1214.48],
    ["met5", 10.12, 1173.68],
    ["met5", 3019.44, 1173.68],
    ["met5", 10.12, 1132.88],
    ["met5", 3019.44, 1132.88],
    ["met5", 10.12, 1092.08],
    ["met5", 3019.44, 1092.08],
    ["met5", 10.12, 1051.28],
    ["met5", 3019.44, 1051.28],
    ["met5", 10.12, 1010.48],
    ["met5", 3019.44, 1010.48],
    ["met5", 10.12, 969.68],
    ["met5", 3019.44, 969.68],
    ["met5", 10.12, 928.88],
    ["met5", 3019.44, 928.88],
    ["met5", 10.12, 888.08],
    ["met5", 3019.44, 888.08],
    ["met5", 10.12, 847.28],
    ["met5", 3019.44, 847.28],
    ["met5", 10.12, 806.48],
    ["met5", 3019.44, 806.48],
    ["met5", 10.12, 765.68],
    ["met5", 3019.44, 765.68],
    ["met5", 10.12, 724.88],
    ["met5", 3019.44, 724.88],
    ["met5", 10.12, 684.08],
    ["met5", 3019.44, 684.08],
    ["met5", 10.12, 643.28],
    ["met5", 3019.44, 643.28],
    ["met5", 10.12, 602.48],
    ["met5", 3019.44, 602.48],
    ["met5", 10.12, 561.68],
    ["met5", 3019.44, 561.68],
    ["met5", 10.12, 520.88],
    ["met5", 3019.44, 520.88],
    ["met5", 10.12, 480.08],
    ["met5", 3019.44, 480.08],
    ["met5", 10.12, 439.28],
    ["met5", 3019.44, 439.28],
    ["met5", 10.12, 398.48],
    ["met5", 3019.44, 398.48],
    ["met5", 10.12, 357.68],
    ["met5", 3019.44, 357.68],
    ["met5", 10.12, 316.88],
    ["met5", 3019.44, 316.88],
    ["met5", 10.12, 276.08],
    ["met5", 3019.44, 276.08],
    ["met5", 10.12, 235.28],
    ["met5", 3019.44, 235.28],
    ["met5", 10.12, 194.48],
    ["met5", 3019.44, 194.48],
    ["met5", 10.12, 153.68],
    ["met5", 3019.44, 153.68],
    ["met5", 10.12, 112.88],
    ["met5", 3019.44, 112.88],
    ["met5", 10.12, 72.08],
    ["met5", 3019.44, 72.08],
    ["met5", 10.12, 31.28],
    ["met5", 3019.44, 31.28],
]

# the flow reads copies of the SRAM LEFs with a gate area on each input pin (flow/macro_views.py)
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow-views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow-views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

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

[[timing.macro_pin]]
name = ["*.u_macro/addr0*", "*.u_macro/wmask0*", "*.u_macro/addr1*"]
reason = "the SRAM Liberty sets a 0.04 ns slew limit on address and mask pins that no cell meets; the SDC's 1.0 ns limit holds there"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops are swapped for scan flip-flops after the floorplan and stitched into chains after global placement"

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

# apb inputs that the specification leaves unread
[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]", "penable"]
reason = "registers are 32-bit words at byte addresses, so paddr[1:0] are ignored, and a transfer starts at its setup phase and ends with pready, so penable is not read (doc/interface.rst, APB)"

# the mutant flow rewrites the variable part-select stores of these two units as selects at a negative
# offset, which its simulator evaluates wrongly, so that every run fails with no mutant on; they are
# simulated as written and carry no mutant
[[mutants.keep]]
module = "finger"
reason = "its variable part-select stores of est_i and est_q are rewritten by the mutant flow into selects that its simulator evaluates wrongly"

[[mutants.keep]]
module = "sample_frontend"
reason = "its variable part-select store of assembly_next is rewritten by the mutant flow into a select that its simulator evaluates wrongly"

# The register check reads the RTL's unpacked pn_load[2] with element 0 in bit 1, so by name it pairs each PN
# load strobe with the other one, and each PN generator with the other's strobe. The two strobes differ only at
# a batch's last read, long after reset, so the check's search never corrects the pairing. Synthesis keeps all
# 195 PN registers under their own names and polarity, and their next-state cones match the RTL element by
# element.
[[retimed]]
registers = ["u_searcher.pn_load*", "u_searcher.g_pn*"]
reason = "tool: the check flattens the RTL's unpacked pn_load[2] with element 0 in bit 1, so it pairs the netlist's pn_load[0] with the RTL's element 1 and the reverse, and each PN generator then sees the other's load strobe; the strobes are equal in every state that its search reaches from reset. Run without this entry (rtl-2, on the netlist of commit 6f129fe), the check failed: 8447 of 20430 registers' next states differed from u_searcher.g_pn[0].u_pn_gen onwards, with 18 energy RAM address inputs"
