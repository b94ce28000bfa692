include flow/flow.mk
include flow/eco.mk
include tools/tools.mk

SHELL := /bin/bash
LOGS := $(RESULTS)/logs
NETLIST := $(RESULTS)/1_synth.v
export NETLIST

.PHONY: cases model-check all synth floorplan scan place stitch detail picture picture-routed timing flow counts views cts global-route route finish gds handoff check-route check-route-fault scan-shift scan-shift-fault reset-unknowns reset-unknowns-fault ihp-netlist ihp-bench ihp-beats \
    ihp-beats-fault ihp-endpoints ihp-endpoints-fault clock-report clock-report-placed clock-report-fault clock-stages \
    check ci-function ci-flow ci-bench check-floorplan check-floorplan-fault early early-ihp equivalence signoff \
    trial-f3 ihp clean-flow worst-paths check-handoff check-handoff-fault check-handoff-ihp handoff-paths FORCE

all: flow

# Files that a stage writes beside its database have an empty recipe, so that make reads their new dates.
# A stage runs again when the content of its inputs changes, not their dates: each stage's
# .inputs file holds their checksums, and the tool settings that it reads, and is rewritten only when one of them differs.
define inputs
$(RESULTS)/$(1).inputs: $(2) FORCE
	@mkdir -p $(RESULTS) $(LOGS)
	@{ sha256sum $(2); echo 'VARIANT=$(VARIANT) NUM_FINGERS=$(NUM_FINGERS) $(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# runs a stage script and keeps its log and run time
define run
	@echo "$(1): $(RESULTS)"
	@start=$$(date +%s); \
	if ! $(2) > $(LOGS)/$(1).log 2>&1; then tail -20 $(LOGS)/$(1).log; exit 1; fi; \
	echo "$(1) $$(( $$(date +%s) - start )) s" > $(LOGS)/$(1).time
endef

FLOW_COMMON := flow/flow.mk flow/load.tcl flow/timing.tcl flow/cuts.tcl $(ESTIMATE_TCL) $(SDC_FILES)

# run-time copies of the SRAM views
ifeq ($(KIT),sky130)
VIEW_FILES := $(MACRO_LEFS) $(MACRO_LIBS)
$(VIEWS)/views.inputs: flow/macro_views.py FORCE
	@mkdir -p $(VIEWS)
	@sha256sum flow/macro_views.py > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(VIEW_FILES) &: $(VIEWS)/views.inputs
	$(PYTHON) flow/macro_views.py $(VIEWS)
endif
views: $(VIEW_FILES)

# synthesis
$(eval $(call inputs,1_synth,$(RTL) $(SDC_FILES) $(SYNTH_SCRIPT) flow/flow.mk $(VIEW_FILES),$(SYNTH_SETTINGS)))
$(NETLIST): $(RESULTS)/1_synth.inputs
	$(call run,1_synth,$(SYNTHESIZE))
	cp $(SYNTH_OUT)/netlist.v $@
synth: $(NETLIST)

counts: $(NETLIST)
	$(PYTHON) scripts/cell_counts.py $(NETLIST) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) \
	    --title "($(VARIANT), NUM_FINGERS = $(NUM_FINGERS))" | tee $(RESULTS)/cell_counts.txt

# floorplan: outline, macros, pins, taps and power grid
$(eval $(call inputs,2_floorplan,$(NETLIST) $(FLOW_COMMON) flow/floorplan.tcl flow/floorplan.py flow/pdn.tcl))
$(RESULTS)/2_floorplan.odb: $(RESULTS)/2_floorplan.inputs
	$(call run,2_floorplan,$(PLACE_AND_ROUTE) flow/floorplan.tcl)
floorplan: $(RESULTS)/2_floorplan.odb

# every flip-flop a scan flip-flop
$(eval $(call inputs,3_scan,$(RESULTS)/2_floorplan.odb $(FLOW_COMMON) flow/scan_insert.tcl))
$(RESULTS)/3_scan.odb: $(RESULTS)/3_scan.inputs
	$(call run,3_scan,$(PLACE_AND_ROUTE) flow/scan_insert.tcl)
scan: $(RESULTS)/3_scan.odb

# global placement
$(eval $(call inputs,4_global_place,$(RESULTS)/3_scan.odb $(FLOW_COMMON) flow/global_place.tcl flow/read_registers.tcl))
$(RESULTS)/4_global_place.odb: $(RESULTS)/4_global_place.inputs
	$(call run,4_global_place,$(PLACE_AND_ROUTE) flow/global_place.tcl)
place: $(RESULTS)/4_global_place.odb

# scan chains stitched by location
$(eval $(call inputs,5_scan_stitch,$(RESULTS)/4_global_place.odb $(FLOW_COMMON) flow/scan_stitch.tcl))
$(RESULTS)/5_scan_stitch.odb: $(RESULTS)/5_scan_stitch.inputs
	$(call run,5_scan_stitch,$(PLACE_AND_ROUTE) flow/scan_stitch.tcl)
stitch: $(RESULTS)/5_scan_stitch.odb

# repair and detailed placement
$(eval $(call inputs,6_detail_place,$(RESULTS)/5_scan_stitch.odb $(FLOW_COMMON) flow/detail_place.tcl flow/read_registers.tcl))
$(RESULTS)/6_detail_place.odb: $(RESULTS)/6_detail_place.inputs
	$(call run,6_detail_place,$(PLACE_AND_ROUTE) flow/detail_place.tcl)
