# Top level: the lane abstract, ORFS synthesis, then our own OpenROAD stages

TOP_CONFIG = $(FLOW_ROOT)/masthead_cir/config.mk
TOP_BUILD = $(PROJECT)/build/masthead_cir
TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_CONFIG) \
  WORK_HOME=$(TOP_BUILD)/orfs BUILD_DIR=$(TOP_BUILD) NUM_CORES=$(FLOW_CORES)
TOP_NETLIST = $(TOP_BUILD)/orfs/results/ihp-sg13g2/masthead_cir/base/1_2_yosys.v
TOP_SDC = $(wildcard $(FLOW_ROOT)/sdc/masthead_cir_*.sdc)
TOP_SCRIPTS = $(FLOW_ROOT)/masthead_cir

LANE_VIEWS = $(LANE_BUILD)/views
LANE_ABSTRACT = $(LANE_VIEWS)/cir_lane.lef $(foreach corner,slow typ fast,$(LANE_VIEWS)/cir_lane_$(corner).lib)

.PHONY: lane-abstract top-synth top-floorplan top-scan top-pdn top-place

# lane abstract
# One openroad session for each corner, each with only its own Liberty loaded.
# The LEF comes with the slow view.
lane-abstract: $(LANE_ABSTRACT)

$(LANE_VIEWS)/cir_lane_%.lib: $(LANE_BUILD)/placed.odb $(TOP_SCRIPTS)/lane_abstract.tcl $(TOP_SCRIPTS)/lane_abstract.sdc
	$(call stage,$(LANE_ORFS),$(TOP_SCRIPTS)/lane_abstract.tcl,lane_abstract_$*) VIEW_CORNER=$*

$(LANE_VIEWS)/cir_lane.lef: $(LANE_VIEWS)/cir_lane_slow.lib

# top synthesis
# ORFS runs up to its netlist, with cir_lane as a black box.
top-synth: $(TOP_BUILD)/synth/1_synth.v

$(TOP_BUILD)/synth/1_synth.v: $(wildcard $(PROJECT)/rtl/*.sv $(PROJECT)/rtl/common/*.sv $(PROJECT)/rtl/spine/*.sv) $(TOP_CONFIG) $(LANE_ABSTRACT)
	rm -f $(TOP_NETLIST)
	$(TOP_ORFS) $(TOP_NETLIST)
	mkdir -p $(@D)
	cp $(TOP_NETLIST) $@

# top stages
$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/synth/1_synth.v $(TOP_SCRIPTS)/floorplan.tcl $(FLOW_COMMON) $(TOP_SDC) $(LANE_ABSTRACT)
	$(call stage,$(TOP_ORFS),$(TOP_SCRIPTS)/floorplan.tcl,2_floorplan)

$(TOP_BUILD)/scan.odb: $(TOP_BUILD)/floorplan.odb $(TOP_SCRIPTS)/scan.tcl
	$(call stage,$(TOP_ORFS),$(TOP_SCRIPTS)/scan.tcl,3_scan)

$(TOP_BUILD)/pdn.odb: $(TOP_BUILD)/scan.odb $(TOP_SCRIPTS)/pdn.tcl
	$(call stage,$(TOP_ORFS),$(TOP_SCRIPTS)/pdn.tcl,4_pdn)

$(TOP_BUILD)/placed.odb: $(TOP_BUILD)/pdn.odb $(TOP_SCRIPTS)/place.tcl $(FLOW_ROOT)/common/scan_stitch.tcl $(TOP_SDC)
	$(call stage,$(TOP_ORFS),$(TOP_SCRIPTS)/place.tcl,5_place)

top-floorplan: $(TOP_BUILD)/floorplan.odb
top-scan: $(TOP_BUILD)/scan.odb
top-pdn: $(TOP_BUILD)/pdn.odb
top-place: $(TOP_BUILD)/placed.odb

# CI: the top placed on its floorplan, and the early sign-off of its constraints
top-early: $(TOP_BUILD)/placed.odb
	$(SIGNOFF) run signoff/masthead_cir.toml --early $(TOP_BUILD)/placed.odb --out build/signoff/masthead_cir.early
