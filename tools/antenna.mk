# antenna ratios of the final layout by the place-and-route tool's own checker, which joins a macro pin's
# shapes to its net; it stood in on layouts where the sign-off's checker read an SRAM pin apart from its
# net, and runs beside it. The bad input is the same layout with the SRAM pins' gate area a hundred
# times smaller, which must report violations.
ANTENNA_DIR := $(RESULTS)/antenna
ANTENNA_RUN = ANTENNA_DEF=$(RESULTS)/final.def ANTENNA_REPORT=$(abspath $(1))/antenna.rpt \
    $(PLACE_AND_ROUTE) tools/antenna.tcl > $(1)/antenna.log 2>&1

# the verdict from the checker's summary lines; a missing line is a failure
define ANTENNA_VERDICT
nets=$$(sed -n 's/.*ANT-0002\] Found \([0-9]*\) net violations.*/\1/p' $(1)/antenna.log); \
pins=$$(sed -n 's/.*ANT-0001\] Found \([0-9]*\) pin violations.*/\1/p' $(1)/antenna.log); \
if [ -z "$$nets" ] || [ -z "$$pins" ]; then echo "antenna: no summary in $(1)/antenna.log"; exit 2; fi; \
echo "antenna: $$nets nets and $$pins pins over the ratio limits ($(1)/antenna.rpt)"; \
[ "$$nets" -eq 0 ] && [ "$$pins" -eq 0 ]
endef

antenna-check: $(RESULTS)/final.def $(MACRO_LEFS)
	@mkdir -p $(ANTENNA_DIR)
	@ANTENNA_LEFS="$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)" $(call ANTENNA_RUN,$(ANTENNA_DIR)) || \
	    { tail -5 $(ANTENNA_DIR)/antenna.log; exit 2; }
	@$(call ANTENNA_VERDICT,$(ANTENNA_DIR))

antenna-check-fault: $(RESULTS)/final.def $(MACRO_LEFS)
	@mkdir -p $(ANTENNA_DIR)/fault
	@for lef in $(MACRO_LEFS); do sed 's/ANTENNAGATEAREA 0.06 ;/ANTENNAGATEAREA 0.0006 ;/' $$lef \
	    > $(ANTENNA_DIR)/fault/$$(basename $$lef); done
	@ANTENNA_LEFS="$(TECH_LEF) $(SC_LEF) $(foreach lef,$(MACRO_LEFS),$(ANTENNA_DIR)/fault/$(notdir $(lef)))" \
	    $(call ANTENNA_RUN,$(ANTENNA_DIR)/fault) || { tail -5 $(ANTENNA_DIR)/fault/antenna.log; exit 2; }
	@( $(call ANTENNA_VERDICT,$(ANTENNA_DIR)/fault) ); status=$$?; \
	if [ $$status -eq 1 ]; then echo "antenna-check-fault: the bad input was refused, as it must be"; \
	elif [ $$status -eq 0 ]; then echo "antenna-check-fault: the check passed SRAM gate areas a hundred times smaller"; exit 1; \
	else exit 2; fi
