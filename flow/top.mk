# Top level: the lane abstract, ORFS synthesis, then our own OpenROAD stages

TOP_CONFIG = $(FLOW_ROOT)/masthead_cir/config.mk
TOP_BUILD = $(PROJECT)/build/masthead_cir
TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_CONFIG) \
  WORK_HOME=$(TOP_BUILD)/orfs BUILD_DIR=$(TOP_BUILD) NUM_CORES=$(FLOW_CORES)
TOP_NETLIST = $(TOP_BUILD)/orfs/results/ihp-sg13g2/masthead_cir/base/1_2_yosys.v
TOP_CANONICAL = $(TOP_BUILD)/orfs/results/ihp-sg13g2/masthead_cir/base/1_1_yosys_canonicalize.rtlil
TOP_SDC = $(wildcard $(FLOW_ROOT)/sdc/masthead_cir_*.sdc)
TOP_SCRIPTS = $(FLOW_ROOT)/masthead_cir

# The top is built on the routed lane's views. CI places it early on an
# abstract of the placed lane instead (LANE_VIEWS=$(LANE_BUILD)/abstract).
LANE_VIEWS ?= $(LANE_BUILD)/views
LANE_ABSTRACT = $(LANE_VIEWS)/cir_lane.lef $(foreach corner,slow typ fast,$(LANE_VIEWS)/cir_lane_$(corner).lib)
LANE_HANDOFF = $(LANE_BUILD)/views/cir_lane.v

.PHONY: lane-abstract lane-views top-views top-synth top-floorplan top-scan top-pdn top-place top-cts top-grt top-route top-eco top-gds

# lane views
# One openroad session for each corner, each with only its own Liberty loaded.
# The LEF, netlist and parasitics come with the slow view.
lane-abstract: $(foreach view,cir_lane.lef cir_lane_slow.lib cir_lane_typ.lib cir_lane_fast.lib,$(LANE_BUILD)/abstract/$(view))
lane-views: $(foreach view,cir_lane.lef cir_lane_slow.lib cir_lane_typ.lib cir_lane_fast.lib,$(LANE_BUILD)/views/$(view))

$(LANE_BUILD)/abstract/cir_lane_%.lib: $(LANE_BUILD)/placed.odb \
  $(call sources,lane-abstract,$(TOP_SCRIPTS)/lane_abstract.tcl $(FLOW_ROOT)/sdc/cir_lane_views.sdc)
	$(call stage,$(LANE_ORFS),$(TOP_SCRIPTS)/lane_abstract.tcl,lane_abstract_$*) VIEW_CORNER=$* VIEW_DIR=$(@D)

$(LANE_BUILD)/views/cir_lane_%.lib: $(LANE_BUILD)/final/6_final.odb \
  $(call sources,lane-views,$(FLOW_ROOT)/common/views.tcl $(FLOW_ROOT)/sdc/cir_lane_views.sdc)
	$(call stage,$(LANE_ORFS),$(FLOW_ROOT)/common/views.tcl,views_$*) VIEW_CORNER=$* VIEW_DIR=$(@D)

$(LANE_BUILD)/abstract/cir_lane.lef: $(LANE_BUILD)/abstract/cir_lane_slow.lib
$(LANE_BUILD)/views/cir_lane.lef $(LANE_HANDOFF): $(LANE_BUILD)/views/cir_lane_slow.lib

# top synthesis
# ORFS runs up to its netlist, with cir_lane as a black box. Its canonical
# RTLIL is removed first, as in the lane.
top-synth: $(TOP_BUILD)/synth/1_synth.v

