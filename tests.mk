# Tests and checks, included by the Makefile

CHECK_DIR ?= build/checks
OPENROAD_PYTHON = TMPDIR=/tmp openroad -no_splash -python -exit

.PHONY: model-test function-signoff early-signoff targets targets-fault four-state four-state-fault \
  crossing-proof crossing-proof-fault \
  mutant-proof mutant-proof-fault ci signoff \
  clock-gate-idle clock-gate-idle-fault status-reset status-reset-fault ring-reset-short ring-reset-short-fault bench-fault

# Model and its cases
model-test:
	$(PYTHON) -m pytest -q model

# Lock, design, bench, coverage and mutants by the sign-off command
function-signoff:
	signoff run signoff/aqp.toml --only lock,design,bench,coverage,mutants --out $(CHECK_DIR)/function

# Constraints and taps on the placed database
early-signoff: $(BUILD)/place/aqp.odb
	signoff run signoff/aqp.toml --early $(BUILD)/place/aqp.odb --out $(CHECK_DIR)/early

# Floorplan and scan targets, and the same check seen to fail on a broken copy
targets: $(BUILD)/place/aqp.odb
	$(OPENROAD_PYTHON) flow/check_targets.py $(BUILD)/place/aqp.odb

targets-fault: $(BUILD)/place/aqp.odb
	mkdir -p $(CHECK_DIR)
	$(OPENROAD_PYTHON) tests/break_floorplan.py $(BUILD)/place/aqp.odb $(CHECK_DIR)/broken.odb
	! $(OPENROAD_PYTHON) flow/check_targets.py $(CHECK_DIR)/broken.odb > $(CHECK_DIR)/broken.log 2>&1
	grep -q "^FAIL  lane 1 banks 0 and 1 are MY and R0" $(CHECK_DIR)/broken.log
	grep -q "^FAIL  port qp_valid is on the east edge" $(CHECK_DIR)/broken.log

# Four-state simulation of the synthesized netlist, and without resets to see it fail
four-state: $(BUILD)/synth/aqp.v
	flow/four_state.sh $(CHECK_DIR)/four_state $(BUILD)/synth/aqp.v

four-state-fault: $(BUILD)/synth/aqp.v
	! flow/four_state.sh $(CHECK_DIR)/four_state_fault $(BUILD)/synth/aqp.v +no_reset

# Gated bank clocks quiet while their lane has nothing in flight. The probes look into the RTL,
# which the sign-off bench may not, so these are builds of the same bench with AQP_CLOCK_PROBES.
CLOCK_PROBES = BENCH_DEFINES=+define+AQP_CLOCK_PROBES

clock-gate-idle:
	$(CLOCK_PROBES) flow/bench_run.sh $(CHECK_DIR)/clock_gate_idle/small +test=small
	$(CLOCK_PROBES) flow/bench_run.sh $(CHECK_DIR)/clock_gate_idle/ring_config +test=ring_config