$(RESULTS)/6_detail_place.def $(RESULTS)/6_detail_place.v: $(RESULTS)/6_detail_place.odb
	@:
detail: $(RESULTS)/6_detail_place.odb

# clock trees, and timing repaired on them
$(eval $(call inputs,7_clock_tree,$(RESULTS)/6_detail_place.odb $(FLOW_COMMON) flow/clock_tree.tcl flow/clock_gates.tcl flow/clock_distribution.tcl,$(CLOCK_TREE_OPTIONS) CLOCK_STRUCTURE=$(CLOCK_STRUCTURE)))
$(RESULTS)/7_clock_tree.odb: $(RESULTS)/7_clock_tree.inputs
	$(call run,7_clock_tree,$(PLACE_AND_ROUTE) flow/clock_tree.tcl)
cts: $(RESULTS)/7_clock_tree.odb

# global routing, repair and antenna diodes
$(eval $(call inputs,8_global_route,$(RESULTS)/7_clock_tree.odb $(FLOW_COMMON) flow/global_route.tcl))
$(RESULTS)/8_global_route.odb: $(RESULTS)/8_global_route.inputs
	$(call run,8_global_route,$(PLACE_AND_ROUTE) flow/global_route.tcl)
global-route: $(RESULTS)/8_global_route.odb

# detailed routing and repair on extracted wires
$(eval $(call inputs,9_detail_route,$(RESULTS)/8_global_route.odb $(FLOW_COMMON) flow/detail_route.tcl $(ROUTED_REPAIR_TCL)))
$(RESULTS)/9_detail_route.odb: $(RESULTS)/9_detail_route.inputs
	$(call run,9_detail_route,$(PLACE_AND_ROUTE) flow/detail_route.tcl)
$(RESULTS)/9_detail_route.v $(RESULTS)/route_drc.rpt $(RESULTS)/route_timing.txt: $(RESULTS)/9_detail_route.odb
	@:
route: $(RESULTS)/9_detail_route.odb

# router DRC markers and negative slack pass only where signoff/pending lists them
check-route: $(RESULTS)/9_detail_route.odb
	$(PYTHON) scripts/check_route.py --drc $(RESULTS)/route_drc.rpt --timing $(RESULTS)/route_timing.txt \
	    --pending signoff/pending

# the route check must refuse a marker and a setup miss that no pending row lists
ROUTE_FAULT := tests/cases/route_fault
check-route-fault:
	@mkdir -p $(RESULTS)
	@if $(PYTHON) scripts/check_route.py --drc $(ROUTE_FAULT)/route_drc.rpt --timing $(ROUTE_FAULT)/route_timing.txt \
	    --pending $(ROUTE_FAULT)/pending > $(RESULTS)/route_fault.txt; then \
	    echo "check-route-fault: the check passed a marker and a setup miss"; exit 1; fi
	@grep -q "FAIL 1 router DRC markers" $(RESULTS)/route_fault.txt && grep -q "FAIL setup at slow" $(RESULTS)/route_fault.txt || \
	    { cat $(RESULTS)/route_fault.txt; echo "check-route-fault: the faults were not named"; exit 1; }
	@echo "check-route-fault: the marker and the setup miss are caught"

# netlist checks in the simulator: scan shift through every chain, and unknown outputs after each reset
CHECK_NETLIST ?= $(RESULTS)/final.v
NETCHECK := build/netcheck
SCAN_SHIFT = $(PYTHON) scripts/scan_shift.py $(CHECK_NETLIST) --chains $(RESULTS)/scan_chains.txt \
    --simulator '$(NETLIST_SIMULATE)'
RESET_UNKNOWNS = $(PYTHON) scripts/reset_unknowns.py $(CHECK_NETLIST) --simulator '$(NETLIST_SIMULATE)'

scan-shift: $(CHECK_NETLIST)
	@mkdir -p $(NETCHECK)
	set -o pipefail; $(SCAN_SHIFT) --out $(NETCHECK)/scan_shift | tee $(NETCHECK)/scan_shift.txt

# the shift check must refuse a chain cut short and a record with two flip-flops exchanged
scan-shift-fault: $(CHECK_NETLIST)
	@mkdir -p $(NETCHECK)
	@if $(SCAN_SHIFT) --out $(NETCHECK)/scan_shift_cut --fault cut > $(NETCHECK)/scan_shift_cut.txt; then \
	    echo "scan-shift-fault: the check passed a cut chain"; exit 1; fi
	@grep "^FAIL chain  5 .* shift wrong" $(NETCHECK)/scan_shift_cut.txt > /dev/null || \
	    { cat $(NETCHECK)/scan_shift_cut.txt; echo "scan-shift-fault: the cut was not named"; exit 1; }
	@if $(SCAN_SHIFT) --out $(NETCHECK)/scan_shift_swap --fault swap > $(NETCHECK)/scan_shift_swap.txt; then \
	    echo "scan-shift-fault: the check passed a swapped record"; exit 1; fi
	@grep "^FAIL chain  5 .* shift ok  load wrong" $(NETCHECK)/scan_shift_swap.txt > /dev/null || \
	    { cat $(NETCHECK)/scan_shift_swap.txt; echo "scan-shift-fault: the swap was not named"; exit 1; }
	@echo "scan-shift-fault: the cut chain and the swapped record are caught"

