# ORFS runs synthesis only. flow.mk passes RTL_DIR, REVISION_DEFINES and DONT_USE_CELLS.

export PLATFORM = asap7
export DESIGN_NAME = rotondo_hqs
export DESIGN_NICKNAME = rotondo_hqs

export VERILOG_FILES = $(sort $(wildcard $(RTL_DIR)/*.sv))
export SYNTH_HDL_FRONTEND = slang
export VERILOG_DEFINES = $(REVISION_DEFINES)
export SDC_FILE = $(abspath $(dir $(DESIGN_CONFIG))../constraints/rotondo_hqs_flow.sdc)
export ABC_CLOCK_PERIOD_IN_PS = 1111

# Libraries
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT

# The kit's SRAM views, typical only
export MACRO_MASTERS = fakeram_256x64 fakeram7_64x256 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach m,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(MACRO_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# Mapping
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# One module a netlist level, so the 64 slots synthesize once and keep their names
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_REPEATABLE_BUILD = 1