# The same check on copies of the RTL with one bank clock gate's test enable held high
clock-gate-idle-fault:
	for gate in even odd; do \
	  folder=$(CHECK_DIR)/clock_gate_fault/$$gate; \
	  rm -rf $$folder && mkdir -p $$folder/rtl && cp rtl/*.sv $$folder/rtl/ || exit 1; \
	  sed -i "/u_gate_bank_$$gate (/,/);/s/(scan_en)/(1)/" $$folder/rtl/aqp_lane.sv; \
	  grep -A6 "u_gate_bank_$$gate (" $$folder/rtl/aqp_lane.sv | grep -q "scan_en *(1)" || exit 1; \
	  ! RTL_DIR=$$folder/rtl $(CLOCK_PROBES) flow/bench_run.sh $$folder/run +test=small || exit 1; \
	  grep -q "^ERROR .*lane 0: clock_bank_$$gate rose" $$folder/run/run.log || exit 1; \
	done

# Status snapshot held still at every load of the ring's copy, across short clk resets placed
# after each change of the status request. The probes look into u_config and u_ring.
STATUS_PROBES = BENCH_DEFINES=+define+AQP_STATUS_PROBES

status-reset:
	$(STATUS_PROBES) flow/bench_run.sh $(CHECK_DIR)/status_reset +test=status_reset
	grep "^status snapshot loads checked" $(CHECK_DIR)/status_reset/run.log

# Ring reset of two edges after an odd number of writes, then a pass on each lane and a mapper
# frame, which must run on the written configuration
ring-reset-short:
	flow/bench_run.sh $(CHECK_DIR)/ring_reset_short +test=ring_reset_short
	grep "^ring reset short:" $(CHECK_DIR)/ring_reset_short/run.log

# The same on a copy of the RTL that clears the ring registers at the edge at which a two-edge
# reset ends, as the reset state that the clk side follows falls
SHORT_FAULT = $(CHECK_DIR)/ring_reset_short_fault

ring-reset-short-fault:
	rm -rf $(SHORT_FAULT) && mkdir -p $(SHORT_FAULT) && cp -r rtl $(SHORT_FAULT)/
	sed -i -e 's/^        ring_reset_state <= ring_reset_early | ring_reset | (|ring_reset_history\[1:0\]);$$/        ring_reset_state <= ring_reset_early;/' \
	  -e 's/^    assign ring_clear = ring_reset_history\[0\];$$/    assign ring_clear = ring_reset \& (ring_reset_history[0] | ~ring_reset_early);/' \
	  $(SHORT_FAULT)/rtl/aqp_ring.sv
	grep -q "^        ring_reset_state <= ring_reset_early;$$" $(SHORT_FAULT)/rtl/aqp_ring.sv
	grep -q "^    assign ring_clear = ring_reset & (ring_reset_history\[0\] | ~ring_reset_early);$$" $(SHORT_FAULT)/rtl/aqp_ring.sv
	! RTL_DIR=$(SHORT_FAULT)/rtl flow/bench_run.sh $(SHORT_FAULT)/run +test=ring_reset_short
	grep -q "^ERROR .*QP beat [0-9]*: expected .* data 1616161616161616, seen .* data 2020202020202020" $(SHORT_FAULT)/run/run.log
	grep -q "^ERROR .*lane 1 odd stream: beat 3 of pass 1 has prop_last 0, expected 1" $(SHORT_FAULT)/run/run.log

# The same on a copy of the RTL in which a clk reset clears the status request again
STATUS_FAULT = $(CHECK_DIR)/status_reset_fault

status-reset-fault:
	rm -rf $(STATUS_FAULT) && mkdir -p $(STATUS_FAULT) && cp -r rtl $(STATUS_FAULT)/
	sed -i 's/^        if (~request_hold) begin$$/        if (reset) begin\n            status_request <= 1'"'"'b0;\n        end else if (~request_hold) begin/' \
	  $(STATUS_FAULT)/rtl/aqp_config.sv
	! diff -q -r rtl $(STATUS_FAULT)/rtl > /dev/null
	! RTL_DIR=$(STATUS_FAULT)/rtl $(STATUS_PROBES) flow/bench_run.sh $(STATUS_FAULT)/run +test=status_reset
	grep -m 4 "^ERROR .*ring loaded status snapshot [0-9]* at .* but status_dropped went from" $(STATUS_FAULT)/run/run.log

# The bench's macro access, sweep and window checks, each on a copy of the RTL with one fault:
# bank 3 of every lane enabled in every read slot, admission that does not wait for the sweep,
# the window start sixteen row pairs too far at 22 words a row, and two words short up to 15
BENCH_FAULT = $(CHECK_DIR)/bench_fault

bench-fault:
	rm -rf $(BENCH_FAULT)
	for fault in access sweep window_far window_short; do \
	  mkdir -p $(BENCH_FAULT)/$$fault/rtl && cp rtl/*.sv $(BENCH_FAULT)/$$fault/rtl/ || exit 1; \
	done
	sed -i "s@assign access_e12 = {4{slot_stage\[12\]}} & slot_e12.active;@assign access_e12 = ({4{slot_stage[12]}} \& slot_e12.active) | 4'b1000;@" \
	  $(BENCH_FAULT)/access/rtl/aqp_lane.sv
	sed -i "s@ & (&lane_swept)@@" $(BENCH_FAULT)/sweep/rtl/aqp_input.sv
	sed -i "s@start_pair = 9'(255 / words);@start_pair = 9'(255 / words + (words == 22 ? 16 : 0));@" \
	  $(BENCH_FAULT)/window_far/rtl/aqp_lane.sv
	sed -i "s@start_column = 5'(255 % words);@start_column = 5'(255 % words) \& (words <= 15 ? 5'b11101 : 5'b11111);@" \
	  $(BENCH_FAULT)/window_short/rtl/aqp_lane.sv
	for fault in access sweep window_far window_short; do \
	  ! diff -q rtl $(BENCH_FAULT)/$$fault/rtl > /dev/null || exit 1; \
	done
	! RTL_DIR=$(BENCH_FAULT)/access/rtl flow/bench_run.sh $(BENCH_FAULT)/access/run +test=small
	grep -q "^ERROR .*lane 0: bank 3 read word [0-9]* at cycle [0-9]*, and the turn did not write it back" $(BENCH_FAULT)/access/run/run.log
	! RTL_DIR=$(BENCH_FAULT)/sweep/rtl flow/bench_run.sh $(BENCH_FAULT)/sweep/run +test=core_reset
	grep -q "^ERROR .*stat_ready high [0-9]* cycles after the reset, before the banks are swept" $(BENCH_FAULT)/sweep/run/run.log
	! RTL_DIR=$(BENCH_FAULT)/window_far/rtl flow/bench_run.sh $(BENCH_FAULT)/window_far/run +test=forwarding
	grep -q "^ERROR .*lane 1 even stream: beat [0-9]* of pass 5, expected" $(BENCH_FAULT)/window_far/run/run.log
	! RTL_DIR=$(BENCH_FAULT)/window_short/rtl flow/bench_run.sh $(BENCH_FAULT)/window_short/run +test=forwarding
	grep -q "^ERROR .*lane 0 held the stream after a jump to (80, 28), which the window allows" $(BENCH_FAULT)/window_short/run/run.log

# The inverted reserved[2] of the QP output credit proved equivalent where admission samples
# mapper_ok, and two cases that sby must refute with a counterexample: reserved[1] inverted, and
# reserved[2] with mapper_ok compared in every cycle
mutant-proof:
	mkdir -p $(CHECK_DIR)/mutant_proof
	sby -f -d $(CHECK_DIR)/mutant_proof/reserved2 tests/mutant_proof/mutant_proof.sby reserved2

mutant-proof-fault:
	mkdir -p $(CHECK_DIR)/mutant_proof
	sby -f -d $(CHECK_DIR)/mutant_proof/reserved1 tests/mutant_proof/mutant_proof.sby reserved1
	sby -f -d $(CHECK_DIR)/mutant_proof/alone tests/mutant_proof/mutant_proof.sby alone

# Status and configuration crossings of the ring and clk sides under every order of clock edges,
# resets of either domain and late synchroniser resolution: the proof, the reachability of loads
# after each kind of reset, and three copies of the RTL that the proof must refute. One clears the
# status request with a reset of clk, as a design that withdraws a request would. One lets the
# ring answer from the second edge after its reset, earlier than the specification allows; the
# snapshot stays safe there, so only the proof's answer-timing property refutes it. One clears
# the ring registers at the edge at which a two-edge reset ends, with the reset state that the
# clk side follows falling at that same edge.
crossing-proof:
	mkdir -p $(CHECK_DIR)/crossing_proof
	sby -f -d $(CHECK_DIR)/crossing_proof/prove tests/formal/status_crossing.sby prove
	sby -f -d $(CHECK_DIR)/crossing_proof/cover tests/formal/status_crossing.sby cover

CROSSING_FAULT = $(CHECK_DIR)/crossing_fault

crossing-proof-fault:
	rm -rf $(CROSSING_FAULT)
	for fault in withdraw early_answer clear_at_fall; do \
	  mkdir -p $(CROSSING_FAULT)/$$fault/tests $(CROSSING_FAULT)/$$fault/tb || exit 1; \
	  cp -r rtl $(CROSSING_FAULT)/$$fault/ && cp -r tests/formal $(CROSSING_FAULT)/$$fault/tests/ || exit 1; \
	  cp tb/icg_cell.sv $(CROSSING_FAULT)/$$fault/tb/ || exit 1; \
	done
	sed -i 's/^        if (~request_hold) begin$$/        if (reset) begin\n            status_request <= 1'"'"'b0;\n        end else if (~request_hold) begin/' \
	  $(CROSSING_FAULT)/withdraw/rtl/aqp_config.sv
	sed -i 's/^    assign acknowledge_hold = ring_reset | (|ring_reset_history);$$/    assign acknowledge_hold = ring_reset | ring_reset_history[0];/' \
	  $(CROSSING_FAULT)/early_answer/rtl/aqp_ring.sv
	sed -i -e 's/^        ring_reset_state <= ring_reset_early | ring_reset | (|ring_reset_history\[1:0\]);$$/        ring_reset_state <= ring_reset_early;/' \
	  -e 's/^    assign ring_clear = ring_reset_history\[0\];$$/    assign ring_clear = ring_reset \& (ring_reset_history[0] | ~ring_reset_early);/' \
	  $(CROSSING_FAULT)/clear_at_fall/rtl/aqp_ring.sv
	grep -q "^        ring_reset_state <= ring_reset_early;$$" $(CROSSING_FAULT)/clear_at_fall/rtl/aqp_ring.sv
	grep -q "^    assign ring_clear = ring_reset & (ring_reset_history\[0\] | ~ring_reset_early);$$" \
	  $(CROSSING_FAULT)/clear_at_fall/rtl/aqp_ring.sv
	for fault in withdraw early_answer clear_at_fall; do \
	  ! diff -q -r rtl $(CROSSING_FAULT)/$$fault/rtl > /dev/null || exit 1; \
	  ! (cd $(CROSSING_FAULT)/$$fault && sby -f -d run tests/formal/status_crossing.sby prove) > $(CROSSING_FAULT)/$$fault.log 2>&1 || exit 1; \
	  grep -q "DONE (FAIL, rc=2)" $(CROSSING_FAULT)/$$fault.log || exit 1; \
	done

CI_STEPS = model-test function-signoff bench-fault status-reset status-reset-fault ring-reset-short ring-reset-short-fault mutant-proof mutant-proof-fault crossing-proof crossing-proof-fault place early-signoff targets targets-fault four-state four-state-fault

# Make stops at the first step that fails, so reaching the summary means every step passed.
ci: $(CI_STEPS)
	@echo "ci: $(words $(CI_STEPS)) passed, 0 failed"

# Whole sign-off: the level from a clean build to GDS, the sign-off command, then the project's
# own checks. Every step runs, and the target fails if any of them failed. SIGNOFF_ARGS=--record
# renews runs/signoff.csv after a change that moves the figures.
SIGNOFF_ARGS ?=
signoff: $(BUILD)/final/aqp.gds $(BUILD)/views/aqp.lef
	status=0; \
	signoff run signoff/aqp.toml $(SIGNOFF_ARGS) --out build/signoff/aqp || status=1; \
	$(MAKE) -k own-checks targets four-state || status=1; \
	exit $$status

# Read-back of the hand-off views, each in a fresh session
.PHONY: readback readback-fault
readback: $(BUILD)/views/aqp.lef
	flow/readback.sh $(BUILD)/views $(CHECK_DIR)/readback

# The same on a copy with three views cut short (the abstract at half its bytes, the slow
# parasitics before their middle net, which reads without an error, and the functional
# constraints at 1,200 lines) and with the fast late model given as the early one
READBACK_FAULT = $(CHECK_DIR)/readback_fault

readback-fault: $(BUILD)/views/aqp.lef
	rm -rf $(READBACK_FAULT) && mkdir -p $(READBACK_FAULT)/views
	ln -s $(abspath $(BUILD)/views)/{aqp*,model_*.csv} $(READBACK_FAULT)/views/
	rm $(READBACK_FAULT)/views/{aqp.lef,aqp_slow.spef,aqp_func.sdc,aqp_fast_early.lib}
	sed 's/^library (aqp_fast_late)/library (aqp_fast_early)/' $(BUILD)/views/aqp_fast_late.lib \
	  > $(READBACK_FAULT)/views/aqp_fast_early.lib
	head -c $$(( $$(stat -c %s $(BUILD)/views/aqp.lef) / 2 )) $(BUILD)/views/aqp.lef > $(READBACK_FAULT)/views/aqp.lef
	middle=$$(grep -n '^\*D_NET' $(BUILD)/views/aqp_slow.spef | awk -F: '{line[NR] = $$1} END {print line[int(NR / 2)]}'); \
	  head -n $$((middle - 1)) $(BUILD)/views/aqp_slow.spef > $(READBACK_FAULT)/views/aqp_slow.spef
	head -n 1200 $(BUILD)/views/aqp_func.sdc > $(READBACK_FAULT)/views/aqp_func.sdc
	! flow/readback.sh $(READBACK_FAULT)/views $(READBACK_FAULT) > $(READBACK_FAULT)/readback.log 2>&1
	grep -q "^FAIL  abstract: " $(READBACK_FAULT)/readback.log
	grep -q "^FAIL  aqp.lef: " $(READBACK_FAULT)/readback.log
	grep -q "^FAIL  aqp_slow.spef: [0-9]* drivers unannotated" $(READBACK_FAULT)/readback.log
	grep -q "^FAIL  aqp_func.sdc: .*ending with the design rule section" $(READBACK_FAULT)/readback.log
	grep -q "^FAIL  aqp_fast_early.lib and aqp_fast_late.lib: .* within 0.01 ps" $(READBACK_FAULT)/readback.log