reset-unknowns: $(CHECK_NETLIST)
	@mkdir -p $(NETCHECK)
	set -o pipefail; $(RESET_UNKNOWNS) --out $(NETCHECK)/reset_unknowns | tee $(NETCHECK)/reset_unknowns.txt

# the reset check must refuse a netlist whose pready register has no reset; the unknown shows on pready or,
# where the gates of pready's own next state resolve it, on pslverr, which that register also steers
reset-unknowns-fault: $(CHECK_NETLIST)
	@mkdir -p $(NETCHECK)
	@if $(RESET_UNKNOWNS) --out $(NETCHECK)/reset_unknowns_fault --fault unreset > $(NETCHECK)/reset_unknowns_fault.txt; then \
	    echo "reset-unknowns-fault: the check passed an unreset pready"; exit 1; fi
	@grep -E "^unknown: (pready|pslverr) = .*phase 0 \(all, from power-up\)" $(NETCHECK)/reset_unknowns_fault.txt > /dev/null || \
	    { cat $(NETCHECK)/reset_unknowns_fault.txt; echo "reset-unknowns-fault: no unknown APB response was named"; exit 1; }
	@echo "reset-unknowns-fault: the unreset pready is caught"

# the scripted ECO of the routed layout (ECO_RESIZE in flow/eco.mk)
$(eval $(call inputs,9_eco,$(RESULTS)/9_detail_route.odb $(filter-out flow/flow.mk,$(FLOW_COMMON)) flow/eco.mk flow/eco.tcl $(ECO_REPAIR_TCL)))
$(RESULTS)/9_eco.odb: $(RESULTS)/9_eco.inputs
	$(call run,9_eco,$(PLACE_AND_ROUTE) flow/eco.tcl)
$(RESULTS)/9_eco.v $(RESULTS)/eco_drc.rpt $(RESULTS)/eco_timing.txt: $(RESULTS)/9_eco.odb
	@:
eco: $(RESULTS)/9_eco.odb

# fill, the final database and netlist, constraints and parasitics
$(eval $(call inputs,10_finish,$(RESULTS)/9_eco.odb $(FLOW_COMMON) flow/finish.tcl))
$(RESULTS)/final.odb: $(RESULTS)/10_finish.inputs
	$(call run,10_finish,$(PLACE_AND_ROUTE) flow/finish.tcl)
$(RESULTS)/final.def $(RESULTS)/final.v $(RESULTS)/final_power.v $(RESULTS)/final.sdc $(RESULTS)/final.spef: $(RESULTS)/final.odb
	@:
finish: $(RESULTS)/final.odb

# the layout with the cells' and macros' drawn views; this step and the hand-off views below, like the
# stages, run again when the content of their inputs changes
$(eval $(call inputs,gds,$(RESULTS)/final.def flow/gds_merge.py $(VIEW_FILES)))
$(RESULTS)/final.gds: $(RESULTS)/gds.inputs
	$(call run,gds,$(PYTHON_EXE) flow/gds_merge.py $(RESULTS)/final.def $@ --top $(TOP) --tech $(KLAYOUT_TECH) \
	    $(foreach lef,$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS),--lef $(abspath $(lef))) \
	    $(foreach gds,$(CELL_GDS) $(MACRO_GDS),--gds $(gds)))
gds: $(RESULTS)/final.gds

# hand-off views: constraints by mode, parasitics and a timing model for each corner, each in a session of its own,
# and the abstract. The IHP reference hands off its synthesized netlist with its constraints.
ifeq ($(KIT),sky130)
SDC_DESIGN := $(RESULTS)/final.odb
else
SDC_DESIGN := $(NETLIST)
endif
$(eval $(call inputs,sdc_func,$(SDC_DESIGN) flow/write_sdc.tcl $(FLOW_COMMON),$(SDC_FUNC)))
$(RESULTS)/$(TOP)_func.sdc: $(RESULTS)/sdc_func.inputs
	$(call run,sdc_func,env CORNER=slow MODE=func MODE_SDC=$(SDC_FUNC) SDC_DESIGN=$(SDC_DESIGN) \
	    $(PLACE_AND_ROUTE) flow/write_sdc.tcl)
$(eval $(call inputs,sdc_shift,$(SDC_DESIGN) flow/write_sdc.tcl $(FLOW_COMMON),$(SDC_SHIFT)))
$(RESULTS)/$(TOP)_shift.sdc: $(RESULTS)/sdc_shift.inputs
	$(call run,sdc_shift,env CORNER=slow MODE=shift MODE_SDC=$(SDC_SHIFT) SDC_DESIGN=$(SDC_DESIGN) \
	    $(PLACE_AND_ROUTE) flow/write_sdc.tcl)

# the kit's extraction rules of each parasitic corner, and the timing corner that reads it
RC_RULES := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.%.calibre
TYPICAL_LIBS := $(CELLS)/lib/sky130_fd_sc_hd__tt_025C_1v80.lib $(MACRO_LIBS)
export TYPICAL_LIBS
MODEL_CORNERS := slow:max typical:nom fast:min

define extraction
$$(eval $$(call inputs,extract_$(1),$(RESULTS)/final.odb flow/extract.tcl flow/cuts.tcl $(subst %,$(1),$(RC_RULES))))
$(RESULTS)/final_$(1).spef: $(RESULTS)/extract_$(1).inputs
	$$(call run,extract_$(1),env RC_CORNER=$(1) RC_RULES=$(subst %,$(1),$(RC_RULES)) $$(PLACE_AND_ROUTE) flow/extract.tcl)
