# hydrangea synthesis settings for ORFS

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
DESIGN_JSON ?= $(PROJECT_DIR)/design.json

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = hydrangea
export DESIGN_NICKNAME = hydrangea

# design sources, in design.json's order
export VERILOG_FILES = $(shell cd $(PROJECT_DIR) && $(PYTHON_EXE) -c \
  "import json, os; print(' '.join(os.path.abspath(f) for f in json.load(open('$(DESIGN_JSON)'))['files']))")
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export SYNTH_HDL_FRONTEND = slang

# SRAM and pad views
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACROS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
IO_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2

export ADDITIONAL_LEFS = $(foreach m,$(MACROS),$(SRAM_DIR)/lef/$(m).lef) \
  $(IO_DIR)/lef/sg13g2_io.lef $(IO_DIR)/lef/bondpad_70x70.lef
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib) \
  $(IO_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
export ADDITIONAL_FAST_LIBS = $(foreach m,$(MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib) \
  $(IO_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
export ADDITIONAL_TYP_LIBS = $(foreach m,$(MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib) \
  $(IO_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
export ADDITIONAL_GDS = $(foreach m,$(MACROS),$(SRAM_DIR)/gds/$(m).gds) \
  $(IO_DIR)/gds/sg13g2_io.gds $(IO_DIR)/gds/bondpad_70x70.gds

# corners
# Synthesis maps against the slow corner, where the core clock is judged.
export CORNERS = slow fast
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)
export LIB_FILES = $(SLOW_LIB_FILES)

# synthesis
# Sign-off holds the netlist to 135,000 cells, 1.5 times the specification's
# 90,000, counting every mapped cell but the SRAMs, buffers (signal pads
# among them) and ties, so inverters, clock gates and flops count. The area
# script (ABC_AREA = 1) maps for delay with map -B 0.9 and gave 114,520 such
# cells, 12,600 of them inverters. The speed script maps by area flow (&nf)
# between restructuring passes and gave 92,724, with 3,400 inverters, and
# its placement met clk_core 1.25 ns closer.
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 8333
export REMOVE_ABC_BUFFERS = 1

# Keep only the units of the architecture as modules (flow/synth_units.tcl),
# so that their cells carry the unit's path for the slice regions and the
# counts by unit. The size threshold is set out of reach: at 400 it kept 48
# module instances, down to single FIFOs and SRAM wrappers, and their
# boundaries cost about 5% more cells.
export SYNTH_HIERARCHICAL = 1
export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/synth_units.tcl
export SYNTH_MINIMUM_KEEP_SIZE = 1000000000
export SYNTH_MEMORY_MAX_BITS = 4096

# Map adders with Yosys's own carry lookahead. Naming it as the extra map
# replaces the platform's Kogge-Stone map, which cost 2 to 3% more cells.
export SYNTH_OPERATIONS_ARGS = -extra-map +/techmap.v

# Keep the pad cells out of mapping, or ABC uses input pads as buffers.
export DONT_USE_CELLS += sg13g2_IOPad*

export NUM_CORES = 8
