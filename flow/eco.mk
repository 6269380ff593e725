# Functional ECO of the top on its routed database

# ECO RTL
# Release 1.0's RTL stays in rtl/, so make still rebuilds the base from it.
# The ECO's RTL changes are patches in eco/, applied to a copy.
ECO_BUILD = $(PROJECT)/build/eco
ECO_RTL = $(ECO_BUILD)/rtl
ECO_PATCHES = $(sort $(wildcard $(PROJECT)/eco/*.patch))

.PHONY: eco-rtl

eco-rtl: $(ECO_RTL)/.patched

$(ECO_RTL)/.patched: $(call sources,eco-rtl,$(wildcard $(PROJECT)/rtl/*.sv $(PROJECT)/rtl/*/*.sv) $(ECO_PATCHES))
	rm -rf $(ECO_RTL)
	mkdir -p $(ECO_BUILD)
	cp -r $(PROJECT)/rtl $(ECO_RTL)
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_BUILD) < $$patch || exit 1; done
	touch $@

# ECO of the routed top
# Each stage reads the database of the one before from the ECO's own build
# folder, so a later stage restarts without the earlier ones. ORFS runs with
# its own work folder there, so the base's results stay as they are.
ECO_TOP_BUILD = $(PROJECT)/build/masthead_cir_eco
ECO_SCRIPTS = $(FLOW_ROOT)/masthead_cir
ECO_VERILOG = $(PROJECT)/rtl/cir_pkg.sv \
  $(filter-out %/cir_sram.sv,$(sort $(wildcard $(PROJECT)/rtl/common/*.sv))) \
  $(addprefix $(ECO_RTL)/spine/,$(notdir $(sort $(wildcard $(PROJECT)/rtl/spine/*.sv)))) \
  $(PROJECT)/rtl/masthead_cir.sv
ECO_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_CONFIG) \
  WORK_HOME=$(ECO_TOP_BUILD)/orfs BUILD_DIR=$(ECO_TOP_BUILD) NUM_CORES=$(FLOW_CORES) \
  ECO_BASE=$(TOP_BUILD)
ECO_NETLIST = $(ECO_TOP_BUILD)/orfs/results/ihp-sg13g2/masthead_cir/base/1_2_yosys.v

.PHONY: eco-synth eco-cones eco-scan eco-place eco-route eco-gds top-eco-final

# synthesis of the fixed RTL
# The top's own settings, with the patched spine in place of rtl/spine. This
# netlist is what equivalence compares the ECO's final netlist with.
eco-synth: $(ECO_TOP_BUILD)/synth/1_synth.v

$(ECO_TOP_BUILD)/synth/1_synth.v: $(ECO_RTL)/.patched $(call sources,eco-synth,$(TOP_CONFIG)) $(LANE_ABSTRACT)
	rm -f $(ECO_NETLIST)
	$(ECO_ORFS) VERILOG_FILES="$(ECO_VERILOG)" $(ECO_NETLIST)
	mkdir -p $(@D)
	cp $(ECO_NETLIST) $@

# changed cones
# The base's routed database gets the new netlist's changed cones, and the
# gates that they leave without loads go.
ECO_COMMON = $(ECO_SCRIPTS)/eco_common.tcl $(FLOW_COMMON)

$(ECO_TOP_BUILD)/cones.odb: $(ECO_TOP_BUILD)/synth/1_synth.v $(TOP_BUILD)/final/6_final.odb $(TOP_BUILD)/synth/1_synth.v \
  $(call sources,eco-cones,$(ECO_SCRIPTS)/eco_cones.tcl $(ECO_SCRIPTS)/eco_cones.py $(ECO_COMMON))
	$(call stage,$(ECO_ORFS),$(ECO_SCRIPTS)/eco_cones.tcl,eco_1_cones) PYTHON=$(PYTHON)

# scan chains
$(ECO_TOP_BUILD)/scan.odb: $(ECO_TOP_BUILD)/cones.odb $(call sources,eco-scan,$(ECO_SCRIPTS)/eco_scan.tcl $(ECO_COMMON))
	$(call stage,$(ECO_ORFS),$(ECO_SCRIPTS)/eco_scan.tcl,eco_2_scan)

# placement of the new cells
$(ECO_TOP_BUILD)/placed.odb: $(ECO_TOP_BUILD)/scan.odb $(call sources,eco-place,$(ECO_SCRIPTS)/eco_place.tcl $(ECO_COMMON))
	$(call stage,$(ECO_ORFS),$(ECO_SCRIPTS)/eco_place.tcl,eco_3_place)

# routing, antennas, fill
$(ECO_TOP_BUILD)/final/6_final.odb: $(ECO_TOP_BUILD)/placed.odb $(call sources,eco-route,$(ECO_SCRIPTS)/eco_route.tcl $(ECO_COMMON))
	$(call stage,$(ECO_ORFS),$(ECO_SCRIPTS)/eco_route.tcl,eco_4_route)

# GDS
# ORFS merges the kit's cells and the routed lane's layout into the ECO's DEF,
# in the ECO's own work folder.
$(ECO_TOP_BUILD)/final/6_final.gds: $(ECO_TOP_BUILD)/final/6_final.odb $(LANE_BUILD)/final/6_final.gds
	$(ECO_ORFS) do-gds
	cp $(ECO_TOP_BUILD)/orfs/results/ihp-sg13g2/masthead_cir/base/6_final.gds $@

eco-cones: $(ECO_TOP_BUILD)/cones.odb
eco-scan: $(ECO_TOP_BUILD)/scan.odb
eco-place: $(ECO_TOP_BUILD)/placed.odb
eco-route: $(ECO_TOP_BUILD)/final/6_final.odb
eco-gds: $(ECO_TOP_BUILD)/final/6_final.gds

# hand-off views of the ECO, one corner a session as for the base
# The pins are frozen, so the LEF is the base's in all but its name.
ECO_VIEWS = $(ECO_TOP_BUILD)/views
$(ECO_VIEWS)/masthead_cir_%.lib: $(ECO_TOP_BUILD)/final/6_final.odb \
  $(call sources,eco-views,$(FLOW_ROOT)/common/views.tcl $(FLOW_ROOT)/sdc/masthead_cir_views.sdc)
	$(call stage,$(ECO_ORFS),$(FLOW_ROOT)/common/views.tcl,eco_views_$*) VIEW_CORNER=$* VIEW_DIR=$(@D)

$(ECO_VIEWS)/masthead_cir.lef $(ECO_VIEWS)/masthead_cir.v: $(ECO_VIEWS)/masthead_cir_slow.lib

.PHONY: eco-views
eco-views: $(foreach view,masthead_cir.lef masthead_cir_slow.lib masthead_cir_typ.lib masthead_cir_fast.lib,$(ECO_VIEWS)/$(view))

# reports
# Timing of every mode at both corners before and after, on parasitics
# extracted from each routed database, and the cells and nets that changed.
ECO_REPORTS = $(ECO_TOP_BUILD)/reports
ECO_MODES = func shift bist
ECO_WORK = $(ECO_TOP_BUILD)/work

$(ECO_WORK)/before_slow.spef: $(TOP_BUILD)/final/6_final.odb $(call sources,eco-extract,$(ECO_SCRIPTS)/eco_extract.tcl)
	mkdir -p $(@D)
	$(call stage,$(ECO_ORFS),$(ECO_SCRIPTS)/eco_extract.tcl,eco_extract_before) \
	  EXTRACT_DB=$(TOP_BUILD)/final/6_final.odb EXTRACT_SPEF=$(ECO_WORK)/before

$(ECO_WORK)/after_slow.spef: $(ECO_TOP_BUILD)/final/6_final.odb $(call sources,eco-extract,$(ECO_SCRIPTS)/eco_extract.tcl)
	$(call stage,$(ECO_ORFS),$(ECO_SCRIPTS)/eco_extract.tcl,eco_extract_after) \
	  EXTRACT_DB=$(ECO_TOP_BUILD)/final/6_final.odb EXTRACT_SPEF=$(ECO_WORK)/after

$(ECO_REPORTS)/timing_before_%.rpt: $(ECO_WORK)/before_slow.spef $(call sources,eco-timing,$(ECO_SCRIPTS)/eco_timing.tcl $(TOP_SDC))
	$(call stage,$(ECO_ORFS),$(ECO_SCRIPTS)/eco_timing.tcl,eco_timing_before_$*) \
	  TIMING_DB=$(TOP_BUILD)/final/6_final.odb TIMING_SPEF=$(ECO_WORK)/before TIMING_MODE=$* TIMING_REPORT=$@

$(ECO_REPORTS)/timing_after_%.rpt: $(ECO_WORK)/after_slow.spef $(call sources,eco-timing,$(ECO_SCRIPTS)/eco_timing.tcl $(TOP_SDC))
	$(call stage,$(ECO_ORFS),$(ECO_SCRIPTS)/eco_timing.tcl,eco_timing_after_$*) \
	  TIMING_DB=$(ECO_TOP_BUILD)/final/6_final.odb TIMING_SPEF=$(ECO_WORK)/after TIMING_MODE=$* TIMING_REPORT=$@

$(ECO_REPORTS)/eco_timing.rpt: $(foreach state,before after,$(foreach mode,$(ECO_MODES),$(ECO_REPORTS)/timing_$(state)_$(mode).rpt))
	(echo "mode corner  setup WNS before/after  setup TNS before/after  hold WNS before/after"; \
	  for mode in $(ECO_MODES); do paste -d ' ' $(ECO_REPORTS)/timing_before_$$mode.rpt $(ECO_REPORTS)/timing_after_$$mode.rpt | \
	  awk '{ printf "%-5s %-5s  %8s %8s  %8s %8s  %8s %8s\n", $$1, $$2, $$4, $$14, $$6, $$16, $$8, $$18 }'; done) > $@
	cat $@

$(ECO_REPORTS)/eco_changes.rpt: $(ECO_TOP_BUILD)/final/6_final.gds $(call sources,eco-changes,$(ECO_SCRIPTS)/eco_changes.py)
	$(PYTHON) $(ECO_SCRIPTS)/eco_changes.py --before $(ECO_WORK)/base.def \
	  --after $(ECO_TOP_BUILD)/orfs/results/ihp-sg13g2/masthead_cir/base/6_final.def --report $@ \
	  --frozen-except $(ECO_WORK)/frozen_except.toml

.PHONY: eco-reports eco-picture
eco-reports: $(ECO_REPORTS)/eco_timing.rpt $(ECO_REPORTS)/eco_changes.rpt

# layout picture with the ECO's cells highlighted
# As flow/common/picture.tcl makes the stages' pictures, with the GUI kept
# offscreen, since highlighting needs it.
eco-picture: $(ECO_TOP_BUILD)/eco.png

$(ECO_TOP_BUILD)/eco.png: $(ECO_TOP_BUILD)/final/6_final.odb \
  $(call sources,eco-picture,$(ECO_SCRIPTS)/eco_picture.tcl $(ECO_SCRIPTS)/eco_common.tcl $(FLOW_ROOT)/common/picture.tcl)
	QT_QPA_PLATFORM=offscreen PICTURE_DB=$< PICTURE_PNG=$@ PICTURE_ADDED=$(ECO_WORK)/new_cells.txt \
	  openroad -gui -no_init -no_splash $(ECO_SCRIPTS)/eco_picture.tcl

top-eco-final: eco-gds eco-reports eco-picture

# strict antenna probe
# The kit's antenna deck without diode credit, which shows what the lanes'
# abstract hides at the top. It takes about 25 minutes on the top's GDS, so it
# stands apart from the stages. Any ratio of 200 or more fails it.
ANTENNA_STRICT_GDS ?= $(ECO_TOP_BUILD)/final/6_final.gds
ANTENNA_STRICT_OUT ?= $(PROJECT)/build/checks/antenna_strict
ANTENNA_DECKS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

.PHONY: antenna-strict
antenna-strict:
	$(PYTHON) $(PROJECT)/scripts/antenna_strict/antenna_strict.py --gds $(ANTENNA_STRICT_GDS) --top masthead_cir \
	  --decks $(ANTENNA_DECKS) --out $(ANTENNA_STRICT_OUT) --limit 200 --threads 1

.PHONY: eco-signoff-config
eco-signoff-config: $(ECO_TOP_BUILD)/masthead_cir_eco.toml