endef
$(foreach rc,max nom min,$(eval $(call extraction,$(rc))))

define timing_model
$$(eval $$(call inputs,timing_model_$(1),$(RESULTS)/final.odb $(RESULTS)/$(TOP)_func.sdc $(RESULTS)/final_$(2).spef flow/timing_model.tcl flow/load.tcl $(VIEW_FILES)))
$(RESULTS)/$(TOP)_$(1).lib: $(RESULTS)/timing_model_$(1).inputs
	$$(call run,timing_model_$(1),env CORNER=$(1) MODEL_SPEF=$(RESULTS)/final_$(2).spef $$(PLACE_AND_ROUTE) flow/timing_model.tcl)
endef
$(foreach pair,$(MODEL_CORNERS),$(eval $(call timing_model,$(word 1,$(subst :, ,$(pair))),$(word 2,$(subst :, ,$(pair))))))

$(eval $(call inputs,abstract,$(RESULTS)/final.odb flow/abstract.tcl))
$(RESULTS)/$(TOP).lef: $(RESULTS)/abstract.inputs
	$(call run,abstract,$(PLACE_AND_ROUTE) flow/abstract.tcl)
$(eval $(call inputs,netlist,$(RESULTS)/final.odb flow/write_netlist.tcl flow/load.tcl $(VIEW_FILES)))
$(RESULTS)/$(TOP).v: $(RESULTS)/netlist.inputs
	$(call run,netlist,env CORNER=slow $(PLACE_AND_ROUTE) flow/write_netlist.tcl)

ifeq ($(KIT),sky130)
HANDOFF := $(RESULTS)/final.gds $(RESULTS)/$(TOP).lef $(foreach pair,$(MODEL_CORNERS),\
    $(RESULTS)/$(TOP)_$(word 1,$(subst :, ,$(pair))).lib $(RESULTS)/final_$(word 2,$(subst :, ,$(pair))).spef) \
    $(RESULTS)/$(TOP).v $(RESULTS)/final_power.v $(RESULTS)/$(TOP)_func.sdc $(RESULTS)/$(TOP)_shift.sdc
else
HANDOFF := $(NETLIST) $(RESULTS)/$(TOP)_func.sdc $(RESULTS)/$(TOP)_shift.sdc
endif
handoff: $(HANDOFF)
	@ls -l $(HANDOFF)

