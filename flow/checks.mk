# Project checks that sign-off does not make: scan shift, reset X and BIST on the final netlists

CHECKS_BUILD = $(PROJECT)/build/checks
CHECKS_THREADS ?= 3
SCAN_SHIFT = $(PYTHON) $(PROJECT)/scripts/scan_shift/scan_shift.py
RESET_X = $(PYTHON) $(PROJECT)/scripts/reset_x/reset_x.py

.PHONY: checks scan-shift-lane scan-shift-top reset-x checks-bad-inputs

checks:
	status=0; for check in scan-shift-lane scan-shift-top reset-x bist-netlist reset-crossings; do $(MAKE) --no-print-directory $$check || status=1; done; exit $$status

# Each level's final database, or its placed one until the level is routed.
# The databases are not prerequisites, so a check never starts the flow.
LANE_SCAN_DB ?= $(firstword $(wildcard $(LANE_FINAL)/6_final.odb) $(LANE_BUILD)/placed.odb)
TOP_SCAN_DB ?= $(firstword $(wildcard $(TOP_FINAL)/6_final.odb) $(TOP_BUILD)/placed.odb)

# scan shift
scan-shift-lane:
	$(SCAN_SHIFT) --top cir_lane --db $(LANE_SCAN_DB) --threads $(CHECKS_THREADS) \
	  --out $(CHECKS_BUILD)/scan_shift/cir_lane --report $(CHECKS_BUILD)/scan_shift_cir_lane.rpt

# The top runs with each lane instance as the lane's own netlist, so every
# chain is shifted end to end, through the lanes' chains too.
scan-shift-top:
	$(SCAN_SHIFT) --top masthead_cir --db $(TOP_SCAN_DB) --block-db $(LANE_SCAN_DB) --threads $(CHECKS_THREADS) \
	  --out $(CHECKS_BUILD)/scan_shift/masthead_cir --report $(CHECKS_BUILD)/scan_shift_masthead_cir.rpt

# control outputs after reset, four-state
reset-x:
	$(RESET_X) --out $(CHECKS_BUILD)/reset_x/rtl --report $(CHECKS_BUILD)/reset_x.rpt

# Both checks must fail on a bad input. For scan shift, the lane netlist has
# chain 3 cut at its 100th flop, or the scan enable of chain 5's 200th flop
# tied low, which the chain's tracing alone does not see. Test mode is also
# left in the wrong order, with test_mode falling while scan_en stays high
# until after the resets rise, or with the resets rising before test_mode
# falls. For reset X, the RTL has no reset of res_valid.
BREAK_CHAIN = $(PYTHON) $(PROJECT)/scripts/scan_shift/break_chain.py --top cir_lane \
  --netlist $(CHECKS_BUILD)/scan_shift/cir_lane/netlist.v

checks-bad-inputs: scan-shift-lane
	$(BREAK_CHAIN) --chain 3 --position 100 --fault cut --out $(CHECKS_BUILD)/bad/cut_chain.v
	! $(SCAN_SHIFT) --top cir_lane --netlist $(CHECKS_BUILD)/bad/cut_chain.v --threads $(CHECKS_THREADS) \
	  --out $(CHECKS_BUILD)/bad/scan_shift_cut --report $(CHECKS_BUILD)/bad/scan_shift_cut_chain.rpt
	$(BREAK_CHAIN) --chain 5 --position 200 --fault enable --out $(CHECKS_BUILD)/bad/enable_low.v
	! $(SCAN_SHIFT) --top cir_lane --netlist $(CHECKS_BUILD)/bad/enable_low.v --threads $(CHECKS_THREADS) \
	  --out $(CHECKS_BUILD)/bad/scan_shift_enable --report $(CHECKS_BUILD)/bad/scan_shift_enable_low.rpt
	! $(SCAN_SHIFT) --top cir_lane --netlist $(CHECKS_BUILD)/scan_shift/cir_lane/netlist.v --threads $(CHECKS_THREADS) \
	  --exit-order reset,test_mode,release,scan_en \
	  --out $(CHECKS_BUILD)/bad/scan_shift_enable_last --report $(CHECKS_BUILD)/bad/scan_shift_enable_last.rpt
	grep -q 'core reset .* FAIL: rises at' $(CHECKS_BUILD)/bad/scan_shift_enable_last.rpt
	! $(SCAN_SHIFT) --top cir_lane --netlist $(CHECKS_BUILD)/scan_shift/cir_lane/netlist.v --threads $(CHECKS_THREADS) \
	  --exit-order scan_en,reset,release,test_mode \
	  --out $(CHECKS_BUILD)/bad/scan_shift_resets_first --report $(CHECKS_BUILD)/bad/scan_shift_resets_first.rpt
	grep -q 'core reset .* FAIL: rises at' $(CHECKS_BUILD)/bad/scan_shift_resets_first.rpt
	! $(RESET_X) --drop-reset spine/cir_result_link.sv:res_valid \
	  --out $(CHECKS_BUILD)/bad/reset_x --report $(CHECKS_BUILD)/bad/reset_x_no_valid_reset.rpt