$(TOP_BUILD)/synth/1_synth.v: $(LANE_ABSTRACT) $(call sources,top-synth,$(wildcard $(PROJECT)/rtl/*.sv $(PROJECT)/rtl/common/*.sv \
  $(PROJECT)/rtl/spine/*.sv) $(TOP_CONFIG))
	rm -f $(TOP_NETLIST) $(TOP_CANONICAL)
	$(TOP_ORFS) $(TOP_NETLIST)
	mkdir -p $(@D)
	cp $(TOP_NETLIST) $@

# top stages
$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/synth/1_synth.v $(LANE_ABSTRACT) $(call sources,top-floorplan,$(TOP_SCRIPTS)/floorplan.tcl \
  $(TOP_SCRIPTS)/layout.mk $(FLOW_COMMON) $(TOP_SDC))
	$(call stage,$(TOP_ORFS),$(TOP_SCRIPTS)/floorplan.tcl,2_floorplan)

$(TOP_BUILD)/scan.odb: $(TOP_BUILD)/floorplan.odb $(call sources,top-scan,$(TOP_SCRIPTS)/scan.tcl)
	$(call stage,$(TOP_ORFS),$(TOP_SCRIPTS)/scan.tcl,3_scan)

$(TOP_BUILD)/pdn.odb: $(TOP_BUILD)/scan.odb $(call sources,top-pdn,$(TOP_SCRIPTS)/pdn.tcl)
	$(call stage,$(TOP_ORFS),$(TOP_SCRIPTS)/pdn.tcl,4_pdn)

$(TOP_BUILD)/placed.odb: $(TOP_BUILD)/pdn.odb $(call sources,top-place,$(TOP_SCRIPTS)/place.tcl \
  $(FLOW_ROOT)/common/scan_stitch.tcl $(FLOW_ROOT)/common/spares.tcl $(TOP_SDC))
	$(call stage,$(TOP_ORFS),$(TOP_SCRIPTS)/place.tcl,5_place)

$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/placed.odb $(call sources,top-cts,$(TOP_SCRIPTS)/finish.mk $(TOP_SCRIPTS)/cts.tcl $(TOP_SDC))
	$(call stage,$(TOP_ORFS),$(TOP_SCRIPTS)/cts.tcl,6_cts)

$(TOP_BUILD)/grt.odb: $(TOP_BUILD)/cts.odb $(call sources,top-grt,$(FLOW_ROOT)/common/route.tcl $(TOP_SCRIPTS)/lane_pins.tcl)
	$(call stage,$(TOP_ORFS),$(FLOW_ROOT)/common/route.tcl,7_grt)

$(TOP_BUILD)/routed/6_final.odb: $(TOP_BUILD)/grt.odb $(call sources,top-route,$(FLOW_ROOT)/common/droute.tcl)
	$(call stage,$(TOP_ORFS),$(FLOW_ROOT)/common/droute.tcl,8_route) ROUTE_OUTPUT=routed

# ECO on the routed database: the router's last markers
$(TOP_BUILD)/final/6_final.odb: $(TOP_BUILD)/routed/6_final.odb $(call sources,top-eco,$(TOP_SCRIPTS)/eco.tcl $(TOP_SCRIPTS)/drc_markers.txt)
	$(call stage,$(TOP_ORFS),$(TOP_SCRIPTS)/eco.tcl,9_eco)

# GDS
# ORFS merges the kit's cells and the routed lane's layout into the DEF.
$(TOP_BUILD)/final/6_final.gds: $(TOP_BUILD)/final/6_final.odb $(LANE_BUILD)/final/6_final.gds
	$(TOP_ORFS) do-gds
	cp $(TOP_BUILD)/orfs/results/ihp-sg13g2/masthead_cir/base/6_final.gds $@

# top views, one corner a session like the lane's
TOP_VIEWS = $(TOP_BUILD)/views
$(TOP_VIEWS)/masthead_cir_%.lib: $(TOP_BUILD)/final/6_final.odb \
  $(call sources,top-views,$(FLOW_ROOT)/common/views.tcl $(FLOW_ROOT)/sdc/masthead_cir_views.sdc)
	$(call stage,$(TOP_ORFS),$(FLOW_ROOT)/common/views.tcl,views_$*) VIEW_CORNER=$* VIEW_DIR=$(@D)

$(TOP_VIEWS)/masthead_cir.lef $(TOP_VIEWS)/masthead_cir.v: $(TOP_VIEWS)/masthead_cir_slow.lib

top-views: $(foreach view,masthead_cir.lef masthead_cir_slow.lib masthead_cir_typ.lib masthead_cir_fast.lib,$(TOP_VIEWS)/$(view))

top-floorplan: $(TOP_BUILD)/floorplan.odb
top-scan: $(TOP_BUILD)/scan.odb
top-pdn: $(TOP_BUILD)/pdn.odb
top-place: $(TOP_BUILD)/placed.odb
top-cts: $(TOP_BUILD)/cts.odb
top-grt: $(TOP_BUILD)/grt.odb
top-route: $(TOP_BUILD)/routed/6_final.odb
top-eco: $(TOP_BUILD)/final/6_final.odb
top-gds: $(TOP_BUILD)/final/6_final.gds

# CI: the top placed on its floorplan, and the early sign-off of its constraints
top-early: $(TOP_BUILD)/placed.odb
	$(SIGNOFF) run signoff/masthead_cir.toml --early $(TOP_BUILD)/placed.odb -D lane_views=$(patsubst $(PROJECT)/%,%,$(LANE_VIEWS)) --out build/signoff/masthead_cir.early