# hand-off views checked: each timing model against the block at its corner, the abstract against the placed pins,
# each SDC in a plain timing session with the netlist and the kit's Liberty alone
HANDOFF_CHECK := $(RESULTS)/handoff_check
ifeq ($(KIT),sky130)
SDC_CHECK_LIBS := $(firstword $(SLOW_LIBS)) \
    $(foreach m,$(MACROS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/$(m)_TT_1p8V_25C.lib)
SDC_CHECK_NETLIST := $(RESULTS)/$(TOP).v
else
SDC_CHECK_LIBS := $(SLOW_LIBS)
SDC_CHECK_NETLIST := $(NETLIST)
endif
SDC_CHECK = $(PYTHON) scripts/check_sdc.py --netlist $(SDC_CHECK_NETLIST) --top $(TOP) \
    $(foreach lib,$(SDC_CHECK_LIBS),--liberty $(lib))
LIBERTY_CHECK = $(PYTHON) scripts/check_liberty.py --odb $(RESULTS)/final.odb --sdc $(RESULTS)/$(TOP)_func.sdc \
    --design-session '$(PLACE_AND_ROUTE)' --top $(TOP)
LEF_CHECK = $(PYTHON) scripts/check_lef.py --lef $(RESULTS)/$(TOP).lef --def $(RESULTS)/final.def --macro $(TOP)

# every part runs, and the target fails if any part failed
ifeq ($(KIT),sky130)
check-handoff: $(HANDOFF)
	@mkdir -p $(HANDOFF_CHECK)
	@status=0; \
	for pair in $(MODEL_CORNERS); do corner=$${pair%:*}; \
	    $(LIBERTY_CHECK) --corner $$corner --model $(RESULTS)/$(TOP)_$$corner.lib --spef $(RESULTS)/final_$${pair#*:}.spef \
	        --out $(HANDOFF_CHECK)/liberty_$$corner > $(HANDOFF_CHECK)/liberty_$$corner.txt || status=1; \
	    grep -E "^(pass|FAIL|note)" $(HANDOFF_CHECK)/liberty_$$corner.txt | sed "s/^/liberty $$corner: /"; \
	done; \
	$(LEF_CHECK) | sed "s/^/lef: /"; test $${PIPESTATUS[0]} -eq 0 || status=1; \
	$(SDC_CHECK) --sdc $(RESULTS)/$(TOP)_func.sdc --sdc $(RESULTS)/$(TOP)_shift.sdc --out $(HANDOFF_CHECK)/sdc \
	    | sed "s/^/sdc: /"; test $${PIPESTATUS[0]} -eq 0 || status=1; \
	echo "netlist against the RTL: proved by make equivalence, not run here"; \
	exit $$status
else
check-handoff: $(HANDOFF)
	@mkdir -p $(HANDOFF_CHECK)
	set -o pipefail; $(SDC_CHECK) --sdc $(RESULTS)/$(TOP)_func.sdc --sdc $(RESULTS)/$(TOP)_shift.sdc \
	    --out $(HANDOFF_CHECK)/sdc | sed "s/^/sdc: /"
endif

# the IHP reference's constraints in their own session
IHP_RESULTS ?= build/flow-rake_rx_ihp
check-handoff-ihp:
	$(MAKE) VARIANT=rake_rx_ihp RESULTS=$(IHP_RESULTS) check-handoff

# each check must refuse its bad input: a model with one setup arc 0.5 ns longer, an abstract with one pin on
# another side and one on another layer, an SDC naming a port that the block does not have
check-handoff-fault: $(HANDOFF)
	@mkdir -p $(HANDOFF_CHECK)/fault
	@if $(LIBERTY_CHECK) --corner slow --model $(RESULTS)/$(TOP)_slow.lib --spef $(RESULTS)/final_max.spef \
	    --fault 'pwdata[7]:setup_rising:0.5' --out $(HANDOFF_CHECK)/fault/liberty > $(HANDOFF_CHECK)/fault/liberty.txt; then \
	    echo "check-handoff-fault: the Liberty check passed a changed arc"; exit 1; fi
	@grep -q "^FAIL pwdata\[7\] setup: block" $(HANDOFF_CHECK)/fault/liberty.txt || \
	    { tail -5 $(HANDOFF_CHECK)/fault/liberty.txt; echo "check-handoff-fault: the changed arc was not named"; exit 1; }
	@if $(LEF_CHECK) --fault 'side:sym_valid' --fault 'layer:paddr[3]:met3' \
	    --fault-lef $(HANDOFF_CHECK)/fault/$(TOP).lef > $(HANDOFF_CHECK)/fault/lef.txt; then \
	    echo "check-handoff-fault: the LEF check passed a moved pin"; exit 1; fi
	@grep -q "^FAIL pin sym_valid: LEF met3 west; DEF met3 east" $(HANDOFF_CHECK)/fault/lef.txt && \
	    grep -q "^FAIL pin paddr\[3\]: LEF met3 north; DEF met2 north" $(HANDOFF_CHECK)/fault/lef.txt || \
	    { cat $(HANDOFF_CHECK)/fault/lef.txt; echo "check-handoff-fault: the moved pins were not named"; exit 1; }
	@{ cat $(RESULTS)/$(TOP)_func.sdc; echo 'set_input_delay 1.0 -clock [get_clocks clk_fe] [get_ports {samp_strobe}]'; } \
	    > $(HANDOFF_CHECK)/fault/$(TOP)_func.sdc
	@if $(SDC_CHECK) --sdc $(HANDOFF_CHECK)/fault/$(TOP)_func.sdc --out $(HANDOFF_CHECK)/fault/sdc \
	    > $(HANDOFF_CHECK)/fault/sdc.txt; then echo "check-handoff-fault: the SDC check passed an unknown port"; exit 1; fi
	@grep -q "^FAIL .*port 'samp_strobe' not found" $(HANDOFF_CHECK)/fault/sdc.txt || \
	    { cat $(HANDOFF_CHECK)/fault/sdc.txt; echo "check-handoff-fault: the unknown port was not named"; exit 1; }
	@echo "check-handoff-fault: the changed arc, the moved pins and the unknown port are caught"

# picture of the placed layout
$(eval $(call inputs,picture,$(RESULTS)/6_detail_place.def flow/picture.tcl,$(PICTURE_WIDTH)))
$(RESULTS)/placed.png: $(RESULTS)/picture.inputs
	$(call run,picture,env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(RESULTS)/6_detail_place.def PICTURE=$@ openroad -exit flow/picture.tcl)
picture: $(RESULTS)/placed.png

# picture of the routed layout
$(eval $(call inputs,picture_routed,$(RESULTS)/final.def flow/picture.tcl,$(PICTURE_WIDTH)))
$(RESULTS)/routed.png: $(RESULTS)/picture_routed.inputs
	$(call run,picture_routed,env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(RESULTS)/final.def PICTURE=$@ openroad -exit flow/picture.tcl)
picture-routed: $(RESULTS)/routed.png

# placed timing at each corner
$(RESULTS)/timing_%.txt: $(RESULTS)/6_detail_place.odb flow/report_timing.tcl $(FLOW_COMMON)
	$(call run,timing_$*,env CORNER=$* $(PLACE_AND_ROUTE) flow/report_timing.tcl)
timing: $(RESULTS)/timing_slow.txt $(RESULTS)/timing_fast.txt
	@cat $^

flow: detail picture timing
	@cat $(LOGS)/*.time

# the placed layout held to the floorplan and scan targets
FLOORPLAN_CHECK = $(PYTHON) scripts/check_floorplan.py --plan $(RESULTS)/floorplan_plan.json \
    --lef $(TECH_LEF) --lef $(SC_LEF) $(foreach lef,$(MACRO_LEFS),--lef $(lef)) \
    --chains '$(SCAN_CHAINS)' --top-layer $(MAX_ROUTING_LAYER)
check-floorplan: $(RESULTS)/6_detail_place.def
	$(FLOORPLAN_CHECK) $<

# the check must refuse a layout whose energy RAM sits in the tap RAM's channel
FLOORPLAN_FAULT := tests/cases/floorplan_fault
check-floorplan-fault: $(VIEW_FILES)
	@mkdir -p $(RESULTS)
	@if $(subst --plan $(RESULTS)/floorplan_plan.json,--plan $(FLOORPLAN_FAULT)/plan.json,$(FLOORPLAN_CHECK)) \
	    $(FLOORPLAN_FAULT)/energy_ram_in_tap_channel.def > $(RESULTS)/floorplan_fault.txt; then \
	    echo "check-floorplan-fault: the check passed a bad layout"; exit 1; fi
	@grep "^FAIL macros:.*the tap channel between" $(RESULTS)/floorplan_fault.txt > /dev/null || \
	    { cat $(RESULTS)/floorplan_fault.txt; echo "check-floorplan-fault: the fault was not named"; exit 1; }
	@echo "check-floorplan-fault: the energy RAM in the tap channel is caught"

# sign-off of constraints and taps on the placed layout
SIGNOFF_CONFIG := signoff/$(if $(filter rake_rx_ihp,$(VARIANT)),rake_rx_ihp,rake_rx).toml
early: $(RESULTS)/6_detail_place.def
	signoff run $(SIGNOFF_CONFIG) --early $< --out build/signoff-early-$(VARIANT)

# clock insertion delay, skew and port registers at each corner, on the routed netlist with the sign-off run's
# extracted parasitics
CLOCK_REPORT_DIR := build/clockcheck
CLOCK_REPORT_NETLIST ?= $(RESULTS)/final.v
SIGNOFF_OUT ?= build/signoff-rake_rx
CLOCK_SPEF_SLOW ?= $(SIGNOFF_OUT)/parasitics/ss_100C_1v60.spef
CLOCK_SPEF_FAST ?= $(SIGNOFF_OUT)/parasitics/ff_n40C_1v95.spef
CLOCK_REPORT = $(PYTHON) scripts/clock_report.py --top $(TOP) --sdc $(SDC_FUNC) --driver-cell $(DRIVER_CELL) \
    --typical-only-macros '$(TYPICAL_ONLY_MACROS)' --liberty slow '$(SLOW_LIBS)' --liberty fast '$(FAST_LIBS)'
CLOCK_ROUTED = --netlist $(CLOCK_REPORT_NETLIST) --spef slow $(CLOCK_SPEF_SLOW) --spef fast $(CLOCK_SPEF_FAST)

clock-report: $(VIEW_FILES)
	$(CLOCK_REPORT) $(CLOCK_ROUTED) --out $(CLOCK_REPORT_DIR)

# the tree before routing, with parasitics estimated from placement
CLOCK_PLACED_DEF ?= $(RESULTS)/7_clock_tree.def
clock-report-placed: $(CLOCK_PLACED_DEF) $(VIEW_FILES)
	$(CLOCK_REPORT) --estimate --def $(CLOCK_PLACED_DEF) --lef $(TECH_LEF) --lef $(SC_LEF) \
	    $(foreach lef,$(MACRO_LEFS),--lef $(lef)) --set-rc $(SET_RC) --out $(CLOCK_REPORT_DIR)/placed

# delay of each planned clk_core stage at the slow corner on the placement estimate, the basis of the
# clock budget in doc/plan.rst
clock-stages: $(RESULTS)/6_detail_place.odb
	$(PLACE_AND_ROUTE) flow/clock_stages.tcl > $(LOGS)/clock_stages.log 2>&1
	@sed -n '/^stage /,$$p' $(LOGS)/clock_stages.log | tee $(RESULTS)/clock_stages.txt
	@test $$(grep -c "sky130_fd_sc_hd__" $(RESULTS)/clock_stages.txt) -eq 14 || \
	    { echo "clock-stages: not every stage was timed"; exit 1; }

# the check must refuse a pclk leaf loaded with 2 pF, which moves its port registers off the mean
CLOCK_FAULT_PIN := u_apb_bridge.pslverr*/CLK
clock-report-fault: $(VIEW_FILES)
	@mkdir -p $(CLOCK_REPORT_DIR)
	@$(CLOCK_REPORT) $(CLOCK_ROUTED) --fault '$(CLOCK_FAULT_PIN)=2.0' --out $(CLOCK_REPORT_DIR)/fault \
	    > $(CLOCK_REPORT_DIR)/fault.txt; status=$$?; if [ $$status -ne 1 ]; then tail -5 $(CLOCK_REPORT_DIR)/fault.txt; \
	    echo "clock-report-fault: exit $$status where a failed check was due"; exit 1; fi
	@test $$(grep -cE "^(slow|fast) +pclk .* outside +u_apb_bridge\.pslverr" $(CLOCK_REPORT_DIR)/fault/port_registers.txt) -eq 2 || \
	    { cat $(CLOCK_REPORT_DIR)/fault.txt; echo "clock-report-fault: the loaded pclk leaf was not named at both corners"; exit 1; }
	@echo "clock-report-fault: the loaded pclk leaf is caught"

# the worst setup paths at the slow corner and the worst hold paths at the fast one, functional mode, with the
# sign-off run's parasitics
PATHS_DIR := build/worst-paths
PATHS_SESSION = env TOP=$(TOP) DRIVER_CELL=$(DRIVER_CELL) TYPICAL_ONLY_MACROS='$(TYPICAL_ONLY_MACROS)' \
    PATHS_NETLIST=$(CLOCK_REPORT_NETLIST) PATHS_SDC=$(SDC_FUNC) PATHS_COUNT=5 PATHS_CHECK=$(1) PATHS_LIBS='$(2)' \
    PATHS_SPEF=$(3) sta -no_init -exit scripts/worst_paths.tcl
worst-paths: $(VIEW_FILES)
	@mkdir -p $(PATHS_DIR)
	$(call PATHS_SESSION,max,$(SLOW_LIBS),$(CLOCK_SPEF_SLOW)) > $(PATHS_DIR)/setup_slow.txt
	$(call PATHS_SESSION,min,$(FAST_LIBS),$(CLOCK_SPEF_FAST)) > $(PATHS_DIR)/hold_fast.txt
	@test $$(grep -c "^Startpoint:" $(PATHS_DIR)/setup_slow.txt) -ge 7 && \
	    test $$(grep -c "^Startpoint:" $(PATHS_DIR)/hold_fast.txt) -ge 7 && \
	    grep -q "^worst functional max path, scan ports left out: 16 inputs, 16 outputs" $(PATHS_DIR)/setup_slow.txt && \
	    grep -q "^worst functional min path, scan ports left out: 16 inputs, 16 outputs" $(PATHS_DIR)/hold_fast.txt || \
	    { echo "worst-paths: fewer than five paths, the SRAM arc and the worst functional path reported"; exit 1; }

# worst paths of both modes at each corner on the hand-off parasitics (final_max, final_nom and final_min.spef,
# each with the Liberty of the corner that the hand-off models pair with it), and a summary of TNS and worst
# slack by mode, check and corner. It reports and does not judge; a session without its two figures fails.
HANDOFF_PATHS_DIR := build/handoff-paths
HANDOFF_CORNERS := slow:max typical:nom fast:min
handoff-paths: $(VIEW_FILES) $(HANDOFF)
	@mkdir -p $(HANDOFF_PATHS_DIR)
	@rm -f $(HANDOFF_PATHS_DIR)/summary.txt
	@for mode in func shift; do for pair in $(HANDOFF_CORNERS); do corner=$${pair%%:*}; rc=$${pair##*:}; \
	    case $$corner in slow) libs="$(SLOW_LIBS)";; typical) libs="$(TYPICAL_LIBS)";; fast) libs="$(FAST_LIBS)";; esac; \
	    for check in max min; do out=$(HANDOFF_PATHS_DIR)/$${mode}_$${check}_$$corner.txt; \
	        env TOP=$(TOP) DRIVER_CELL=$(DRIVER_CELL) TYPICAL_ONLY_MACROS='$(TYPICAL_ONLY_MACROS)' \
	            PATHS_NETLIST=$(RESULTS)/final.v PATHS_SDC=constraints/$(TOP)_$$mode.sdc PATHS_COUNT=5 \
	            PATHS_CHECK=$$check PATHS_LIBS="$$libs" PATHS_SPEF=$(RESULTS)/final_$$rc.spef \
	            sta -no_init -exit scripts/worst_paths.tcl > $$out 2>&1; \
	        tns=$$(sed -n "s/^tns $$check //p" $$out | head -1); wns=$$(sed -n "s/^worst slack $$check //p" $$out | head -1); \
	        if [ -z "$$tns" ] || [ -z "$$wns" ]; then echo "handoff-paths: no slack in $$out"; exit 1; fi; \
	        printf '%-6s %-4s %-8s final_%s.spef  worst slack %8s ns  TNS %8s ns\n' $$mode $$check $$corner $$rc $$wns $$tns \
	            | tee -a $(HANDOFF_PATHS_DIR)/summary.txt; \
	    done; done; done