# Frame length limit above 4,096 (read as 4,096), a frame of 4,097 symbols with
# no sync_sfd. The run takes about 4.2 ms of simulated time, beyond the bench's
# budget, so it stands outside sign-off. FRAME_LIMIT_ROOT is the folder that the
# bench reads tests/cases from.
FRAME_LIMIT_BUILD ?= $(CHECKS_BUILD)/frame_limit
FRAME_LIMIT_ROOT ?= $(PROJECT)
FRAME_LIMIT_THREADS ?= 2
KIT_SRAM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
FRAME_LIMIT_MODELS = $(KIT_SRAM_MODELS)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
  $(KIT_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(PROJECT)/scripts/scan_shift/clock_gate.v
# the design as the top's sign-off names it
FRAME_LIMIT_RTL = $(PROJECT)/rtl/cir_pkg.sv $(wildcard $(PROJECT)/rtl/common/*.sv $(PROJECT)/rtl/lane/*.sv \
  $(PROJECT)/rtl/spine/*.sv) $(PROJECT)/rtl/masthead_cir.sv

.PHONY: frame-limit

frame-limit:
	mkdir -p $(FRAME_LIMIT_BUILD)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	  --top-module masthead_cir_tb -o bench --Mdir $(FRAME_LIMIT_BUILD)/obj -j $(FRAME_LIMIT_THREADS) \
	  -I$(PROJECT)/rtl $(FRAME_LIMIT_MODELS) $(FRAME_LIMIT_RTL) $(PROJECT)/tb/masthead_cir_tb.sv \
	  > $(FRAME_LIMIT_BUILD)/build.log 2>&1
	cd $(FRAME_LIMIT_ROOT) && $(FRAME_LIMIT_BUILD)/obj/bench +test=frame_limit +period_ns=7.518 \
	  > $(FRAME_LIMIT_BUILD)/run.log 2>&1 || true
	grep -v '^- ' $(FRAME_LIMIT_BUILD)/run.log | tail -3
	! grep -q 'BENCH FAIL\|%Error' $(FRAME_LIMIT_BUILD)/run.log
	test "$$(grep -v '^- ' $(FRAME_LIMIT_BUILD)/run.log | tail -1)" = "BENCH PASS"

# Memory BIST on the final netlists: the bench's bist run on the top's netlist
# with each lane instance as the lane's netlist, and no RTL but the package.
# The cells come from the kit's Liberty as scan shift reads them, since the
# kit's Verilog flop models did not take D under Verilator here.
BIST_NETLIST_BUILD ?= $(CHECKS_BUILD)/bist_netlist
BIST_NETLIST_THREADS ?= 3
BIST_NETLIST_SEED ?= 1
BIST_NETLIST_TOP ?= $(TOP_FINAL)/6_final.v
BIST_NETLIST_LANE ?= $(LANE_FINAL)/6_final.v
BIST_NETLIST = $(PYTHON) $(PROJECT)/scripts/bist_netlist/bist_netlist.py \
  --bench $(PROJECT)/tb/masthead_cir_tb.sv --package $(PROJECT)/rtl/cir_pkg.sv \
  $(addprefix --model ,$(FRAME_LIMIT_MODELS)) $(addprefix --rtl ,$(wildcard $(PROJECT)/rtl/*/)) \
  --root $(PROJECT) --threads $(BIST_NETLIST_THREADS) --seed $(BIST_NETLIST_SEED) --top-netlist $(BIST_NETLIST_TOP)

