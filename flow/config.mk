# ORFS synthesis of cahow_dfe on asap7

export PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))..)
export DESIGN_NAME = cahow_dfe
export DESIGN_NICKNAME = cahow_dfe
export PLATFORM = asap7

# sources
LANES ?= 4
VERILOG_FILES ?= $(shell $(PYTHON_EXE) $(PROJECT_ROOT)/flow/design_files.py $(PROJECT_ROOT))
export VERILOG_FILES
export SYNTH_HDL_FRONTEND = slang
export VERILOG_TOP_PARAMS = LANES $(LANES)
export SDC_FILE = $(PROJECT_ROOT)/constraints/cahow_dfe_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 813.8

# macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# libraries
# Setup is closed at the slow corner, so synthesis maps against it. The first
# Vt gives the flops, tie cells and clock gates.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT
export DFF_LIB_FILE = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# The stock full and half adder map is slower than ABC's own mapping at this
# clock, so it stays empty.
export ADDER_MAP_FILE =

# synthesis
export SYNTH_SCRIPT = $(PROJECT_ROOT)/flow/synth.tcl
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_AREA = 0
export SYNTH_CLOCK_GATE = ICGx1_ASAP7_75t_L ENA:CLK:GCLK
export SYNTH_CLOCK_GATE_MIN_BITS = 4