# the IHP reference against the sky130 netlist: testbench, beats cycle for cycle, timed endpoints
IHP_NETLIST := build/flow-rake_rx_ihp/1_synth.v
SKY130_NETLIST := $(RESULTS)/final.v
IHP_CHECK := build/ihpcheck

ihp-netlist:
	$(MAKE) VARIANT=rake_rx_ihp synth

ihp-bench: ihp-netlist
	$(PYTHON) scripts/compare_beats.py --ihp $(IHP_NETLIST) --test all --out $(IHP_CHECK)/bench

ihp-beats: ihp-netlist $(SKY130_NETLIST)
	$(PYTHON) scripts/compare_beats.py --ihp $(IHP_NETLIST) --sky130 $(SKY130_NETLIST) \
	    --test workload --test apb --out $(IHP_CHECK)/beats

# the beat comparison must refuse an IHP netlist with one symbol bit inverted
ihp-beats-fault: ihp-netlist $(SKY130_NETLIST)
	@mkdir -p $(IHP_CHECK)
	@if $(PYTHON) scripts/compare_beats.py --ihp $(IHP_NETLIST) --sky130 $(SKY130_NETLIST) --test workload \
	    --fault 'sym_data[0]' --out $(IHP_CHECK)/beats_fault > $(IHP_CHECK)/beats_fault.txt; then \
	    echo "ihp-beats-fault: the comparison passed a bad netlist"; exit 1; fi
	@grep "^workload: first beat difference" $(IHP_CHECK)/beats_fault.txt > /dev/null || \
	    { cat $(IHP_CHECK)/beats_fault.txt; echo "ihp-beats-fault: the difference was not named"; exit 1; }
	@echo "ihp-beats-fault: the inverted sym_data[0] is caught"

