# ECO of the routed layout (flow/eco.tcl): instance and new master of the same width, in pairs. It sits apart
# from flow.mk, so that a change here starts the flow again from the routed layout. In the layout of commit
# 28b11fa the clock trim's pad 348 (clkdlybuf4s25_2) made the tap RAM 0 read registers the latest clk_core
# sinks, 0.341 ns after the mean at ss against 0.3 for port registers
ECO_RESIZE := clkbuf_pad_348 sky130_fd_sc_hd__clkdlybuf4s18_2

# setup slack that a repair of the routed layout aims for (ns); 0 leaves it out
ECO_SETUP_MARGIN := 0.1

export ECO_RESIZE ECO_SETUP_MARGIN
