# Lane partition: ORFS synthesis and the settings that our own stages read
export DESIGN_NAME = cir_lane
export DESIGN_NICKNAME = cir_lane
export PLATFORM = ihp-sg13g2

export PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export BUILD_DIR = $(PROJECT_ROOT)/build/cir_lane
export KIT_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export SRAM = RM_IHPSG13_1P_64x64_c2_bm_bist

# sources and constraints
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/cir_pkg.sv \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv)) \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/lane/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/flow/sdc/cir_lane_flow.sdc

# SRAM views: typical for synthesis, slow and fast for the stages
export ADDITIONAL_LEFS = $(KIT_SRAM)/lef/$(SRAM).lef
export ADDITIONAL_LIBS = $(KIT_SRAM)/lib/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_TYP_LIBS = $(KIT_SRAM)/lib/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_SLOW_LIBS = $(KIT_SRAM)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(KIT_SRAM)/lib/$(SRAM)_fast_1p32V_m55C.lib

# synthesis
# The RTL instantiates sg13g2_slgcp_1 itself, so it leaves the platform's
# list. The platform appends to the list, hence override.
override export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2
export SYNTH_HDL_FRONTEND = slang
# Source attributes are dropped because they hold the checkout's path,
# which made the netlist's text differ from one folder to another.
export SYNTH_REPEATABLE_BUILD = 1
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7518

# The accumulate adders sit behind the 5.4 ns SRAM read. Mapped with the rest,
# ABC relaxed them to near ripple carry (26 levels, 1.3 ns short after
# placement). Wrapped, every adder of 24 bits is mapped on its own as a
# Kogge-Stone prefix adder (11 levels). Note that ORFS then maps the whole
# design through abc_new with its speed script, so ABC_AREA no longer applies.
export SYNTH_WRAPPED_OPERATORS = 1
export SYNTH_WRAPPED_ADDERS = KOGGE_STONE

# layout stages
# Their settings live apart, so that a change to them leaves the synthesized
# netlist, which depends on this file, as it is.
include $(dir $(DESIGN_CONFIG))layout.mk
