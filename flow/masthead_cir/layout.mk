# Top level: settings of our own layout stages, by stage

# floorplan
# Margins, channel and spine as derived in the specification. The lane size
# is read from its abstract.
export REMOVE_ABC_BUFFERS = 1
export MARGIN_X = 30
export MARGIN_Y = 10
export CHANNEL = 60
# The spine carries every top-level wire between the lanes, the pins and its
# units, and the lanes own Metal1 to Metal5 over their area. At 240 um the
# cells fitted at 61%, but a global route overflowed 78,000 times, mostly
# upright on Metal2 and Metal3, so the spine takes half as many tracks again.
export SPINE_WIDTH = 360
export LANE_HALO = 2
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export ROUTING_ADJUSTMENT = 0.3

# scan
# The spine's chains follow the lanes' 32 at the block's scan ports: 2,719
# core flops in five chains, 610 sample flops in two and 113 ring flops in one.
# The registered threshold compare took the core flops past 5 x 540, and the
# 41 spare flops and their clock enable take them to 2,761, up to 553 a chain.
# The spine's chains therefore use 560 of the 600 that a chain may hold.
# The reset synchronizers are named *_reset, so their first stages need a
# pattern of their own.
export SCAN_FIRST_CHAIN = 32
export SCAN_MAX_LENGTH = 560
export SCAN_CHAIN_CLOCKS = clk_core clk_core clk_core clk_core clk_core clk_sample clk_sample clk_ring
export SCAN_FIRST_STAGES = *sync*stage1* *_reset.stage1*

# power grid
export TRUNK_SPINE = 40
export TRUNK_MARGIN = 10
export STRIPE_WIDTH = 10
export STRIPE_PITCH = 60
export TAP_LENGTH = 10

# spare cells
# 2% of release 1.2.2's 503,287 um2 of standard cells at the top is 10,066 um2.
# A cluster is 249 um2, and the spare clock gate and its enable flop take 102 um2.
export SPARE_CLUSTERS = 41
# Registers within 150 um of a cluster in the routed level. Legalization and
# repair move cells after this stage, so the placement keeps 10 um in hand.
export SPARE_REACH = 140
# The spare clock gate hangs on the free clk_core. Below the rotator's gate
# the tree gave that branch no delay buffers at all, and the spine's clock
# cut stopped (FLW-0073). On the free clock a trial top's idle power read
# 13.068 mW, against release 1.2.2's 13.065 mW.
export SPARE_CLOCK_PARENT = clk_core

# placement
# The 360 um spine's rows are about 41% full. A target near the fill spreads
# the units evenly over the height; at 0.78 and 0.66 in a 240 um spine the
# placer had packed the south third, with the FIFO, rotator, frame control
# and ring segment, to 77% to 83% against 45% to 50% in the north.
export PLACE_DENSITY = 0.50
# The sample capture sits in a box at the west channel mouth, about as dense
# as the rest of the spine.
export SAMPLE_BOX_WIDTH = 100
export SAMPLE_BOX_DENSITY = 0.35
export OUTPUT_BUFFER = sg13g2_buf_4
# Setup reads about 0.6 ns worse at global route than after the tree, and
# repair on the routed top crashes, so repair keeps a margin.
export SETUP_SLACK_MARGIN = 0.2
# percent
export ELECTRICAL_MARGIN = 25

# clock tree and routing
include $(dir $(DESIGN_CONFIG))finish.mk
