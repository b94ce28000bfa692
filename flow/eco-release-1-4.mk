# ECO resize list of the release 1.4 layout, kept for that layout and read by no target. At commit 4c53976 it
# stood in flow/eco.mk: the clock trim's pad 348 (clkdlybuf4s25_2) made the tap RAM 0 read registers the latest
# clk_core sinks, 0.341 ns after the mean at ss against 0.3 for port registers
ECO_RESIZE := clkbuf_pad_348 sky130_fd_sc_hd__clkdlybuf4s18_2
