# ORFS design configuration of gomelo_chip. flow.mk sets GOMELO_ROOT,
# GOMELO_RTL and NUM_CORES on the make command line.

export DESIGN_NAME = gomelo_chip
export DESIGN_NICKNAME = gomelo_chip
export PLATFORM = ihp-sg13g2

SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACROS = RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

# Sources
export VERILOG_FILES = $(GOMELO_RTL)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_CANONICALIZE_TCL = $(GOMELO_ROOT)/flow/synth_memories.tcl
export SDC_FILE = $(GOMELO_ROOT)/flow/gomelo_flow.sdc

# Libraries: the SRAMs' fast view is characterized at -55 C, the cells' at -40 C
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(MACROS),$(SRAM_DIR)/gds/$(macro).gds)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(PLATFORM_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(PLATFORM_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)

# Synthesis
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7518
export DONT_USE_CELLS = sg13g2_IOPad*
export REMOVE_ABC_BUFFERS = 1

# Floorplan, sized by size_floorplan.py from the scan-mapped netlist
export DIE_AREA = 0 0 1911 2302
export CORE_AREA = 370.08 366.66 1540.80 1927.80
export FOOTPRINT_TCL = $(GOMELO_ROOT)/flow/pad_ring.tcl
export DONT_BUFFER_PORTS = 1
export MAKE_TRACKS = $(GOMELO_ROOT)/flow/tracks.tcl
export FASTROUTE_TCL = $(GOMELO_ROOT)/flow/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export MONITOR_KEEPOUT = 350
export POST_FLOORPLAN_TCL = $(GOMELO_ROOT)/flow/keepout.tcl

# Scan: flops swapped before the grid (scan_replace fails once it exists),
# chains stitched by location after global placement
export PRE_MACRO_PLACE_TCL = $(GOMELO_ROOT)/flow/scan_flops.tcl
export POST_GLOBAL_PLACE_TCL = $(GOMELO_ROOT)/flow/scan_chains.tcl

# Banks
export BANK_CHANNEL = 180
export MACRO_PIN_HALO = 40
export MACRO_SIDE_HALO = 10
export BANK_GAP = 40
export MACRO_PLACEMENT_TCL = $(GOMELO_ROOT)/flow/macro_place.tcl
export TAPCELL_TCL = $(GOMELO_ROOT)/flow/rows.tcl
export PDN_TCL = $(GOMELO_ROOT)/flow/pdn.tcl

# Placement, clock tree and routing settings, kept apart so that a change
# there redoes the layout from placement and not synthesis
include $(GOMELO_ROOT)/flow/layout.mk
