# Project checks of targets that sign-off does not measure

OWNCHECKS_BUILD = $(PROJECT)/build/ownchecks
OWNCHECKS_THREADS ?= 3
OPENROAD_RUN = openroad -exit -no_init -no_splash -threads $(OWNCHECKS_THREADS)
SIGNOFF_RUNS = $(PROJECT)/build/signoff
# Sign-off reads the flow platform's copy of the kit's cell Liberty (revision
# 0.1.3), not the kit's own (0.1.4, whose tables differ), so these checks do too.
CELL_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
SRAM_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

.PHONY: signoff-checks insertion-lane insertion-top utilization-lane utilization-top spares-lane spares-top flat-timing \
  power-ratios ir-split flat-timing-lane-views flat-timing-top-views flat-timing-lane-test flat-timing-top-test \
  signoff-checks-bad-inputs spares-bad-input spares-used-bad-input

# Every check runs to its verdict, one after another, and the target fails
# if any of them failed.
SIGNOFF_CHECKS = insertion-lane insertion-top utilization-lane utilization-top spares-lane spares-top flat-timing power-ratios ir-split
signoff-checks:
	status=0; for check in $(SIGNOFF_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; exit $$status

# Each level's latest database with a built clock tree, or its routed one.
# The databases are not prerequisites, so a check never starts the flow.
LANE_TREE_DB ?= $(firstword $(wildcard $(LANE_FINAL)/6_final.odb $(LANE_BUILD)/grt.odb) $(LANE_BUILD)/cts.odb)
TOP_TREE_DB ?= $(firstword $(wildcard $(TOP_FINAL)/6_final.odb $(TOP_BUILD)/grt.odb) $(TOP_BUILD)/cts.odb)
LANE_ROUTED_DB ?= $(LANE_FINAL)/6_final.odb
TOP_ROUTED_DB ?= $(TOP_FINAL)/6_final.odb

# clock insertion, fanout and gating share
# The top adds each lane's own latest register arrival, from the lane's
# report, to the arrival at the lane's clock pin. A SPEF may replace the
# placement estimate: INSERTION_LANE_SPEF, INSERTION_TOP_SPEF. Each level's
# sign-off run gives its slow-corner SPEF when it exists, and make signoff
# makes those runs first.
INSERTION_LANE_SPEF ?= $(wildcard $(SIGNOFF_RUNS)/cir_lane/parasitics/slow_1p08V_125C.spef)
INSERTION_TOP_SPEF ?= $(wildcard $(SIGNOFF_RUNS)/masthead_cir/parasitics/slow_1p08V_125C.spef)
INSERTION_LANE_LIBS = $(CELL_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_LIBS)/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
INSERTION_TOP_LIBS = $(CELL_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib $(LANE_RELEASE_VIEWS)/cir_lane_slow.lib
INSERTION_LANE_REPORT = $(OWNCHECKS_BUILD)/insertion/cir_lane.rpt
INSERTION = $(OPENROAD_RUN) $(PROJECT)/scripts/insertion/insertion.tcl

# a check's run: its log apart, then its report, keeping its exit status
# $(call show,command,log,report)
show = $(1) > $(2) 2>&1; status=$$?; cat $(3); exit $$status

insertion-lane:
	mkdir -p $(OWNCHECKS_BUILD)/insertion
	$(call show,INSERTION_LEVEL=cir_lane INSERTION_DB=$(LANE_TREE_DB) INSERTION_SDC=$(FLOW_ROOT)/sdc/cir_lane_func.sdc \
	  INSERTION_LIBS="$(INSERTION_LANE_LIBS)" INSERTION_SPEF=$(INSERTION_LANE_SPEF) INSERTION_REPORT=$(INSERTION_LANE_REPORT) \
	  $(INSERTION),$(OWNCHECKS_BUILD)/insertion/cir_lane.log,$(INSERTION_LANE_REPORT))

# The top reads the lane's report of insertion-lane, which runs first.
insertion-top:
	$(call show,INSERTION_LEVEL=masthead_cir INSERTION_DB=$(TOP_TREE_DB) INSERTION_SDC=$(FLOW_ROOT)/sdc/masthead_cir_func.sdc \
	  INSERTION_LIBS="$(INSERTION_TOP_LIBS)" INSERTION_SPEF=$(INSERTION_TOP_SPEF) INSERTION_LANE_REPORT=$(INSERTION_LANE_REPORT) \
	  INSERTION_REPORT=$(OWNCHECKS_BUILD)/insertion/masthead_cir.rpt $(INSERTION),$(OWNCHECKS_BUILD)/insertion/masthead_cir.log,$(OWNCHECKS_BUILD)/insertion/masthead_cir.rpt)

# reference registers of the top's port budgets, at the slow and fast corners
# The integration notes give their arrivals, to which the neighbours balance.
REFERENCE = $(OPENROAD_RUN) $(PROJECT)/scripts/insertion/reference.tcl
REFERENCE_REPORT = $(OWNCHECKS_BUILD)/insertion/masthead_cir_reference

.PHONY: clock-reference

clock-reference:
	REFERENCE_DB=$(TOP_ROUTED_DB) REFERENCE_SDC=$(FLOW_ROOT)/sdc/masthead_cir_func.sdc REFERENCE_CORNER=slow \
	  REFERENCE_LIBS="$(INSERTION_TOP_LIBS)" REFERENCE_SPEF=$(SIGNOFF_RUNS)/masthead_cir/parasitics/slow_1p08V_125C.spef \
	  REFERENCE_REPORT=$(REFERENCE_REPORT)_slow.rpt $(REFERENCE)
	REFERENCE_DB=$(TOP_ROUTED_DB) REFERENCE_SDC=$(FLOW_ROOT)/sdc/masthead_cir_func.sdc REFERENCE_CORNER=fast \
	  REFERENCE_LIBS="$(CELL_LIBS)/sg13g2_stdcell_fast_1p32V_m40C.lib $(LANE_RELEASE_VIEWS)/cir_lane_fast.lib" \
	  REFERENCE_SPEF=$(SIGNOFF_RUNS)/masthead_cir/parasitics/fast_1p32V_m40C.spef \
	  REFERENCE_REPORT=$(REFERENCE_REPORT)_fast.rpt $(REFERENCE)

# utilization of the routed lane, channels and spine of the routed top
UTILIZATION = $(OPENROAD_RUN) $(PROJECT)/scripts/utilization/utilization.tcl

utilization-lane:
	mkdir -p $(OWNCHECKS_BUILD)/utilization
	$(call show,UTILIZATION_LEVEL=cir_lane UTILIZATION_DB=$(LANE_ROUTED_DB) UTILIZATION_REPORT=$(OWNCHECKS_BUILD)/utilization/cir_lane.rpt \
	  $(UTILIZATION),$(OWNCHECKS_BUILD)/utilization/cir_lane.log,$(OWNCHECKS_BUILD)/utilization/cir_lane.rpt)

utilization-top:
	mkdir -p $(OWNCHECKS_BUILD)/utilization
	$(call show,UTILIZATION_LEVEL=masthead_cir UTILIZATION_DB=$(TOP_ROUTED_DB) UTILIZATION_REPORT=$(OWNCHECKS_BUILD)/utilization/masthead_cir.rpt \
	  $(UTILIZATION),$(OWNCHECKS_BUILD)/utilization/masthead_cir.log,$(OWNCHECKS_BUILD)/utilization/masthead_cir.rpt)

# spare cells of both routed levels, and the spare map of each in the hand-off
# The spares that each level's metal-only ECO connected are on its list.
SPARES = $(OPENROAD_RUN) $(PROJECT)/scripts/spares/spares.tcl
SPARES_MAPS = $(PROJECT)/build/handoff

spares-lane:
	mkdir -p $(OWNCHECKS_BUILD)/spares
	$(call show,SPARES_LEVEL=cir_lane SPARES_DB=$(LANE_ROUTED_DB) SPARES_REPORT=$(OWNCHECKS_BUILD)/spares/cir_lane.rpt \
	  SPARES_USED_LIST=$(LANE_FINAL)/spares_used.txt \
	  SPARES_MAP=$(SPARES_MAPS)/cir_lane/cir_lane_spares.csv \
	  $(SPARES),$(OWNCHECKS_BUILD)/spares/cir_lane.log,$(OWNCHECKS_BUILD)/spares/cir_lane.rpt)

spares-top:
	mkdir -p $(OWNCHECKS_BUILD)/spares
	$(call show,SPARES_LEVEL=masthead_cir SPARES_DB=$(TOP_ROUTED_DB) SPARES_REPORT=$(OWNCHECKS_BUILD)/spares/masthead_cir.rpt \
	  SPARES_USED_LIST=$(TOP_FINAL)/spares_used.txt \
	  SPARES_MAP=$(SPARES_MAPS)/masthead_cir/masthead_cir_spares.csv \
	  $(SPARES),$(OWNCHECKS_BUILD)/spares/masthead_cir.log,$(OWNCHECKS_BUILD)/spares/masthead_cir.rpt)

# The routed lane with its spares taken out must fail.
SPARES_STRIPPED_DB = $(OWNCHECKS_BUILD)/spares/cir_lane_without_spares.odb

spares-bad-input:
	mkdir -p $(OWNCHECKS_BUILD)/spares
	SPARES_DB=$(LANE_ROUTED_DB) SPARES_COPY=$(SPARES_STRIPPED_DB) $(OPENROAD_RUN) $(PROJECT)/scripts/spares/strip_spares.tcl \
	  > $(OWNCHECKS_BUILD)/spares/strip.log 2>&1
	! SPARES_LEVEL=cir_lane SPARES_DB=$(SPARES_STRIPPED_DB) SPARES_REPORT=$(OWNCHECKS_BUILD)/spares/bad_input.rpt $(SPARES) \
	  > $(OWNCHECKS_BUILD)/spares/bad_input.log 2>&1
	cat $(OWNCHECKS_BUILD)/spares/bad_input.rpt
	grep -q '^SPARES FAIL' $(OWNCHECKS_BUILD)/spares/bad_input.rpt

# Spares in use, as a metal-only ECO leaves them, are held to the ECO's list
# (SPARES_USED_LIST). A copy of the routed lane with spare_00_nand2_0 in use
# fails without a list, with a list that leaves it out and with one that
# also names a free spare, and passes with its own list. A second copy adds
# spare_00_nand2_1 with an input tied and one open, and spare_00_flop_0 on
# the spare clock and its tie, with Q off its chain. A list that is missing
# or does not parse stops the check.
SPARES_USED = $(OWNCHECKS_BUILD)/spares/used
SPARES_MISUSED_LINES = 'pins on another net than the ECO list gives' 'inputs of spares in use left on a tie net' \
  'inputs of spares in use left open' 'spare flops in use not clocked from port clk_core' \
  'spare flops in use with RESET_B on a tie' 'spare flops in use whose Q leaves the scan chain'

# $(call spares_used,database,list,name,status,line)
spares_used = SPARES_LEVEL=cir_lane SPARES_DB=$(SPARES_USED)/$(1).odb SPARES_USED_LIST=$(2) \
  SPARES_REPORT=$(SPARES_USED)/$(3).rpt $(SPARES) > $(SPARES_USED)/$(3).log 2>&1; status=$$?; \
  echo "$(3): exit $$status"; grep -E '^(  MISS|  spare_|SPARES|cannot run|figure spare_used)' $(SPARES_USED)/$(3).rpt; \
  test $$status -eq $(4) && grep -q '$(5)' $(SPARES_USED)/$(3).rpt

spares-used-bad-input:
	mkdir -p $(SPARES_USED)
	SPARES_DB=$(LANE_ROUTED_DB) SPARES_COPY_DIR=$(SPARES_USED) $(OPENROAD_RUN) $(PROJECT)/scripts/spares/reconnect_spares.tcl \
	  > $(SPARES_USED)/reconnect.log 2>&1
	printf '# no spares used\n' > $(SPARES_USED)/omitted.list
	{ cat $(SPARES_USED)/used_nand2.list; echo 'spare_01_inv_0 A=spare_01_low_0'; } > $(SPARES_USED)/free_listed.list
	printf 'spare_00_nand2_0 A\n' > $(SPARES_USED)/unparsed.list
	rm -f $(SPARES_USED)/no_such.list
	$(call spares_used,used_nand2,,no_list,1,MISS spares in use with no ECO list)
	$(call spares_used,used_nand2,$(SPARES_USED)/omitted.list,omitted,1,MISS spares in use that the ECO list does not name)
	$(call spares_used,used_nand2,$(SPARES_USED)/used_nand2.list,listed,0,^SPARES PASS)
	$(call spares_used,used_nand2,$(SPARES_USED)/free_listed.list,free_listed,1,MISS spares on the ECO list that are not in use)
	$(call spares_used,misused,$(SPARES_USED)/misused.list,misused,1,^SPARES FAIL)
	for line in $(SPARES_MISUSED_LINES); do grep -q "MISS $$line" $(SPARES_USED)/misused.rpt || { echo "misused: no MISS $$line"; exit 1; }; done
	$(call spares_used,used_nand2,$(SPARES_USED)/no_such.list,missing,2,^SPARES ERROR)
	$(call spares_used,used_nand2,$(SPARES_USED)/unparsed.list,unparsed,2,^SPARES ERROR)

# flat setup and hold in every mode, from both levels' sign-off runs
FLAT_TIMING = $(PYTHON) $(PROJECT)/scripts/flat_timing/flat_timing.py --threads $(OWNCHECKS_THREADS)

flat-timing:
	$(FLAT_TIMING) --top-run $(SIGNOFF_RUNS)/masthead_cir --block-run $(SIGNOFF_RUNS)/cir_lane \
	  --out $(OWNCHECKS_BUILD)/flat_timing/masthead_cir

# The same script while no sign-off run exists, on netlists and estimated
# parasitics written from the databases with a tree: the lane alone, and
# the top with its four lanes.
LANE_TEST_VIEWS = $(OWNCHECKS_BUILD)/flat_timing/views/cir_lane
TOP_TEST_VIEWS = $(OWNCHECKS_BUILD)/flat_timing/views/masthead_cir
WRITE_TEST_VIEWS = $(OPENROAD_RUN) $(PROJECT)/scripts/flat_timing/write_test_views.tcl

flat-timing-lane-views:
	mkdir -p $(LANE_TEST_VIEWS)
	VIEWS_DB=$(LANE_TREE_DB) VIEWS_LIBS="$(INSERTION_LANE_LIBS)" VIEWS_OUT=$(LANE_TEST_VIEWS) $(WRITE_TEST_VIEWS) \
	  > $(LANE_TEST_VIEWS)/views.log 2>&1

flat-timing-top-views:
	mkdir -p $(TOP_TEST_VIEWS)
	VIEWS_DB=$(TOP_TREE_DB) VIEWS_LIBS="$(INSERTION_TOP_LIBS)" VIEWS_OUT=$(TOP_TEST_VIEWS) $(WRITE_TEST_VIEWS) \
	  > $(TOP_TEST_VIEWS)/views.log 2>&1

flat-timing-lane-test: flat-timing-lane-views
	$(FLAT_TIMING) --top cir_lane --top-run $(LANE_TEST_VIEWS) --instances --sdc 'flow/sdc/cir_lane_{mode}.sdc' \
	  --out $(OWNCHECKS_BUILD)/flat_timing/cir_lane_test

flat-timing-top-test: flat-timing-lane-views flat-timing-top-views
	$(FLAT_TIMING) --top-run $(TOP_TEST_VIEWS) --block-run $(LANE_TEST_VIEWS) --out $(OWNCHECKS_BUILD)/flat_timing/masthead_cir_test

# power shares of the three workloads, and the drop of both levels per rail
# Full load is each level's whole sign-off run. Idle and detection are
# runs of the power check alone, one for each workload:
#   signoff run signoff/NAME.toml --only power -D workload=test=idle --out build/signoff/NAME-power-idle
# make signoff makes those four runs before the project's own checks.
power-ratios:
	$(PYTHON) $(PROJECT)/scripts/power_ratios/power_ratios.py --runs $(SIGNOFF_RUNS) --report $(OWNCHECKS_BUILD)/power_ratios.rpt

ir-split:
	$(PYTHON) $(PROJECT)/scripts/ir_split/ir_split.py --top $(SIGNOFF_RUNS)/masthead_cir/report.json \
	  --lane $(SIGNOFF_RUNS)/cir_lane/report.json --report $(OWNCHECKS_BUILD)/ir_split.rpt

# Every check must fail on a bad input, and say why in its verdict line.
# Insertion: the placed lane, whose clock nets have no tree and up to 1,008
# loads, and the lane with a late derate of 1.25 in place of 1.05.
# Utilization: the lane's floorplan, whose cells are not placed. Flat
# timing: the lane with a late derate of 1.5, the lane with a hold
# uncertainty of 2 ns, which the slow corner's hold must fail too, and a
# top folder with no files. Power and drop: hand-made reports in
# tests/cases/signoff_reports, with idle at 16.8% of full load and a VSS
# drop that sums to 2.05% at 1.25 times full load.
BAD = $(OWNCHECKS_BUILD)/bad
late_sdc = printf 'source $(FLOW_ROOT)/sdc/cir_lane_func.sdc\nset_timing_derate -late $(1) -cell_delay\nset_timing_derate -late $(1) -net_delay\n' > $(2)
hold_sdc = printf 'source $(FLOW_ROOT)/sdc/cir_lane_func.sdc\nset_clock_uncertainty -hold $(1) [all_clocks]\n' > $(2)

# $(call expect,command,log,report,verdict)
expect = $(1) > $(2) 2>&1; status=$$?; cat $(3); test $$status -ne 0 && grep -q '^$(4)' $(3)

signoff-checks-bad-inputs: flat-timing-lane-views
	mkdir -p $(BAD)
	$(call expect,INSERTION_LEVEL=cir_lane INSERTION_DB=$(LANE_BUILD)/placed.odb INSERTION_SDC=$(FLOW_ROOT)/sdc/cir_lane_func.sdc \
	  INSERTION_LIBS="$(INSERTION_LANE_LIBS)" INSERTION_REPORT=$(BAD)/insertion_no_tree.rpt $(INSERTION),$(BAD)/insertion_no_tree.log,$(BAD)/insertion_no_tree.rpt,INSERTION FAIL)
	$(call expect,INSERTION_LEVEL=masthead_cir INSERTION_DB=$(TOP_TREE_DB) INSERTION_SDC=$(FLOW_ROOT)/sdc/masthead_cir_func.sdc \
	  INSERTION_LIBS="$(INSERTION_TOP_LIBS)" INSERTION_SPEF=$(INSERTION_TOP_SPEF) \
	  INSERTION_LANE_REPORT=$(PROJECT)/tests/cases/insertion/cir_lane_early.rpt INSERTION_REPORT=$(BAD)/insertion_early_lanes.rpt \
	  $(INSERTION),$(BAD)/insertion_early_lanes.log,$(BAD)/insertion_early_lanes.rpt,INSERTION FAIL)
	$(call expect,INSERTION_LEVEL=masthead_cir INSERTION_DB=$(TOP_TREE_DB) INSERTION_SDC=$(FLOW_ROOT)/sdc/masthead_cir_func.sdc \
	  INSERTION_LIBS="$(INSERTION_TOP_LIBS)" INSERTION_SPEF=$(INSERTION_TOP_SPEF) \
	  INSERTION_LANE_REPORT=$(PROJECT)/tests/cases/insertion/cir_lane_late.rpt INSERTION_REPORT=$(BAD)/insertion_late_lanes.rpt \
	  $(INSERTION),$(BAD)/insertion_late_lanes.log,$(BAD)/insertion_late_lanes.rpt,INSERTION FAIL)
	$(call late_sdc,1.25,$(BAD)/cir_lane_func_late.sdc)
	$(call expect,INSERTION_LEVEL=cir_lane INSERTION_DB=$(LANE_TREE_DB) INSERTION_SDC=$(BAD)/cir_lane_func_late.sdc \
	  INSERTION_LIBS="$(INSERTION_LANE_LIBS)" INSERTION_REPORT=$(BAD)/insertion_late.rpt $(INSERTION),$(BAD)/insertion_late.log,$(BAD)/insertion_late.rpt,INSERTION FAIL)
	$(call expect,UTILIZATION_LEVEL=cir_lane UTILIZATION_DB=$(LANE_BUILD)/floorplan.odb UTILIZATION_REPORT=$(BAD)/utilization_floorplan.rpt \
	  $(UTILIZATION),$(BAD)/utilization_floorplan.log,$(BAD)/utilization_floorplan.rpt,UTILIZATION ERROR)
	$(call late_sdc,1.5,$(BAD)/cir_lane_func_slow.sdc)
	$(call expect,$(FLAT_TIMING) --top cir_lane --top-run $(LANE_TEST_VIEWS) --instances --sdc $(BAD)/cir_lane_func_slow.sdc \
	  --modes func --out $(BAD)/flat_timing_slow,$(BAD)/flat_timing_slow.log,$(BAD)/flat_timing_slow/summary.rpt,FLAT TIMING FAIL)
	$(call hold_sdc,2.0,$(BAD)/cir_lane_func_hold.sdc)
	$(call expect,$(FLAT_TIMING) --top cir_lane --top-run $(LANE_TEST_VIEWS) --instances --sdc $(BAD)/cir_lane_func_hold.sdc \
	  --modes func --out $(BAD)/flat_timing_hold,$(BAD)/flat_timing_hold.log,$(BAD)/flat_timing_hold/summary.rpt,FLAT TIMING FAIL)
	grep -q '^func  *slow_1p08V_125C  *hold  *-[0-9.]*  FAIL ' $(BAD)/flat_timing_hold/summary.rpt
	$(call expect,$(FLAT_TIMING) --top-run $(BAD)/no_run --block-run $(BAD)/no_run --modes func --out $(BAD)/flat_timing_missing,\
	  $(BAD)/flat_timing_missing.log,$(BAD)/flat_timing_missing/summary.rpt,FLAT TIMING FAIL)
	$(call expect,$(PYTHON) $(PROJECT)/scripts/power_ratios/power_ratios.py --runs $(PROJECT)/tests/cases/signoff_reports \
	  --report $(BAD)/power_ratios.rpt,$(BAD)/power_ratios.log,$(BAD)/power_ratios.rpt,POWER RATIOS FAIL)
	$(call expect,$(PYTHON) $(PROJECT)/scripts/ir_split/ir_split.py --top $(PROJECT)/tests/cases/signoff_reports/masthead_cir/report.json \
	  --lane $(PROJECT)/tests/cases/signoff_reports/cir_lane/report.json --report $(BAD)/ir_split.rpt,$(BAD)/ir_split.log,$(BAD)/ir_split.rpt,IR SPLIT FAIL)

# drop maps of both levels' sign-off runs, and the power table of the three
# workloads, into build/ownchecks for the hand-off
# The outlines come from each run's own copy of its database, so a level
# that is being rebuilt does not move them. A map names the commit of its
# run, and the script fails unless every project file that the run read is
# that commit's, so set these after a new run.
.PHONY: ir-map power-table ir-map-bad-input power-table-bad-input
IR_MAP_BUILD = $(OWNCHECKS_BUILD)/ir_map
IR_MAP_LANE_COMMIT ?= 12d9ae2
IR_MAP_TOP_COMMIT ?= 12d9ae2
IR_MAP = $(PYTHON) $(PROJECT)/scripts/ir_map/ir_map.py
IR_MAP_OUTLINES = openroad -python -no_splash -exit $(PROJECT)/scripts/ir_map/outlines.py

# $(call ir_map,level,commit)
ir_map = rm -f $(IR_MAP_BUILD)/$(1).outlines.json; \
  $(IR_MAP_OUTLINES) $(SIGNOFF_RUNS)/$(1)/layout/final.odb $(IR_MAP_BUILD)/$(1).outlines.json \
  > $(IR_MAP_BUILD)/$(1).outlines.log 2>&1 || tail -5 $(IR_MAP_BUILD)/$(1).outlines.log; \
  $(IR_MAP) --level $(1) --run $(SIGNOFF_RUNS)/$(1) --commit $(2) --outlines $(IR_MAP_BUILD)/$(1).outlines.json --out $(IR_MAP_BUILD)

ir-map:
	mkdir -p $(IR_MAP_BUILD)
	status=0; \
	$(call ir_map,cir_lane,$(IR_MAP_LANE_COMMIT)) || status=1; \
	$(call ir_map,masthead_cir,$(IR_MAP_TOP_COMMIT)) || status=1; \
	exit $$status

power-table:
	$(PYTHON) $(PROJECT)/scripts/power_table/power_table.py --runs $(SIGNOFF_RUNS) --table $(OWNCHECKS_BUILD)/power_table.rst

# Cell power of the full-load, idle and detection runs by unit and kind, each
# level's rows adding up to its run's standard-cell and leakage figures
BREAKDOWN_BUILD = $(OWNCHECKS_BUILD)/power_breakdown
BREAKDOWN_RUNS = cir_lane:lane cir_lane-power-idle:lane cir_lane-power-detection:lane \
  masthead_cir:spine masthead_cir-power-idle:spine masthead_cir-power-detection:spine

.PHONY: power-breakdown power-breakdown-bad-input
power-breakdown:
	mkdir -p $(BREAKDOWN_BUILD)
	status=0; for entry in $(BREAKDOWN_RUNS); do \
	  run=$${entry%%:*}; level=$${entry##*:}; \
	  POWER_RUN=$(SIGNOFF_RUNS)/$$run BREAKDOWN_OUT=$(BREAKDOWN_BUILD)/$$run.tsv \
	    openroad -exit -no_init -no_splash -threads 1 $(PROJECT)/scripts/power_breakdown/breakdown.tcl \
	    > $(BREAKDOWN_BUILD)/$$run.log 2>&1 || { tail -3 $(BREAKDOWN_BUILD)/$$run.log; status=1; continue; }; \
	  echo "$$run"; \
	  $(PYTHON) $(PROJECT)/scripts/power_breakdown/summary.py --rows $(BREAKDOWN_BUILD)/$$run.tsv --level $$level \
	    --run $(SIGNOFF_RUNS)/$$run > $(BREAKDOWN_BUILD)/$$run.rst || status=1; \
	  cat $(BREAKDOWN_BUILD)/$$run.rst; \
	done; exit $$status

# The lane's rows against the top's run must fail: they do not add up to it.
power-breakdown-bad-input:
	! $(PYTHON) $(PROJECT)/scripts/power_breakdown/summary.py --rows $(BREAKDOWN_BUILD)/cir_lane.tsv --level lane \
	  --run $(SIGNOFF_RUNS)/masthead_cir > $(BREAKDOWN_BUILD)/bad_input.log
	grep -q '^BREAKDOWN ERROR: rows add up to' $(BREAKDOWN_BUILD)/bad_input.log

# Both must fail: a voltage file with a line that does not parse, and the
# hand-made reports of tests/cases/signoff_reports, which give no internal
# power.
ir-map-bad-input:
	mkdir -p $(BAD)
	$(call expect,$(IR_MAP) --level cir_lane --run $(PROJECT)/tests/cases/ir_map/bad_line --commit $(IR_MAP_LANE_COMMIT) \
	  --outlines $(BAD)/no_outlines.json --out $(BAD)/ir_map,$(BAD)/ir_map.log,$(BAD)/ir_map/cir_lane.rpt,IR MAP ERROR)

power-table-bad-input:
	mkdir -p $(BAD)
	$(call expect,$(PYTHON) $(PROJECT)/scripts/power_table/power_table.py --runs $(PROJECT)/tests/cases/signoff_reports \
	  --table $(BAD)/power_table.rst,$(BAD)/power_table.log,$(BAD)/power_table.log,POWER TABLE ERROR)
