# Tests and checks, included by the Makefile

CHECK_DIR ?= build/checks
OPENROAD_PYTHON = TMPDIR=/tmp openroad -no_splash -python -exit

.PHONY: model-test function-signoff early-signoff targets targets-fault four-state four-state-fault ci signoff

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

CI_STEPS = model-test function-signoff place early-signoff targets targets-fault four-state four-state-fault

# Make stops at the first step that fails, so reaching the summary means every step passed.
ci: $(CI_STEPS)
	@echo "ci: $(words $(CI_STEPS)) passed, 0 failed"

# Whole sign-off: the level from a clean build to GDS, the sign-off command, then the project's
# own checks. Every step runs, and the target fails if any of them failed.
signoff: $(BUILD)/final/aqp.gds $(BUILD)/views/aqp.lef
	status=0; \
	signoff run signoff/aqp.toml --out build/signoff/aqp || status=1; \
	$(MAKE) -k own-checks targets four-state || status=1; \
	exit $$status