ihp-endpoints: ihp-netlist $(SKY130_NETLIST) $(VIEW_FILES)
	$(PYTHON) scripts/compare_endpoints.py --ihp $(IHP_NETLIST) --sky130 $(SKY130_NETLIST) --set-aside-scan \
	    --mode func --mode shift --out $(IHP_CHECK)/endpoints

# the endpoint comparison must refuse IHP constraints without the first set_max_delay
ihp-endpoints-fault: ihp-netlist $(SKY130_NETLIST) $(VIEW_FILES)
	@mkdir -p $(IHP_CHECK)
	@if $(PYTHON) scripts/compare_endpoints.py --ihp $(IHP_NETLIST) --sky130 $(SKY130_NETLIST) --set-aside-scan \
	    --fault --out $(IHP_CHECK)/endpoints_fault > $(IHP_CHECK)/endpoints_fault.txt; then \
	    echo "ihp-endpoints-fault: the comparison passed a bad SDC"; exit 1; fi
	@grep "endpoints constrained differently" $(IHP_CHECK)/endpoints_fault.txt > /dev/null || \
	    { cat $(IHP_CHECK)/endpoints_fault.txt; echo "ihp-endpoints-fault: the difference was not named"; exit 1; }
	@echo "ihp-endpoints-fault: the missing set_max_delay is caught"

