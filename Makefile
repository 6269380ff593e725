# Masthead-CIR build and checks
PYTHON ?= /usr/bin/python3
SIGNOFF ?= signoff
NUM_CORES ?= 8

.PHONY: ci ci-top-early model-test sram-model cases decap-capacitance lock-check bench-check coverage mutants faults handoff signoff release clean

# CI: the specification's checks on every landing
ci: model-test sram-model lock-check bench-check ring-checks coverage faults mutants place-check early ci-top-early

model-test:
	$(PYTHON) -m unittest discover -s model -p 'test_*.py'

# The project's SRAM model against the kit's, with its planted faults
sram-model:
	$(PYTHON) tests/sram_model/sram_model.py --out build/sram_model

cases:
	$(PYTHON) tests/cases/generate.py

# Capacitance of the decap cells from their transistors, the figures that
# the levels' DECAP_CELLS carry
decap-capacitance:
	$(PYTHON) scripts/decap/decap_capacitance.py --out build/decap

lock-check: eco-rtl
	$(SIGNOFF) run signoff/masthead_cir.toml --only lock,design --out build/signoff/ci-top-design
	$(SIGNOFF) run signoff/cir_lane.toml --only lock,design --out build/signoff/ci-lane-design

bench-check: eco-rtl
	$(SIGNOFF) run signoff/masthead_cir.toml --only lock,design,bench --out build/signoff/ci-top-bench

# The bench's resets and ring runs with the ring reset checks bound in, which
# reach inside the design and so stay out of sign-off's bench
RING_CHECKS = $(PYTHON) scripts/ring_checks/ring_checks.py
RING_CHECKS_BAD = build/checks/ring_checks/bad

.PHONY: ring-checks ring-checks-bad-inputs

ring-checks: eco-rtl
	$(RING_CHECKS) --out build/checks/ring_checks

# The bad inputs are the spine with the copy check removed, or with the
# lanes' hold taken one edge late. The hold latch would keep the late hold
# from raising the lanes' ring reset, so that input also passes the combined
# reset through the latch by feeding it to both of its inputs.
ring-checks-bad-inputs: eco-rtl
	rm -rf $(RING_CHECKS_BAD)
	mkdir -p $(RING_CHECKS_BAD)/no_check $(RING_CHECKS_BAD)/late_hold
	cp -r build/eco/rtl/spine $(RING_CHECKS_BAD)/no_check/
	sed -i "s/pending_valid <= ring_live;/pending_valid <= 1'b1;/" $(RING_CHECKS_BAD)/no_check/spine/cir_ring_spine.sv
	grep -q "pending_valid <= 1'b1;" $(RING_CHECKS_BAD)/no_check/spine/cir_ring_spine.sv
	! $(RING_CHECKS) --out $(RING_CHECKS_BAD)/no_check --spine $(RING_CHECKS_BAD)/no_check/spine --tests resets
	grep -q 'u_ring_reset_checks.*committed update .*, of which a copy was made in a ring reset' $(RING_CHECKS_BAD)/no_check/resets.log
	cp -r build/eco/rtl/spine $(RING_CHECKS_BAD)/late_hold/
	sed -i 's/copy_hold <= update_rise || copy_take || copy_delay\[0\];/copy_hold <= copy_take || copy_delay[0] || copy_delay[1];/' \
	  $(RING_CHECKS_BAD)/late_hold/spine/cir_ring_spine.sv
	grep -q 'copy_hold <= copy_take || copy_delay\[0\] || copy_delay\[1\];' $(RING_CHECKS_BAD)/late_hold/spine/cir_ring_spine.sv
	sed -i 's/\.rst_in_n(ring_rst_n_synced)/.rst_in_n(lane_ring_hold_n)/' $(RING_CHECKS_BAD)/late_hold/spine/cir_spine.sv
	grep -q '\.rst_in_n(lane_ring_hold_n)' $(RING_CHECKS_BAD)/late_hold/spine/cir_spine.sv
	! $(RING_CHECKS) --out $(RING_CHECKS_BAD)/late_hold --spine $(RING_CHECKS_BAD)/late_hold/spine --tests resets
	grep -q "u_ring_reset_checks: the lanes' ring reset rose while the spine's synchronized ring reset was low" \
	  $(RING_CHECKS_BAD)/late_hold/resets.log

# from RTL freeze on, 90% of lines and branches
coverage: eco-rtl
	$(SIGNOFF) run signoff/masthead_cir.toml --only coverage --out build/signoff/ci-top-coverage

mutants: eco-rtl
	$(SIGNOFF) run signoff/masthead_cir.toml --only mutants -j $(NUM_CORES) --out build/signoff/ci-top-mutants

faults: eco-rtl
	$(SIGNOFF) run signoff/masthead_cir.toml --only faults -j $(NUM_CORES) --out build/signoff/ci-top-faults

# The top placed early on an abstract of the placed lane, which needs no
# routed lane
ci-top-early:
	$(MAKE) top-early LANE_VIEWS=$(abspath build/cir_lane/abstract)

