# Release 1.3.1: metal-only ECOs on release 1.3's routed levels

# ECO RTL
# Release 1.3's RTL stays in rtl/, so make still rebuilds the base from it.
# The ECO's RTL changes are patches in eco/, applied to a copy.
ECO_BUILD = $(PROJECT)/build/eco
ECO_RTL = $(ECO_BUILD)/rtl
ECO_PATCHES = $(sort $(wildcard $(PROJECT)/eco/*.patch))

.PHONY: eco-rtl lane-eco-metal lane-eco-gds lane-eco-views lane-pin-antenna top-eco-synth top-eco-metal top-eco-gds top-eco-views

eco-rtl: $(ECO_RTL)/.patched

$(ECO_RTL)/.patched: $(call sources,eco-rtl,$(wildcard $(PROJECT)/rtl/*.sv $(PROJECT)/rtl/*/*.sv) $(ECO_PATCHES))
	rm -rf $(ECO_RTL)
	mkdir -p $(ECO_BUILD)
	cp -r $(PROJECT)/rtl $(ECO_RTL)
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_BUILD) < $$patch || exit 1; done
	touch $@

# one metal-only stage on a routed level: $(call eco_metal,ORFS command,start,edits)
ECO_METAL = $(FLOW_ROOT)/common/eco_metal.tcl
LEVEL_ANTENNA = $(FLOW_ROOT)/common/level_antenna.tcl
ECO_SPARE_REACH = 150
# Spare diodes are few, so the stage's margin only covers the gate's own
# Metal1 that OpenROAD's ratio leaves out (0.95 of 200 on release 1.3's worst
# gate), with room for the router's changes.
ECO_ANTENNA_MARGIN = 5
eco_metal = $(call stage,$(1),$(ECO_METAL),10_eco_metal) ECO_START=$(2) ECO_EDITS=$(3) \
  ECO_SPARE_REACH=$(ECO_SPARE_REACH) ECO_ANTENNA_MARGIN=$(ECO_ANTENNA_MARGIN) PYTHON=$(PYTHON)

# lane: faster pins on the thinnest path
LANE_ECO_BUILD = $(PROJECT)/build/cir_lane_eco
LANE_ECO_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(LANE_CONFIG) \
  WORK_HOME=$(LANE_ECO_BUILD)/orfs BUILD_DIR=$(LANE_ECO_BUILD) NUM_CORES=$(FLOW_CORES)
LANE_ECO_EDITS = $(FLOW_ROOT)/cir_lane/eco_timing.tcl

$(LANE_ECO_BUILD)/final/6_final.odb: $(LANE_BUILD)/final/6_final.odb \
  $(call sources,lane-eco-metal,$(ECO_METAL) $(LANE_ECO_EDITS) $(FLOW_ROOT)/common/spef_swap.py $(FLOW_COMMON))
	$(call eco_metal,$(LANE_ECO_ORFS),$<,$(LANE_ECO_EDITS))

# ORFS merges the kit's cell and SRAM layouts into the ECO's DEF, in the
# ECO's own work folder.
$(LANE_ECO_BUILD)/final/6_final.gds: $(LANE_ECO_BUILD)/final/6_final.odb
	$(LANE_ECO_ORFS) do-gds
	cp $(LANE_ECO_BUILD)/orfs/results/ihp-sg13g2/cir_lane/base/6_final.gds $@

LANE_ECO_VIEWS = $(LANE_ECO_BUILD)/views
$(LANE_ECO_VIEWS)/cir_lane_%.lib: $(LANE_ECO_BUILD)/final/6_final.odb \
  $(call sources,lane-eco-views,$(FLOW_ROOT)/common/views.tcl $(FLOW_ROOT)/sdc/cir_lane_views.sdc)
	$(call stage,$(LANE_ECO_ORFS),$(FLOW_ROOT)/common/views.tcl,views_$*) VIEW_CORNER=$* VIEW_DIR=$(@D)

$(LANE_ECO_VIEWS)/cir_lane.lef $(LANE_ECO_VIEWS)/cir_lane.v: $(LANE_ECO_VIEWS)/cir_lane_slow.lib

lane-eco-metal: $(LANE_ECO_BUILD)/final/6_final.odb
lane-eco-gds: $(LANE_ECO_BUILD)/final/6_final.gds
lane-eco-views: $(foreach view,cir_lane.lef cir_lane_slow.lib cir_lane_typ.lib cir_lane_fast.lib,$(LANE_ECO_VIEWS)/$(view))
lane-pin-antenna: $(LANE_PIN_ANTENNA)

