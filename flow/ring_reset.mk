# Timed netlist run of a ring reset against an update

# The netlists and parasitics are variables. By default the run takes the
# final top with the parasitics of its sign-off run. Each parasitics folder
# holds CORNER.spef, and the lane's go on every lane instance.
RING_RESET_BUILD ?= $(PROJECT)/build/checks/ring_reset_timing
RING_RESET_REPORT ?= $(PROJECT)/build/checks/ring_reset_timing.rpt
RING_RESET_TOP_NETLIST ?= $(TOP_FINAL)/6_final.v
RING_RESET_LANE_NETLIST ?= $(LANE_FINAL)/6_final.v
RING_RESET_TOP_PARASITICS ?= $(PROJECT)/build/signoff/masthead_cir/parasitics
RING_RESET_LANE_PARASITICS ?= $(PROJECT)/build/signoff/cir_lane/parasitics
RING_RESET_CORNERS ?= slow,fast
RING_RESET_THREADS ?= 4
# The spine takes the update at E1, copies the spine at E2 and checks the ring
# reset at the lanes' copy at E3, so the run steps from a core period before
# E1 to past E3's arrival at the registers, in picoseconds from E1 at the pin.
RING_RESET_FROM_PS ?= -8000
RING_RESET_TO_PS ?= 19000
RING_RESET = $(PYTHON) $(PROJECT)/scripts/ring_reset_timing/ring_reset_timing.py \
  --top-netlist $(RING_RESET_TOP_NETLIST) --lane-netlist $(RING_RESET_LANE_NETLIST) \
  --top-parasitics $(RING_RESET_TOP_PARASITICS) --lane-parasitics $(RING_RESET_LANE_PARASITICS) \
  --threads $(RING_RESET_THREADS)

.PHONY: ring-reset-timing ring-reset-timing-next ring-reset-timing-bad-input

ring-reset-timing:
	$(RING_RESET) --corners $(RING_RESET_CORNERS) --from-ps $(RING_RESET_FROM_PS) --to-ps $(RING_RESET_TO_PS) \
	  --out $(RING_RESET_BUILD) --report $(RING_RESET_REPORT)

ring-reset-timing-next:
	$(RING_RESET) --corners $(RING_RESET_CORNERS) --range e2 \
	  --out $(RING_RESET_BUILD)/next --report $(RING_RESET_BUILD)/next.rpt

# Bad input: lane 2 keeps its old bits in every new image, so each update
# that commits leaves a mixed image. A ring reset between E1 and E3 drops the
# update, so the four steps start 1 ns after E3 at the pin (two core periods
# after E1, 15.04 ns), where every segment has copied and the update commits.
# They must fail.
ring-reset-timing-bad-input:
	! $(RING_RESET) --corners slow --from-ps 16100 --to-ps 16250 --corrupt-lane 2 \
	  --out $(RING_RESET_BUILD)/bad --report $(RING_RESET_BUILD)/bad_input.rpt
	grep -q 'lane 2 old' $(RING_RESET_BUILD)/bad_input.rpt

# Timed netlist run of a sample reset across the core cycle that pops a frame's
# last group, and of a core reset across the ring edge that loads a status
# snapshot and the core edge that takes it, on the same netlists and
# parasitics. The ranges are the script's own, from that cycle and those edges.
SAMPLE_RESET_BUILD ?= $(PROJECT)/build/checks/sample_reset_timing
SAMPLE_RESET_REPORT ?= $(PROJECT)/build/checks/sample_reset_timing.rpt
SAMPLE_RESET = $(PYTHON) $(PROJECT)/scripts/sample_reset_timing/sample_reset_timing.py \
  --top-netlist $(RING_RESET_TOP_NETLIST) --lane-netlist $(RING_RESET_LANE_NETLIST) \
  --top-parasitics $(RING_RESET_TOP_PARASITICS) --lane-parasitics $(RING_RESET_LANE_PARASITICS) \
  --threads $(RING_RESET_THREADS)

.PHONY: sample-reset-timing sample-reset-timing-bad-input

sample-reset-timing:
	$(SAMPLE_RESET) --corners $(RING_RESET_CORNERS) --out $(SAMPLE_RESET_BUILD) --report $(SAMPLE_RESET_REPORT)

# Bad input, the two hazards that the spine's mend removed put back in the
# netlist. With the spine's view of the sample reset taken ahead of its
# synchronizer, the read side clears part way through a cycle, and a fall near
# the end of the last group's cycle leaves a frame with neither a record nor an
# abandon. With the snapshot cleared by the core reset, a core reset just ahead
# of the load edge loads a snapshot that is partly cleared.
sample-reset-timing-bad-input:
	! $(SAMPLE_RESET) --corners slow --sweeps frame --frame-from-ps 6000 --frame-to-ps 9500 --corrupt sample-view \
	  --out $(SAMPLE_RESET_BUILD)/bad_view --report $(SAMPLE_RESET_BUILD)/bad_view.rpt
	grep -q 'records and frames_abandoned up by' $(SAMPLE_RESET_BUILD)/bad_view.rpt
	! $(SAMPLE_RESET) --corners slow --sweeps load --load-from-ps -4500 --load-to-ps -1500 --load-step-ps 10 \
	  --corrupt snapshot-reset --out $(SAMPLE_RESET_BUILD)/bad_snapshot --report $(SAMPLE_RESET_BUILD)/bad_snapshot.rpt
	grep -q 'cleared: .*; kept: ' $(SAMPLE_RESET_BUILD)/bad_snapshot.rpt