# Hand-off views of both levels as released: GDS, LEF, Liberty at three
# corners, netlist, parasitics and the constraints of every mode.
HANDOFF = build/handoff
handoff: lane-eco-gds lane-eco-views top-eco-gds top-eco-views
	mkdir -p $(HANDOFF)/cir_lane $(HANDOFF)/masthead_cir
	cp $(LANE_FINAL)/6_final.gds $(HANDOFF)/cir_lane/cir_lane.gds
	cp $(LANE_RELEASE_VIEWS)/cir_lane.lef $(LANE_RELEASE_VIEWS)/cir_lane_*.lib $(LANE_RELEASE_VIEWS)/cir_lane.v \
	  $(LANE_RELEASE_VIEWS)/cir_lane_*.spef $(HANDOFF)/cir_lane/
	cp flow/sdc/cir_lane_func.sdc flow/sdc/cir_lane_shift.sdc flow/sdc/cir_lane_bist.sdc flow/sdc/cir_lane_interface.sdc $(HANDOFF)/cir_lane/
	cp $(TOP_FINAL)/6_final.gds $(HANDOFF)/masthead_cir/masthead_cir.gds
	cp $(TOP_RELEASE_VIEWS)/masthead_cir.lef $(TOP_RELEASE_VIEWS)/masthead_cir_*.lib \
	  $(TOP_RELEASE_VIEWS)/masthead_cir.v $(TOP_RELEASE_VIEWS)/masthead_cir_*.spef $(HANDOFF)/masthead_cir/
	cp flow/sdc/masthead_cir_func.sdc flow/sdc/masthead_cir_shift.sdc flow/sdc/masthead_cir_bist.sdc \
	  flow/sdc/masthead_cir_interface.sdc $(HANDOFF)/masthead_cir/
	cp flow/masthead_cir/eco_ring_hold.sdc $(HANDOFF)/masthead_cir/masthead_cir_ring_hold.sdc

# the flow first, as the sign-off runs key their inputs with its sources
include flow/flow.mk
include flow/top.mk
include flow/eco.mk

# Sign-off: both levels rebuilt to GDS, the whole sign-off run of each level,
# the power check on the idle and detection workloads, then the project's
# own checks. A sign-off run is made again only when its inputs change, and
# the target fails if any run's verdict or any own check failed.
# The pending list only sorts a run's misses into open and failed, so a new
# row does not make the run again.
SIGNOFF_INPUTS = $(wildcard rtl/*.sv rtl/*/*.sv tb/*.sv tb/*/*.sv design.json designs/*.json signoff/*.toml \
  tests/cases/*/* tests/faults/* flow/sdc/*.sdc eco/*.patch flow/masthead_cir/eco_ring_hold.sdc)
SIGNOFF_SOURCES := $(call sources,signoff,$(SIGNOFF_INPUTS))
# The flow's targets are absolute paths, so these are too: make then builds
# the databases from an empty build folder. The top's design names the ECO's
# RTL, which the bench reads.
LANE_SIGNOFF_INPUTS = $(SIGNOFF_SOURCES) $(LANE_FINAL)/6_final.odb $(LANE_FINAL)/6_final.gds
TOP_SIGNOFF_INPUTS = $(SIGNOFF_SOURCES) $(ECO_RTL)/.patched $(TOP_FINAL)/6_final.odb $(TOP_FINAL)/6_final.gds \
  $(TOP_ECO_BUILD)/synth/1_synth.v $(LANE_FINAL)/6_final.gds \
  $(foreach view,cir_lane.lef cir_lane_slow.lib cir_lane_typ.lib cir_lane_fast.lib,$(LANE_RELEASE_VIEWS)/$(view))
SIGNOFF_REPORTS = build/signoff/cir_lane/report.json \
  build/signoff/masthead_cir/report.json \
  $(foreach level,cir_lane masthead_cir,$(foreach workload,idle detection,build/signoff/$(level)-power-$(workload)/report.json))

# A run that reaches its verdict exits with 0 or 1, and its report holds the
# verdict; a configuration that cannot be read exits with 2.
signoff_run = $(SIGNOFF) run signoff/$(1).toml -j $(NUM_CORES) $(2); test $$? -le 1 && test -f $@

build/signoff/cir_lane/report.json: $(LANE_SIGNOFF_INPUTS)
	$(call signoff_run,cir_lane,--record)

# The top's levels check and its power runs read the lane's report, so the
# lane's run comes first even under make -j.
build/signoff/masthead_cir/report.json: $(TOP_SIGNOFF_INPUTS) | build/signoff/cir_lane/report.json
	$(call signoff_run,masthead_cir,--record)

build/signoff/cir_lane-power-%/report.json: $(LANE_SIGNOFF_INPUTS)
	$(call signoff_run,cir_lane,--only power -D workload=test=$* --out $(@D))

build/signoff/masthead_cir-power-%/report.json: $(TOP_SIGNOFF_INPUTS) | build/signoff/cir_lane/report.json
	$(call signoff_run,masthead_cir,--only power -D workload=test=$* --out $(@D))

signoff: handoff $(SIGNOFF_REPORTS)
	status=0; \
	$(MAKE) checks || status=1; \
	$(MAKE) signoff-checks || status=1; \
	$(PYTHON) scripts/verdicts.py $(SIGNOFF_REPORTS) || status=1; \
	exit $$status

# Release: each level against the release bars, where nothing may be open,
# from the databases and sign-off runs that make signoff left. Each run has a
# folder of its own, so those runs' reports stay as they are, and the top's
# levels check still reads the lane's. Fails unless both verdicts are PASS.
RELEASE_REPORTS = build/signoff/cir_lane-release/report.json build/signoff/masthead_cir-release/report.json

build/signoff/%-release/report.json: $(SIGNOFF_REPORTS)
	$(call signoff_run,$*,--release --out $(@D))

release: $(RELEASE_REPORTS)
	$(PYTHON) scripts/verdicts.py --only-pass $(RELEASE_REPORTS)

clean:
	rm -rf build/*

include flow/checks.mk
include flow/signoff_checks.mk
include flow/ring_reset.mk
