# Chip testbench on the RTL with Verilator

BENCH_DIR := build/bench

# The first twelve are sign-off's runs. The trial runs give the one-trial activity of scripts/power_ratios.sh --runs.
BENCH_RUNS := workload throughput idle one_trial one_trial_erasures shortened uncorrectable resets rx_stop reliability_sums registers mbist \
  trial0_alone trial1_alone trial2_alone trial3_alone \
  trial0_alone_workload trial1_alone_workload trial2_alone_workload trial3_alone_workload
BENCH_PERIOD_NS ?= 7.518
BENCH_THREADS ?= 4
BENCH_ARGS ?=

BENCH_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
BENCH_INC := $(shell python3 -c 'import json; print(" ".join("-I" + path for path in json.load(open("design.json"))["inc"] or []))' 2>/dev/null)
ifeq ($(strip $(BENCH_RTL)),)
BENCH_RTL := rtl/gomelo_pkg.sv $(filter-out rtl/gomelo_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif

BENCH_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_MODELS := $(sort $(wildcard tb/models/*.v tb/models/*.sv)) \
  $(BENCH_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(BENCH_SRAM)/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
  $(BENCH_SRAM)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  $(FLOW_HOME)/platforms/ihp-sg13g2/verilog/sg13g2_io.v

# The kit's pad models declare every pad pin inout, which Verilator rejects on an input port
BENCH_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-ASSIGNIN \
  --x-assign unique --x-initial unique -DFUNCTIONAL -j $(BENCH_THREADS)

.PHONY: bench extra-cases

$(BENCH_DIR)/obj/gomelo_tb: tb/gomelo_tb.sv $(BENCH_RTL) $(BENCH_MODELS)
	@mkdir -p $(BENCH_DIR)
	verilator $(BENCH_FLAGS) --top-module gomelo_tb --Mdir $(BENCH_DIR)/obj -o gomelo_tb $(BENCH_INC) $(BENCH_MODELS) $(BENCH_RTL) \
	  tb/gomelo_tb.sv > $(BENCH_DIR)/build.log 2>&1 || { grep -m 5 '%Error' $(BENCH_DIR)/build.log; exit 1; }

PYTHON ?= python3

# Words of the reliability_sums run, which reads them from tests/extra
extra-cases:
	$(PYTHON) tb/extra/make_extra_cases.py --out tests/extra

# A run passes when its last own line is BENCH PASS and it printed no BENCH FAIL or error
bench: $(BENCH_DIR)/obj/gomelo_tb
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/$$run.log; \
	  timeout 300 $(BENCH_DIR)/obj/gomelo_tb +test=$$run $(BENCH_ARGS) +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  last=$$(grep -v -e '^- ' -e '^FIGURE ' -e '^ *$$' $$log | tail -n 1); \
	  figures=$$(grep '^FIGURE ' $$log | cut -d' ' -f2- | tr '\n' ' '); \
	  seconds=$$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $$log); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' $$log; then \
	    echo "bench $$run: PASS ($${seconds:-?} s) $$figures"; \
	  else \
	    echo "bench $$run: FAIL, see $$log"; grep -m 3 -e 'BENCH FAIL' -e '%Error' -e '%Fatal' $$log; failed=1; \
	  fi; \
	done; \
	exit $$failed