# top: the hold latch on the lanes' ring reset (design review D10)
# The top times and merges the ECO'd lane. Its pins are frozen, so the top's
# base, built on release 1.3's lane, stands.
TOP_ECO_BUILD = $(PROJECT)/build/masthead_cir_eco
TOP_ECO_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_CONFIG) \
  WORK_HOME=$(TOP_ECO_BUILD)/orfs BUILD_DIR=$(TOP_ECO_BUILD) NUM_CORES=$(FLOW_CORES) \
  LANE_VIEWS=$(LANE_ECO_VIEWS) ADDITIONAL_GDS=$(LANE_ECO_BUILD)/final/6_final.gds
TOP_ECO_EDITS = $(FLOW_ROOT)/masthead_cir/eco_ring_hold.tcl
TOP_ECO_SDC = $(FLOW_ROOT)/masthead_cir/eco_ring_hold.sdc

# synthesis of the fixed RTL, which equivalence compares the ECO with
# The hold latch is two kit cells in the RTL already, and ABC's mapping
# crashes on its loop, so synthesis takes its module as a black box and the
# module's own netlist, written by Yosys from the RTL, is appended.
TOP_ECO_VERILOG = $(ECO_RTL)/cir_pkg.sv \
  $(filter-out %/cir_sram.sv,$(addprefix $(ECO_RTL)/common/,$(notdir $(sort $(wildcard $(PROJECT)/rtl/common/*.sv))) cir_reset_hold.sv)) \
  $(addprefix $(ECO_RTL)/spine/,$(notdir $(sort $(wildcard $(PROJECT)/rtl/spine/*.sv)))) \
  $(ECO_RTL)/masthead_cir.sv
TOP_ECO_NETLIST = $(TOP_ECO_BUILD)/orfs/results/ihp-sg13g2/masthead_cir/base/1_2_yosys.v
TOP_ECO_CANONICAL = $(TOP_ECO_BUILD)/orfs/results/ihp-sg13g2/masthead_cir/base/1_1_yosys_canonicalize.rtlil
KIT_TYP_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib

$(TOP_ECO_BUILD)/synth/1_synth.v: $(ECO_RTL)/.patched $(LANE_ABSTRACT) $(call sources,top-eco-synth,$(TOP_CONFIG))
	rm -f $(TOP_ECO_NETLIST) $(TOP_ECO_CANONICAL)
	$(TOP_ECO_ORFS) VERILOG_FILES="$(TOP_ECO_VERILOG)" SYNTH_BLACKBOXES="cir_lane cir_reset_hold" \
	  LANE_VIEWS=$(LANE_VIEWS) $(TOP_ECO_NETLIST)
	mkdir -p $(@D)
	yosys -q -p "read_liberty -lib $(KIT_TYP_LIB); read_slang $(ECO_RTL)/common/cir_reset_hold.sv --top cir_reset_hold; \
	  write_verilog -noattr $(@D)/cir_reset_hold.v"
	cat $(TOP_ECO_NETLIST) $(@D)/cir_reset_hold.v > $@

# The lanes' wires from each input pin to its gates, which the top's antenna
# check cannot see in the abstract
LANE_PIN_ANTENNA = $(LANE_ECO_VIEWS)/cir_lane_antenna.txt
$(LANE_PIN_ANTENNA): $(LANE_ECO_BUILD)/final/6_final.odb $(call sources,lane-pin-antenna,$(FLOW_ROOT)/common/pin_antenna.tcl)
	$(call stage,$(LANE_ECO_ORFS),$(FLOW_ROOT)/common/pin_antenna.tcl,pin_antenna) PIN_ANTENNA_TABLE=$@

$(TOP_ECO_BUILD)/final/6_final.odb: $(TOP_BUILD)/final/6_final.odb $(LANE_ECO_VIEWS)/cir_lane_slow.lib $(LANE_PIN_ANTENNA) \
  $(call sources,top-eco-metal,$(ECO_METAL) $(LEVEL_ANTENNA) $(TOP_ECO_EDITS) $(TOP_ECO_SDC) $(FLOW_COMMON))
	$(call eco_metal,$(TOP_ECO_ORFS),$<,$(TOP_ECO_EDITS)) ECO_SDC=$(TOP_ECO_SDC) ECO_BLOCK_ANTENNA="cir_lane $(LANE_PIN_ANTENNA)"

# Bad inputs of the pin table's reader: a table without the row of
# acc_q[2], and one with a line that does not parse. The lane's own table
# must be read, and each bad one must stop the reader.
LEVEL_ANTENNA_BAD = $(ECO_BUILD)/level_antenna_bad
.PHONY: level-antenna-bad-input
level-antenna-bad-input: $(LANE_PIN_ANTENNA)
	rm -rf $(LEVEL_ANTENNA_BAD)
	mkdir -p $(LEVEL_ANTENNA_BAD)
	grep -v '^acc_q\[2\] ' $(LANE_PIN_ANTENNA) > $(LEVEL_ANTENNA_BAD)/missing_row.txt
	cp $(LANE_PIN_ANTENNA) $(LEVEL_ANTENNA_BAD)/unread_line.txt
	echo 'acc_q[3] hold9913/A 0.1092 Metal3 12.5' >> $(LEVEL_ANTENNA_BAD)/unread_line.txt
	echo 'read_db $(TOP_ECO_BUILD)/final/6_final.odb; set ::block [ord::get_db_block]; source $(LEVEL_ANTENNA)' \
	  > $(LEVEL_ANTENNA_BAD)/read.tcl
	ADDITIONAL_LEFS=$(LANE_ECO_VIEWS)/cir_lane.lef ECO_BLOCK_ANTENNA="cir_lane $(LANE_PIN_ANTENNA)" \
	  openroad -exit -no_init -no_splash $(LEVEL_ANTENNA_BAD)/read.tcl > $(LEVEL_ANTENNA_BAD)/table.log 2>&1
	grep -q FLW-0182 $(LEVEL_ANTENNA_BAD)/table.log
	for case in missing_row:FLW-0183 unread_line:FLW-0180; do \
	  table=$${case%%:*}; message=$${case##*:}; \
	  ! ADDITIONAL_LEFS=$(LANE_ECO_VIEWS)/cir_lane.lef ECO_BLOCK_ANTENNA="cir_lane $(LEVEL_ANTENNA_BAD)/$$table.txt" \
	    openroad -exit -no_init -no_splash $(LEVEL_ANTENNA_BAD)/read.tcl > $(LEVEL_ANTENNA_BAD)/$$table.log 2>&1 || exit 1; \
	  grep -q "$$message" $(LEVEL_ANTENNA_BAD)/$$table.log || exit 1; \
	  echo "$$table: stopped with $$message"; \
	done

$(TOP_ECO_BUILD)/final/6_final.gds: $(TOP_ECO_BUILD)/final/6_final.odb $(LANE_ECO_BUILD)/final/6_final.gds
	$(TOP_ECO_ORFS) do-gds
	cp $(TOP_ECO_BUILD)/orfs/results/ihp-sg13g2/masthead_cir/base/6_final.gds $@

TOP_ECO_VIEWS = $(TOP_ECO_BUILD)/views
$(TOP_ECO_VIEWS)/masthead_cir_%.lib: $(TOP_ECO_BUILD)/final/6_final.odb \
  $(call sources,top-eco-views,$(FLOW_ROOT)/common/views.tcl $(FLOW_ROOT)/sdc/masthead_cir_views.sdc)
	$(call stage,$(TOP_ECO_ORFS),$(FLOW_ROOT)/common/views.tcl,views_$*) VIEW_CORNER=$* VIEW_DIR=$(@D)

$(TOP_ECO_VIEWS)/masthead_cir.lef $(TOP_ECO_VIEWS)/masthead_cir.v: $(TOP_ECO_VIEWS)/masthead_cir_slow.lib

top-eco-synth: $(TOP_ECO_BUILD)/synth/1_synth.v
top-eco-metal: $(TOP_ECO_BUILD)/final/6_final.odb
top-eco-gds: $(TOP_ECO_BUILD)/final/6_final.gds
top-eco-views: $(foreach view,masthead_cir.lef masthead_cir_slow.lib masthead_cir_typ.lib masthead_cir_fast.lib,$(TOP_ECO_VIEWS)/$(view))

# The levels as signed off and handed over
LANE_FINAL = $(LANE_ECO_BUILD)/final
LANE_RELEASE_VIEWS = $(LANE_ECO_VIEWS)
TOP_FINAL = $(TOP_ECO_BUILD)/final
TOP_RELEASE_VIEWS = $(TOP_ECO_VIEWS)
