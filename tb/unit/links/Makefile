# Unit benches of the links, resets, SPI, register file and MBIST controller

ROOT := $(abspath ../../..)
RTL := $(ROOT)/rtl
BUILD := $(ROOT)/build/links
BENCH_DIR := $(abspath .)

VERILATOR := verilator
VERILATOR_FLAGS := --binary --timing -j 1 --timescale 1ns/1ps --assert
LINT_FLAGS := --lint-only -Wall -Wno-UNUSEDPARAM

COMMON := $(RTL)/gomelo_pkg.sv $(RTL)/sync_2ff.sv $(RTL)/reset_sync.sv $(RTL)/clock_gate.sv $(BENCH_DIR)/sg13g2_slgcp_1.sv

BENCHES := tb_async_fifo tb_rx_link tb_tx_link tb_link_counters tb_spi_registers tb_counter_reads tb_mbist

UNITS := async_fifo reset_control link_counters rx_link tx_link spi_frontend register_file mbist_controller

tb_async_fifo_SOURCES := $(RTL)/async_fifo.sv
tb_rx_link_SOURCES := $(RTL)/reset_control.sv $(RTL)/rx_link.sv
tb_tx_link_SOURCES := $(RTL)/reset_control.sv $(RTL)/async_fifo.sv $(RTL)/rx_link.sv $(RTL)/tx_link.sv $(RTL)/link_counters.sv
tb_link_counters_SOURCES := $(RTL)/link_counters.sv
tb_spi_registers_SOURCES := $(RTL)/reset_control.sv $(RTL)/link_counters.sv $(RTL)/spi_frontend.sv $(RTL)/register_file.sv
tb_counter_reads_SOURCES := $(RTL)/reset_control.sv $(RTL)/link_counters.sv $(RTL)/spi_frontend.sv $(RTL)/register_file.sv
tb_mbist_SOURCES := $(RTL)/mbist_controller.sv

.PHONY: all lint clean $(BENCHES)

all: lint $(BENCHES)

lint:
	for unit in $(UNITS); do $(VERILATOR) $(LINT_FLAGS) --top-module $$unit $(COMMON) $(addprefix $(RTL)/,$(addsuffix .sv,$(UNITS))) || exit 1; done

$(BENCHES): %: $(BUILD)/%/Vtb
	cd $(BUILD)/$* && ./Vtb +verilator+quiet | grep -v ': Verilog \$$finish$$' | tee run.log
	@tail -n 1 $(BUILD)/$*/run.log | grep -q '^PASS'

.SECONDEXPANSION:
$(BUILD)/%/Vtb: $(BENCH_DIR)/%.sv $(COMMON) $$($$*_SOURCES)
	mkdir -p $(BUILD)/$*
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module $* --Mdir $(BUILD)/$* -o Vtb $(COMMON) $($*_SOURCES) $<

clean:
	rm -rf $(addprefix $(BUILD)/,$(BENCHES))
