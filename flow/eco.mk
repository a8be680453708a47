# ECO round on the routed database of gomelo_chip, as a flow variant of its own

ECO_VARIANT := eco
ECO_RESULTS := $(FLOW_DIR)/results/ihp-sg13g2/gomelo_chip/$(ECO_VARIANT)
ECO_REPORTS := $(FLOW_DIR)/reports/ihp-sg13g2/gomelo_chip/$(ECO_VARIANT)
ECO_LOGS := $(FLOW_DIR)/logs/ihp-sg13g2/gomelo_chip/$(ECO_VARIANT)
ECO_OBJECTS := $(FLOW_DIR)/objects/ihp-sg13g2/gomelo_chip/$(ECO_VARIANT)

# Threads are fixed, so that the router's result repeats; eight as in the main flow
ECO_THREADS := 8
ECO_ORFS := $(ORFS) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(ECO_THREADS)

# Parasitics: a sign-off run's extraction of the same database, by corner, when
# ECO_PARASITICS names its parasitics folder, or else the flow's own. The flow
# extracts at nominal RC, and the kit's slow and fast corners take 12% more and
# less capacitance, which moves slow-corner hold by up to 0.08 ns on paths with
# long clock branches (R10: -0.031 ns at sign-off where the ECO saw +0.05).
ECO_PARASITICS ?=
ifeq ($(ECO_PARASITICS),)
ECO_SPEF_SOURCES := $(FLOW_RESULTS)/6_final.spef
ECO_SPEF_SLOW := $(FLOW_RESULTS)/6_final_slow.spef
ECO_SPEF_FAST := $(FLOW_RESULTS)/6_final_fast.spef

define eco_corner_spef
	sed '1,40s/^\*C_UNIT 1 PF$$/*C_UNIT 1.12 PF/' $(FLOW_RESULTS)/6_final.spef > $(ECO_SPEF_SLOW)
	sed '1,40s/^\*C_UNIT 1 PF$$/*C_UNIT 0.88 PF/' $(FLOW_RESULTS)/6_final.spef > $(ECO_SPEF_FAST)
	grep -q '^\*C_UNIT 1.12 PF$$' $(ECO_SPEF_SLOW)
	grep -q '^\*C_UNIT 0.88 PF$$' $(ECO_SPEF_FAST)
endef
else
ECO_SPEF_SLOW := $(abspath $(ECO_PARASITICS))/slow_1p08V_125C.spef
ECO_SPEF_FAST := $(abspath $(ECO_PARASITICS))/fast_1p32V_m40C.spef
ECO_SPEF_SOURCES := $(ECO_SPEF_SLOW) $(ECO_SPEF_FAST)
endif

ECO_INPUTS := $(GOMELO_ROOT)/flow/eco.tcl $(GOMELO_ROOT)/flow/eco.mk \
  $(FLOW_RESULTS)/6_final.odb $(GOMELO_ROOT)/flow/gomelo_flow.sdc \
  $(addprefix $(GOMELO_ROOT)/constraints/, clocks_func.sdc board.sdc interfaces.sdc crossings.sdc) \
  $(ECO_SPEF_SOURCES)

.PHONY: flow-eco

flow-eco: $(FLOW_STAMPS)/eco.done

$(FLOW_STAMPS)/eco.inputs: FORCE
	$(call content_stamp,$(ECO_INPUTS))

# Repair, placement and routing of the changes, then the flow's own final
# report and GDS from the patched database. The scan chains are not changed,
# so their listing comes along for the scan shift check.
$(FLOW_STAMPS)/eco.done: $(FLOW_STAMPS)/final.done $(FLOW_STAMPS)/eco.inputs
	rm -rf $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS) $(ECO_OBJECTS)
	$(eco_corner_spef)
	$(ECO_ORFS) run RUN_SCRIPT=$(GOMELO_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=6_eco \
	  ECO_ODB=$(FLOW_RESULTS)/6_final.odb ECO_SDC=$(GOMELO_ROOT)/flow/gomelo_flow.sdc \
	  ECO_SPEF_SLOW=$(ECO_SPEF_SLOW) ECO_SPEF_FAST=$(ECO_SPEF_FAST)
	$(ECO_ORFS) do-6_report do-gds
	cp $(FLOW_RESULTS)/scan_chains.tsv $(ECO_RESULTS)/
	touch $@
