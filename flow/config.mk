# ===========================================================================
# config.mk : synthesis settings for ctcdec
# ===========================================================================

PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME     = ctcdec
export DESIGN_NICKNAME = ctcdec
export PLATFORM        = ihp-sg13g2
export WORK_HOME      ?= $(PROJECT)/build/flow
export NUM_CORES      ?= 8

# Sources
# Packages must come first, the order of the rest is free.
RTL_PACKAGES  = $(sort $(wildcard $(PROJECT)/rtl/*_pkg.sv))
RTL_MODULES   = $(sort $(filter-out $(RTL_PACKAGES),$(wildcard $(PROJECT)/rtl/*.sv)))
export VERILOG_FILES ?= $(RTL_PACKAGES) $(RTL_MODULES)
export SDC_FILE       = $(PROJECT)/constraints/func.sdc
export SYNTH_HDL_FRONTEND = slang

# Libraries
SRAM_DIR   = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
PLATFORM_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
SRAM_KINDS = RM_IHPSG13_2P_256x32_c2_bm_bist \
             RM_IHPSG13_1P_512x64_c2_bm_bist \
             RM_IHPSG13_1P_1024x32_c2_bm_bist \
             RM_IHPSG13_1P_1024x16_c2_bm_bist

export ADDITIONAL_LEFS = $(foreach kind,$(SRAM_KINDS),$(SRAM_DIR)/lef/$(kind).lef) \
                         $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_io.lef \
                         $(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef
export ADDITIONAL_LIBS = $(foreach kind,$(SRAM_KINDS),$(SRAM_DIR)/lib/$(kind)_slow_1p08V_125C.lib) \
                         $(PLATFORM_LIB)/sg13g2_io_slow_1p08V_3p0V_125C.lib

# ABC maps against the slow corner, the corner that sign-off times setup at.
export LIB_FILES = $(PLATFORM_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_LIBS)

# Synthesis
# ABC_AREA maps faster logic on this kit than the speed script does. The
# generic ABC pass inside Yosys's own synth script is skipped (-noabc): on
# the flat core it ran over 18 minutes, and the mapping pass that follows
# optimizes the logic again. The pads are kept out of ABC, which otherwise
# uses input pads as buffers.
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 9615
# State machines keep the RTL's encoding (-nofsm): re-encoded one-hot under
# the RTL's bit names, 697 registers did not pair with the RTL in the rtl
# check of runs 20, 22 and 23. The hook keeps the registers that synthesis
# merged with an equal copy.
export SYNTH_ARGS             = -noabc -nofsm
export SYNTH_CANONICALIZE_TCL = $(PROJECT)/flow/synth_keep.tcl
export SYNTH_HIERARCHICAL     = 0
export SYNTH_REPEATABLE_BUILD = 1
export DONT_USE_CELLS        += sg13g2_IOPad*
