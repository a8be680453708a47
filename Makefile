# Gomelo-RSD build entry points

SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD ?= build
SIGNOFF_CONFIG := signoff/gomelo.toml
THREADS ?= 8

.PHONY: help ci signoff-ci signoff-early signoff own-checks lock

help:
	@echo "make cases          regenerate tests/cases from the reference model"
	@echo "make model-test     reference model self-test"
	@echo "make schedule       release-latency and bank-window proof"
	@echo "make bench          top-level testbench, every run, on the RTL"
	@echo "make flow-place     synthesis, floorplan and placement of gomelo_chip"
	@echo "make ci             what CI runs on every landing"
	@echo "make views          hand-off views of the chip in \$$(BUILD)/views"
	@echo "make signoff        full rebuild to GDS and the sign-off run"

-include model/cases.mk
-include tb/bench.mk
-include flow/flow.mk

lock:
	signoff lock

# Sign-off groups that need only the sources
signoff-ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-ci -j $(THREADS)

signoff-early: flow-place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_PLACED_ODB) --out $(BUILD)/signoff-early -j $(THREADS)

ci: model-test schedule topmetal2-space-test signoff-ci flow-place signoff-early check-floorplan

# The TopMetal2 space check (TM2.bR) on small layouts that it must pass or fail
.PHONY: topmetal2-space-test
topmetal2-space-test:
	$(PYTHON) scripts/topmetal2_space_test.py --work $(BUILD)/topmetal2-space-test

# The chip as signed off: the routed database after the scripted ECO stage
FINAL_RESULTS = $(ECO_RESULTS)
FINAL_NETLIST = $(FINAL_RESULTS)/6_final.v
FINAL_ODB = $(FINAL_RESULTS)/6_final.odb

# Seal ring and density fill, added to the GDS alone
FILL_KEEPOUT := $(shell awk '/^export CORE_AREA/ {x = $$6; y = $$7} /^export MONITOR_KEEPOUT/ {k = $$4} END {print x - k, y - k, x, y}' flow/config.mk)
FINISHED_GDS := $(BUILD)/fill/gomelo_chip.gds

$(FINISHED_GDS): $(FLOW_STAMPS)/eco.done scripts/finish_gds.py
	@mkdir -p $(dir $@)
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz -r scripts/finish_gds.py \
	  -rd input=$(FINAL_RESULTS)/6_final.gds -rd output=$@ -rd keepout="$(FILL_KEEPOUT)" -rd threads=4

include flow/views.mk

# Full rebuild to GDS, then sign-off, the checks that sign-off does not make,
# and the hand-off views. Each step runs whatever the one before found, and the
# target fails at the end if any of them failed. SIGNOFF_FLAGS=--record writes runs/signoff.csv anew.
SIGNOFF_FLAGS ?=

signoff: $(FINISHED_GDS)
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -D work=$(BUILD)/flow -D variant=$(ECO_VARIANT) -D fill=$(BUILD)/fill \
	  --out $(BUILD)/signoff/gomelo-$(ECO_VARIANT) -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory views || status=1; \
	exit $$status

# Every own check runs on the final database (the TopMetal2 space check on the
# finished GDS) as it stands, and the target fails
# at the end if any of them failed
OWN_CHECKS = \
  "scripts/scan_shift.sh $(FINAL_NETLIST)" \
  "scripts/four_state_reset.sh $(FINAL_NETLIST)" \
  "$(PYTHON) scripts/gated_flops.py $(FINAL_NETLIST) --top gomelo_chip" \
  "scripts/power_ratios.sh $(FINAL_ODB)" \
  "openroad -no_init -no_splash -exit -python scripts/check_floorplan.py $(FINAL_ODB) --floorplan $(FLOW_RESULTS)/2_floorplan.odb" \
  "$(PYTHON) scripts/topmetal2_space.py $(FINISHED_GDS) --markers $(BUILD)/topmetal2_space.lyrdb"

own-checks:
	@failed=0; \
	for check in $(OWN_CHECKS); do \
	  echo "== $$check"; \
	  $$check || { failed=$$((failed + 1)); echo "OWN CHECK FAILED: $$check"; }; \
	done; \
	for corner in slow fast; do \
	  echo "== clock report, $$corner corner"; \
	  ODB=$(FINAL_ODB) SPEF=$(FINAL_RESULTS)/6_final.spef CORNER=$$corner openroad -no_init -no_splash -exit scripts/clock_report.tcl || failed=$$((failed + 1)); \
	done; \
	echo "own checks failed: $$failed"; \
	test $$failed -eq 0
