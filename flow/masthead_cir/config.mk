# Top level: ORFS synthesis and the settings that our own stages read
export DESIGN_NAME = masthead_cir
export DESIGN_NICKNAME = masthead_cir
export PLATFORM = ihp-sg13g2

export PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export BUILD_DIR = $(PROJECT_ROOT)/build/masthead_cir
export LANE_VIEWS ?= $(PROJECT_ROOT)/build/cir_lane/views

# sources and constraints
# The lane and its SRAM wrapper stay out, since the lane is a black box here
# whose ports come from its Liberty view.
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/cir_pkg.sv \
                       $(filter-out %/cir_sram.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv))) \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/spine/*.sv)) \
                       $(PROJECT_ROOT)/rtl/masthead_cir.sv
export SDC_FILE = $(PROJECT_ROOT)/flow/sdc/masthead_cir_flow.sdc

# lane views: typical for synthesis, slow and fast for the stages
export SYNTH_BLACKBOXES = cir_lane
export ADDITIONAL_LEFS = $(LANE_VIEWS)/cir_lane.lef
export ADDITIONAL_LIBS = $(LANE_VIEWS)/cir_lane_typ.lib
export ADDITIONAL_TYP_LIBS = $(LANE_VIEWS)/cir_lane_typ.lib
export ADDITIONAL_SLOW_LIBS = $(LANE_VIEWS)/cir_lane_slow.lib
export ADDITIONAL_FAST_LIBS = $(LANE_VIEWS)/cir_lane_fast.lib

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

# The detector's split adds and fit are ripple carry when ABC maps them with
# the rest: on the global-routed top of the spine's first rebuild the noise
# product's 17-bit high half took 5.1 ns of a 7.5 ns cycle and missed by
# 0.33 ns. Wrapped, each adder is mapped on its own as a Kogge-Stone prefix
# adder, as in the lane. ORFS then maps the whole design through abc_new with
# its speed script, so ABC_AREA no longer applies.
export SYNTH_WRAPPED_OPERATORS = 1
export SYNTH_WRAPPED_ADDERS = KOGGE_STONE

# layout stages
# Their settings live apart, so that a change to them leaves the synthesized
# netlist, which depends on this file, as it is.
include $(dir $(DESIGN_CONFIG))layout.mk
