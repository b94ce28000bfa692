# ECO of the routed layout (flow/eco.tcl): instance and new master of the same width, in pairs. It sits apart
# from flow.mk, so that a change here starts the flow again from the routed layout. The present layout needs
# no resize
ECO_RESIZE :=

# setup slack that a repair of the routed layout aims for (ns); 0 leaves it out
ECO_SETUP_MARGIN := 0.1

export ECO_RESIZE ECO_SETUP_MARGIN