# The bad input is the lane netlist with bit 0 of one macro's BIST write data
# tied low, which the bist run must fail.
BIST_NETLIST_CUT = $(PYTHON) $(PROJECT)/scripts/bist_netlist/cut_pin.py

.PHONY: bist-netlist bist-netlist-bad-input

bist-netlist:
	$(BIST_NETLIST) --lane-netlist $(BIST_NETLIST_LANE) \
	  --out $(BIST_NETLIST_BUILD)/good --report $(BIST_NETLIST_BUILD)/bist_netlist.rpt

bist-netlist-bad-input:
	$(BIST_NETLIST_CUT) --netlist $(BIST_NETLIST_LANE) --instance 'u_sram_a_even.u_macro' --pin A_BIST_DIN \
	  --bit 0 --value 0 --out $(BIST_NETLIST_BUILD)/bad/lane_cut_bist_din.v
	! $(BIST_NETLIST) --lane-netlist $(BIST_NETLIST_BUILD)/bad/lane_cut_bist_din.v \
	  --out $(BIST_NETLIST_BUILD)/bad --report $(BIST_NETLIST_BUILD)/bist_netlist_cut_bist_din.rpt
	grep -q '^BENCH FAIL' $(BIST_NETLIST_BUILD)/bad/run.log

# strict antenna probe
# The kit's antenna deck without diode credit, which shows what the lanes'
# abstract hides at the top. It takes about 25 minutes on the top's GDS, so it
# stands apart from the stages. Any ratio of 200 or more fails it.
ANTENNA_STRICT_GDS ?= $(TOP_FINAL)/6_final.gds
ANTENNA_STRICT_OUT ?= $(PROJECT)/build/checks/antenna_strict
ANTENNA_DECKS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

.PHONY: antenna-strict
antenna-strict:
	$(PYTHON) $(PROJECT)/scripts/antenna_strict/antenna_strict.py --gds $(ANTENNA_STRICT_GDS) --top masthead_cir \
	  --decks $(ANTENNA_DECKS) --out $(ANTENNA_STRICT_OUT) --limit 200 --threads 1

# reset crossings
# Every register, latch, clock gate and macro that a reset's assertion reaches
# on its data side in the functional mode, on the final netlists. The top runs
# with each lane instance as the lane's own netlist. The lane's resets come
# from the spine's synchronizers, so each is given its synchronizer's clock.
# Crossings that were reviewed stand with their reasons in reviewed.toml.
RESET_CROSSINGS_BUILD ?= $(CHECKS_BUILD)/reset_crossings
RESET_CROSSINGS_LANE ?= $(LANE_FINAL)/6_final.v
RESET_CROSSINGS_TOP ?= $(TOP_FINAL)/6_final.v
RESET_CROSSINGS_LIBS = $(CELL_LIBS)/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_LIBS)/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib
RESET_CROSSINGS_SCRIPTS = $(PROJECT)/scripts/reset_crossings
RESET_CROSSINGS = $(PYTHON) $(RESET_CROSSINGS_SCRIPTS)/reset_crossings.py $(addprefix --liberty ,$(RESET_CROSSINGS_LIBS)) \
  --constant test_mode=0 --constant scan_en=0 --reviewed $(RESET_CROSSINGS_SCRIPTS)/reviewed.toml
RESET_CROSSINGS_LANE_RUN = $(RESET_CROSSINGS) --top cir_lane --netlist $(RESET_CROSSINGS_LANE) \
  --reset rst_core_n=clk_core --reset rst_ring_n=clk_ring
RESET_CROSSINGS_TOP_RUN = $(RESET_CROSSINGS) --top masthead_cir --block cir_lane=$(RESET_CROSSINGS_LANE) \
  --reset rst_core_n --reset rst_sample_n --reset rst_ring_n

.PHONY: reset-crossings reset-crossings-bad-input