# mutants of the finger and the sample front end, which the sign-off's mutant check leaves out
UNIT_MUTANTS := build/unit-mutants
UNIT_MUTANT_THREADS := 4
.PHONY: unit-mutants unit-mutants-fault

# survivors named in the unit-mutants row of signoff/pending pass, as the route check treats its rows
unit-mutants:
	$(PYTHON) scripts/unit_mutants.py --threads $(UNIT_MUTANT_THREADS) --pending signoff/pending --out $(UNIT_MUTANTS)

# with every bench run forced to pass, every mutant must be reported as survived
unit-mutants-fault:
	@mkdir -p $(UNIT_MUTANTS)
	@if $(PYTHON) scripts/unit_mutants.py --threads $(UNIT_MUTANT_THREADS) --bench-command 'echo BENCH PASS' \
	    --out $(UNIT_MUTANTS)/fault > $(UNIT_MUTANTS)/fault.txt; then \
	    echo "unit-mutants-fault: the run passed with a bench that checks nothing"; exit 1; fi
	@grep -qE "^result: 0 caught, ([0-9]+) survived, 0 not run, of \1 mutants$$" $(UNIT_MUTANTS)/fault.txt || \
	    { cat $(UNIT_MUTANTS)/fault.txt; echo "unit-mutants-fault: not every mutant was reported as survived"; exit 1; }
	@echo "unit-mutants-fault: every mutant survives a bench that always passes, and the run fails"

# the IHP reference: synthesis and its constraints
early-ihp:
	$(MAKE) VARIANT=rake_rx_ihp synth
	signoff run signoff/rake_rx_ihp.toml --early build/flow-rake_rx_ihp/1_synth.v --out build/signoff-early-rake_rx_ihp
ihp: early-ihp

# the floorplan at the smallest finger count
trial-f3:
	$(MAKE) VARIANT=rake_rx-f3 detail counts timing check-floorplan

# what CI runs at every landing: the sign-off of the RTL and bench, then the unit mutants, beside the flow at
# full size through detailed routing, each a serial chain of its own
CI_FUNCTION := model-check ci-bench unit-mutants unit-mutants-fault
CI_FLOW := counts flow check-floorplan check-floorplan-fault early early-ihp route check-route check-route-fault \
    equivalence
check:
	$(MAKE) -j2 ci-function ci-flow

ci-function:
	$(MAKE) -j1 $(CI_FUNCTION)

ci-flow:
	$(MAKE) -j1 $(CI_FLOW)

ci-bench:
	signoff run signoff/rake_rx.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci

# reference model and cases
cases:
	$(PYTHON) model/gen_cases.py

model-check:
	$(PYTHON) model/check_model.py

# the whole sign-off, outside CI, with the project's own checks beside it; those that read the sign-off's
# parasitics follow it. The IHP reference is a netlist and is judged as one. Every part runs, and the target
# fails if any part failed.
PROJECT_CHECKS := check-floorplan scan-shift scan-shift-fault reset-unknowns reset-unknowns-fault ihp-bench \
    ihp-beats ihp-beats-fault ihp-endpoints ihp-endpoints-fault unit-mutants unit-mutants-fault check-handoff \
    check-handoff-fault check-handoff-ihp antenna-check antenna-check-fault equivalence
SIGNOFF_CHECKS := clock-report clock-report-fault worst-paths
signoff: gds handoff picture-routed
	status=0; \
	signoff run signoff/rake_rx.toml --out $(SIGNOFF_OUT) > $(SIGNOFF_OUT).log 2>&1 & run=$$!; \
	$(MAKE) VARIANT=rake_rx_ihp synth || status=1; \
	signoff run signoff/rake_rx_ihp.toml --only lock,design,size --out build/signoff-rake_rx_ihp || status=1; \
	for check in $(PROJECT_CHECKS); do $(MAKE) $$check || { echo "signoff: $$check failed"; status=1; }; done; \
	wait $$run || status=1; \
	cat $(SIGNOFF_OUT).log; \
	for check in $(SIGNOFF_CHECKS); do $(MAKE) $$check || { echo "signoff: $$check failed"; status=1; }; done; \
	exit $$status

include tools/equivalence.mk
include tools/antenna.mk

clean-flow:
	rm -rf $(RESULTS)

FORCE:
