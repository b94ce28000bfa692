# eqcheck of the last netlist of the flow (after the routed layout's ECO) against the RTL, with scan held off and the scan outputs
# taken off both sides; it refuses links and inputs in its own folder, so it runs in the real one
EQUIVALENCE_REAL = $(realpath $(RESULTS))/equivalence
EQUIVALENCE_LIBS = $(foreach lib,$(SLOW_LIBS),'$(realpath $(lib))')

$(RESULTS)/equivalence/in/reference.v: $(RTL) tools/equivalence.mk
	@mkdir -p $(@D)
	gatesyn ref --top $(TOP) -G NUM_FINGERS=$(NUM_FINGERS) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) \
	    --remove-port scan_out --findings $(@D)/findings.txt -o $@ $(RTL)

$(RESULTS)/equivalence/in/netlist.v: $(RESULTS)/9_eco.v scripts/remove_port.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/remove_port.py scan_out $< $@

equivalence: $(RESULTS)/equivalence/in/reference.v $(RESULTS)/equivalence/in/netlist.v $(EQUIVALENCE_JOB)
	rm -rf $(RESULTS)/equivalence/in/stages
	cp -r $(SYNTH_OUT)/stages $(RESULTS)/equivalence/in/stages
	sed -e "s|@LIBERTY@|$(subst $(space),$(comma) ,$(strip $(EQUIVALENCE_LIBS)))|" -e "s|@THREADS@|$(THREADS)|" \
	    $(EQUIVALENCE_JOB) > $(RESULTS)/equivalence/job.yaml
	cd $(EQUIVALENCE_REAL) && eqcheck --config job.yaml > run.log 2>&1; \
	    status=$$?; tail -5 run.log; exit $$status

comma := ,
space := $(empty) $(empty)