reset-crossings:
	status=0; \
	$(RESET_CROSSINGS_LANE_RUN) --out $(RESET_CROSSINGS_BUILD)/cir_lane --report $(RESET_CROSSINGS_BUILD)/cir_lane.rpt || status=1; \
	$(RESET_CROSSINGS_TOP_RUN) --netlist $(RESET_CROSSINGS_TOP) \
	  --out $(RESET_CROSSINGS_BUILD)/masthead_cir --report $(RESET_CROSSINGS_BUILD)/masthead_cir.rpt || status=1; \
	exit $$status

# The bad input is the spine before the sample reset's view in the core was
# made synchronous (2ae8782, with its ECO patch), synthesized here with the
# lanes as black boxes. Its FIFO read side is cleared part way through a core
# cycle, so read_ready must show up in the paths into registers that only the
# core reset clears, and the reviewed entries of the new status snapshot
# match nothing. A missing netlist and a reviewed list that does not parse
# must stop the check.
RESET_CROSSINGS_BAD = $(RESET_CROSSINGS_BUILD)/bad
RESET_CROSSINGS_OLD_SPINE ?= 2ae8782

reset-crossings-bad-input:
	rm -rf $(RESET_CROSSINGS_BAD)
	mkdir -p $(RESET_CROSSINGS_BAD)/old
	git -C $(PROJECT) archive $(RESET_CROSSINGS_OLD_SPINE) rtl eco | tar -x -C $(RESET_CROSSINGS_BAD)/old
	for patch in $(RESET_CROSSINGS_BAD)/old/eco/*.patch; do patch -p1 -s -d $(RESET_CROSSINGS_BAD)/old < $$patch || exit 1; done
	SYNTH_RTL=$(RESET_CROSSINGS_BAD)/old/rtl SYNTH_NETLIST=$(RESET_CROSSINGS_BAD)/old_spine.v \
	  SYNTH_LIBERTY=$(CELL_LIBS)/sg13g2_stdcell_typ_1p20V_25C.lib \
	  SYNTH_SRAM_LIBERTY=$(SRAM_LIBS)/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib \
	  yosys -q -c $(RESET_CROSSINGS_SCRIPTS)/synth_top.tcl > $(RESET_CROSSINGS_BAD)/synth.log 2>&1
	! $(RESET_CROSSINGS_TOP_RUN) --netlist $(RESET_CROSSINGS_BAD)/old_spine.v \
	  --out $(RESET_CROSSINGS_BAD)/old_spine --report $(RESET_CROSSINGS_BAD)/old_spine.rpt > $(RESET_CROSSINGS_BAD)/old_spine.log
	grep -E '^(rst_|RESET CROSSINGS)' $(RESET_CROSSINGS_BAD)/old_spine.rpt
	grep -A1 '^FINDING rst_sample_n: u_spine.u_frame.taking' $(RESET_CROSSINGS_BAD)/old_spine.rpt | grep -q 'from u_spine.u_fifo.read_ready'
	grep -q '^UNUSED reviewed entry' $(RESET_CROSSINGS_BAD)/old_spine.rpt
	grep -q '^RESET CROSSINGS FAIL' $(RESET_CROSSINGS_BAD)/old_spine.rpt
	! $(RESET_CROSSINGS_TOP_RUN) --netlist $(RESET_CROSSINGS_BAD)/no_such.v \
	  --out $(RESET_CROSSINGS_BAD)/missing --report $(RESET_CROSSINGS_BAD)/missing.rpt > /dev/null
	grep -q '^RESET CROSSINGS ERROR' $(RESET_CROSSINGS_BAD)/missing.rpt
	printf '[[crossing]]\nlevel = "masthead_cir"\nreset = rst_core_n\n' > $(RESET_CROSSINGS_BAD)/unparsed.toml
	! $(RESET_CROSSINGS_TOP_RUN) --netlist $(RESET_CROSSINGS_BAD)/old_spine.v --reviewed $(RESET_CROSSINGS_BAD)/unparsed.toml \
	  --out $(RESET_CROSSINGS_BAD)/unparsed --report $(RESET_CROSSINGS_BAD)/unparsed.rpt > /dev/null
	grep -q '^RESET CROSSINGS ERROR' $(RESET_CROSSINGS_BAD)/unparsed.rpt
