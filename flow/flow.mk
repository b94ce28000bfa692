# VARIANT picks the build: rake_rx (sky130, NUM_FINGERS 4), rake_rx-f3 (sky130, 3 fingers) or rake_rx_ihp

VARIANT ?= rake_rx
TOP := rake_rx
THREADS := 8
PYTHON ?= python3
PYTHON_EXE ?= python3

ifeq ($(VARIANT),rake_rx_ihp)
KIT := ihp
NUM_FINGERS := 4
else ifeq ($(VARIANT),rake_rx-f3)
KIT := sky130
NUM_FINGERS := 3
else
KIT := sky130
NUM_FINGERS := 4
endif

RESULTS := build/flow-$(VARIANT)
VIEWS := build/flow-views
FLOW_DIR := flow

# sources
RTL := $(filter-out rtl/sky130/% rtl/ihp/%,$(wildcard rtl/*.sv)) $(wildcard rtl/$(KIT)/*.sv)
SDC_FUNC := constraints/rake_rx_func.sdc
SDC_SHIFT := constraints/rake_rx_shift.sdc
SDC_FILES := $(SDC_FUNC) $(SDC_SHIFT) constraints/rake_rx_common.sdc

# kit
ifeq ($(KIT),sky130)
CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
TECH_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
SC_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
MACROS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
MACRO_LEFS := $(foreach m,$(MACROS),$(VIEWS)/$(m).lef)
MACRO_LIBS := $(foreach m,$(MACROS),$(VIEWS)/$(m)_TT_1p8V_25C.lib)
SLOW_LIBS := $(CELLS)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(MACRO_LIBS)
FAST_LIBS := $(CELLS)/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib $(MACRO_LIBS)
TYPICAL_ONLY_MACROS := $(MACROS)
DRIVER_CELL := sky130_fd_sc_hd__buf_4
CLOCK_GATE_CELL := sky130_fd_sc_hd__*lclkp*

# and2_0's implant breaks npc.2 beside the decap and o21ai cells, and repair sizes gates down to it, so neither
# synthesis nor the layout stages use it. Repair also took probe_p_8 as a buffer, whose output pin the router
# could not reach (DRT-0073)
LAYOUT_DONT_USE := sky130_fd_sc_hd__and2_0 sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_*
DONT_USE := sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_* \
    sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf* sky130_fd_sc_hd__and2_0

SET_RC := $(FLOW_HOME)/platforms/sky130hd/setRC.tcl
TRACKS_TCL := $(FLOW_HOME)/platforms/sky130hd/make_tracks.tcl
SITE := unithd
else
CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
SRAMS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TECH_LEF := $(CELLS)/lef/sg13g2_tech.lef
SC_LEF := $(CELLS)/lef/sg13g2_stdcell.lef
MACROS := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
MACRO_LEFS := $(foreach m,$(MACROS),$(SRAMS)/lef/$(m).lef)
SLOW_LIBS := $(CELLS)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(foreach m,$(MACROS),$(SRAMS)/lib/$(m)_slow_1p08V_125C.lib)
FAST_LIBS := $(CELLS)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(foreach m,$(MACROS),$(SRAMS)/lib/$(m)_fast_1p32V_m55C.lib)
TYPICAL_ONLY_MACROS :=
DRIVER_CELL := sg13g2_buf_4
CLOCK_GATE_CELL := sg13g2_*lgcp*
DONT_USE := sg13g2_sdf* sg13g2_IOPad*
endif

# floorplan
CORE_UTILIZATION := 0.56
FLOORPLAN_SETTINGS := {"utilization": $(CORE_UTILIZATION), "aspect_ratio": 1.4, "core_margin": 10.0, \
    "macro_edge": 20.0, "macro_spacing": 60.0, "apb_gap": 120.0, "clock_corner": 120.0, \
    "tap_channel": 120.0, "symbol_channel_min": 120.0, "snap_allowance": 1.0}
IO_LAYER_HORIZONTAL := met3
IO_LAYER_VERTICAL := met2
TAP_CELL := sky130_fd_sc_hd__tapvpwrvgnd_1
TAP_DISTANCE := 14
TIE_CELL := sky130_fd_sc_hd__conb_1
MIN_ROW_SITES := 30
MIN_ROUTING_LAYER := met1
MIN_CLOCK_ROUTING_LAYER := met3
MAX_ROUTING_LAYER := met4

# scan
SCAN_CHAINS := clk_core 14 clk_fe 1 pclk 1
SCAN_PORT_ORDER := clk_core clk_fe pclk

# placement
PLACE_DENSITY := 0.62
PLACE_SEED := 1
READ_REGISTER_OFFSET := 6

# clock tree: root and tree cells, the slew aim of its inner nets (ns), sinks per leaf and the leaf's span (um),
# and the clk_core levels from the port that take the trunk rule. At about 3,500 registers a square millimetre
# a leaf of 30 um held two or three sinks, and the tree grew 10,000 leaf buffers
CLOCK_ROOT_CELL := sky130_fd_sc_hd__clkbuf_16
CLOCK_BUFFER_CELLS := sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
CLOCK_BUFFER_PATTERN := sky130_fd_sc_hd__clkbuf_*
CLOCK_MAX_SLEW := 0.4
CLOCK_CLUSTER_SIZE := 24
CLOCK_CLUSTER_DIAMETER := 100
CLOCK_TRUNK_LEVELS := 3
# the clk_core tree: designed, the trunk and H-tree of flow/clock_distribution.tcl, or builder, the tree
# builder's through the clock gates, which missed the insertion delay (runs/021-clock-structure.rst)
CLOCK_STRUCTURE := designed
# the designed tree's levels from the port that take the trunk rule
CLOCK_H_TRUNK_LEVELS := 5
# the designed clk_core distribution (flow/clock_distribution.tcl): trunk buffers at most this far apart (um),
# binary levels of the H-tree, loads a collector drives, sinks an ungated leaf drives and the leaf cell;
# registers a clock gate drives at most, through its leaf: a gate with more is copied for each cluster of them
CLOCK_TRUNK_STEP := 1300
CLOCK_H_LEVELS := 5
CLOCK_COLLECTOR_LOADS := 12
CLOCK_COLLECTOR_SPAN := 400
# cells whose registers arrive this much before the latest (ns, slow corner, estimate) take the next slower
# cell of their ladder, in up to this many rounds; a collector of a few gate copies can need five steps
CLOCK_TRIM_GAP := 0.15
CLOCK_TRIM_ROUNDS := 5
CLOCK_COLLECTOR_LADDER := sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2 \
    sky130_fd_sc_hd__clkdlybuf4s15_2
CLOCK_PAD_LADDER := sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkdlybuf4s18_2 \
    sky130_fd_sc_hd__clkdlybuf4s25_2
CLOCK_LEAF_SINKS := 24
CLOCK_LEAF_SPAN := 160
CLOCK_LEAF_CELL := sky130_fd_sc_hd__clkbuf_16
CLOCK_PAD_CELL := sky130_fd_sc_hd__clkbuf_1
CLOCK_INVERTER_CELL := sky130_fd_sc_hd__clkinv_16
CLOCK_GATE_SINKS := 24
CLOCK_GATE_SPAN := 160
# leaves above this slew at the slow corner on the estimate take the next size up (ns)
CLOCK_LEAF_SLEW := 0.2

# hold margin of every repair from the clock tree on (ns), and the slew and capacitance margins of the repair
# after routing (percent of the limits)
HOLD_MARGIN := 0.1
SLEW_MARGIN := 25
CAP_MARGIN := 10

# routing: capacity kept back on each layer for vias and pin access, antenna diode, fill
ROUTING_ADJUSTMENTS := met1 0.45 met2 0.35 met3 0.15 met4 0.10
DIODE_CELL := sky130_fd_sc_hd__diode_2
FILL_CELLS := sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4 \
    sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
# the kit's maximum-RC extraction rules, which the hand-off parasitics and the sign-off's slow corner read, so that
# the routed repair closes setup on the worse wires; the placement estimates keep the platform's patterns, on
# which the clock tree is balanced
RCX_RULES := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
ESTIMATE_RULES := $(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules

# GDS merge
KLAYOUT_TECH := $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt
CELL_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
MACRO_GDS := $(foreach m,$(MACROS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(m).gds)


export TOP THREADS PYTHON RESULTS FLOW_DIR NUM_FINGERS SDC_FUNC SDC_SHIFT TECH_LEF SC_LEF MACRO_LEFS \
    SLOW_LIBS FAST_LIBS TYPICAL_ONLY_MACROS DRIVER_CELL CLOCK_GATE_CELL SET_RC TRACKS_TCL SITE \
    FLOORPLAN_SETTINGS IO_LAYER_HORIZONTAL IO_LAYER_VERTICAL TAP_CELL TAP_DISTANCE TIE_CELL LAYOUT_DONT_USE MIN_ROW_SITES \
    MIN_ROUTING_LAYER MIN_CLOCK_ROUTING_LAYER MAX_ROUTING_LAYER SCAN_CHAINS SCAN_PORT_ORDER PLACE_DENSITY PLACE_SEED READ_REGISTER_OFFSET \
    CLOCK_ROOT_CELL CLOCK_BUFFER_CELLS CLOCK_BUFFER_PATTERN CLOCK_MAX_SLEW CLOCK_CLUSTER_SIZE CLOCK_CLUSTER_DIAMETER CLOCK_TRUNK_LEVELS CLOCK_LEAF_SLEW CLOCK_GATE_SINKS \
    CLOCK_STRUCTURE CLOCK_H_TRUNK_LEVELS \
    CLOCK_TRUNK_STEP CLOCK_H_LEVELS CLOCK_COLLECTOR_LOADS CLOCK_COLLECTOR_SPAN CLOCK_TRIM_GAP CLOCK_TRIM_ROUNDS CLOCK_COLLECTOR_LADDER CLOCK_PAD_LADDER \
    CLOCK_LEAF_SINKS CLOCK_LEAF_SPAN CLOCK_GATE_SPAN CLOCK_LEAF_CELL CLOCK_PAD_CELL CLOCK_INVERTER_CELL \
    HOLD_MARGIN SLEW_MARGIN CAP_MARGIN ROUTING_ADJUSTMENTS DIODE_CELL FILL_CELLS RCX_RULES ESTIMATE_RULES
