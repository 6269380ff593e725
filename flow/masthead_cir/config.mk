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
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7518

# floorplan
# Margins, channel and spine as derived in the specification. The lane size
# is read from its abstract.
export REMOVE_ABC_BUFFERS = 1
export MARGIN_X = 30
export MARGIN_Y = 10
export CHANNEL = 60
export SPINE_WIDTH = 240
export LANE_HALO = 2
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export ROUTING_ADJUSTMENT = 0.3

# scan
# The spine's chains follow the lanes' 32 at the block's scan ports: 2,484
# core flops in five chains, 569 sample flops in two and 113 ring flops in one.
# The reset synchronizers are named *_reset, so their first stages need a
# pattern of their own.
export SCAN_FIRST_CHAIN = 32
export SCAN_MAX_LENGTH = 540
export SCAN_CHAIN_CLOCKS = clk_core clk_core clk_core clk_core clk_core clk_sample clk_sample clk_ring
export SCAN_FIRST_STAGES = *sync*stage1* *_reset.stage1*

# power grid
export TRUNK_SPINE = 40
export TRUNK_MARGIN = 10
export STRIPE_WIDTH = 10
export STRIPE_PITCH = 60
export TAP_LENGTH = 10

# placement
# The spine's rows are about 61% full. At 0.78 the placer packed the rotator
# and FIFO to 80% in the south half, and the clock tree's buffers then found
# no room there.
export PLACE_DENSITY = 0.66
export SETUP_SLACK_MARGIN = 0.0

# clock tree and routing
include $(dir $(DESIGN_CONFIG))finish.mk
