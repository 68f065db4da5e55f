# Own sign-off checks, included by the Makefile

CHECK_DIR ?= build/checks
REPORT_DIR ?= $(BUILD)/reports
CHECK_THREADS ?= 4
FINAL_ODB ?= $(BUILD)/final/aqp.odb
SCAN_ODB ?= $(FINAL_ODB)
CLOCK_ODB ?= $(FINAL_ODB)
CHAINS_REPORT ?= $(BUILD)/cts/chains.rpt
SIGNOFF_PARASITICS ?= build/signoff/aqp/parasitics
CHECK_SPEF ?= $(wildcard $(SIGNOFF_PARASITICS)/SS.spef)
CHECK_SPEF_FAST ?= $(wildcard $(SIGNOFF_PARASITICS)/FF.spef)
CHECK_PYTHON = TMPDIR=/tmp openroad -no_splash -python -exit
CHECK_OPENROAD = TMPDIR=/tmp THREADS=$(CHECK_THREADS) timeout 1h openroad -no_splash -exit

.PHONY: scan-shift scan-shift-fault check-cells check-cells-fault stage-slack stage-slack-fault \
  scan-en-check scan-en-check-fault \
  clock-report clock-report-fault sparse-rate sparse-rate-control own-checks

# Scan shift through every chain, then with one chain cut, and with one chain's inversion stated
# wrongly to the bench and in the stitch report
scan-shift: $(SCAN_ODB)
	CHAINS_REPORT=$(CHAINS_REPORT) flow/scan_shift.sh $(CHECK_DIR)/scan_shift $(SCAN_ODB)

scan-shift-fault: $(SCAN_ODB)
	mkdir -p $(CHECK_DIR)/scan_shift_fault
	$(CHECK_PYTHON) tests/scan_shift/chains.py $(SCAN_ODB) $(CHECK_DIR)/scan_shift_fault/chains.txt \
	  $(CHECK_DIR)/scan_shift_fault/aqp.v
	$(PYTHON) tests/scan_shift/break_chain.py $(CHECK_DIR)/scan_shift_fault/aqp.v $(CHECK_DIR)/scan_shift_fault/cut.v
	! flow/scan_shift.sh $(CHECK_DIR)/scan_shift_fault/cut $(SCAN_ODB) $(CHECK_DIR)/scan_shift_fault/cut.v
	grep -q "^SCAN SHIFT FAIL" $(CHECK_DIR)/scan_shift_fault/cut/run.log
	! flow/scan_shift.sh $(CHECK_DIR)/scan_shift_fault/parity $(SCAN_ODB) +flip_parity=15
	grep -q "^chain 15 .* [1-9][0-9]* wrong" $(CHECK_DIR)/scan_shift_fault/parity/run.log
	sed -E '/^3 /{s/ even / odd /;t;s/ odd / even /}' $(CHAINS_REPORT) > $(CHECK_DIR)/scan_shift_fault/chains.rpt
	! $(CHECK_PYTHON) tests/scan_shift/chains.py $(SCAN_ODB) $(CHECK_DIR)/scan_shift_fault/report.txt \
	  $(CHECK_DIR)/scan_shift_fault/report.v $(CHECK_DIR)/scan_shift_fault/chains.rpt \
	  > $(CHECK_DIR)/scan_shift_fault/report.log 2>&1
	grep -q "^FAIL  chain 3: " $(CHECK_DIR)/scan_shift_fault/report.log

# SLVT share, lane flop fanout and cells without a load, each seen to fail on a broken copy
check-cells: $(FINAL_ODB)
	$(CHECK_PYTHON) flow/check_cells.py $(FINAL_ODB)

check-cells-fault: $(FINAL_ODB)
	mkdir -p $(CHECK_DIR)
	$(CHECK_PYTHON) tests/break_checks.py cells $(FINAL_ODB) $(CHECK_DIR)/broken_cells.odb
	! $(CHECK_PYTHON) flow/check_cells.py $(CHECK_DIR)/broken_cells.odb > $(CHECK_DIR)/broken_cells.log 2>&1
	grep -q "^FAIL  SLVT share" $(CHECK_DIR)/broken_cells.log
	grep -q "^ *[0-9]*  u_lane0.valid_e1" $(CHECK_DIR)/broken_cells.log
	grep -q "^FAIL  .* lane flops drive at most 24 load pins" $(CHECK_DIR)/broken_cells.log
	grep -q "^ *idle_inverter  INVx1_ASAP7_75t_L  u_lane0.idle_e13$$" $(CHECK_DIR)/broken_cells.log
	grep -q "^FAIL  [0-9]* standard cells drive no load pin or port" $(CHECK_DIR)/broken_cells.log

# Setup slack per lane stage and the clone record, from routed timing. With no SPEF from
# sign-off, or CHECK_SPEF= on the command line, the parasitics are extracted here.
stage-slack: $(FINAL_ODB)
	mkdir -p $(REPORT_DIR)
	INPUT_ODB=$(FINAL_ODB) SPEF=$(CHECK_SPEF) CLONE_RECORD=$(BUILD)/place/clone_record.csv REPORT_DIR=$(REPORT_DIR) \
	  $(CHECK_OPENROAD) flow/stage_slack.tcl 2>&1 | tee $(REPORT_DIR)/stage_slack.log

stage-slack-fault: $(BUILD)/place/aqp.odb
	mkdir -p $(CHECK_DIR)/stage_slack_fault
	$(CHECK_PYTHON) tests/break_checks.py stages $< $(CHECK_DIR)/broken_stages.odb
	! INPUT_ODB=$(CHECK_DIR)/broken_stages.odb PARASITICS=placement CLONE_RECORD=$(BUILD)/place/clone_record.csv \
	  REPORT_DIR=$(CHECK_DIR)/stage_slack_fault $(CHECK_OPENROAD) flow/stage_slack.tcl \
	  > $(CHECK_DIR)/stage_slack_fault/stage_slack.log 2>&1
	grep -q "^FAIL  stage E16 has no endpoint" $(CHECK_DIR)/stage_slack_fault/stage_slack.log

# Setup of scan_en to every scan flop under the flow's test-mode bounds, from the routed block,
# and the same check on a copy of the constraints that leaves chain 15's scan_en paths unbounded
scan-en-check: $(FINAL_ODB)
	mkdir -p $(REPORT_DIR)
	INPUT_ODB=$(FINAL_ODB) SPEF=$(BUILD)/final/aqp.spef CHECK_SDC=constraints/aqp_func.sdc REPORT_DIR=$(REPORT_DIR) \
	  $(CHECK_OPENROAD) flow/scan_en_check.tcl 2>&1 | tee $(REPORT_DIR)/scan_en_check.log
	grep -q "^PASS  every SE pin" $(REPORT_DIR)/scan_en_check.log

scan-en-check-fault: $(FINAL_ODB)
	rm -rf $(CHECK_DIR)/scan_en_fault
	mkdir -p $(CHECK_DIR)/scan_en_fault/constraints
	cp constraints/*.sdc $(CHECK_DIR)/scan_en_fault/constraints/
	sed -i 's/^  set_max_delay .* -from \[get_ports scan_en\] -to \[get_clocks ring_clk\]$$/  set_false_path -setup -from [get_ports scan_en] -to [get_clocks ring_clk]/' \
	  $(CHECK_DIR)/scan_en_fault/constraints/aqp_func.sdc
	! diff -q constraints/aqp_func.sdc $(CHECK_DIR)/scan_en_fault/constraints/aqp_func.sdc > /dev/null
	! INPUT_ODB=$(FINAL_ODB) SPEF=$(BUILD)/final/aqp.spef CHECK_SDC=$(CHECK_DIR)/scan_en_fault/constraints/aqp_func.sdc \
	  REPORT_DIR=$(CHECK_DIR)/scan_en_fault $(CHECK_OPENROAD) flow/scan_en_check.tcl > $(CHECK_DIR)/scan_en_fault/check.log 2>&1
	grep -q "^FAIL  [0-9]* of [0-9]* SE pins on ring_clk end no timed path from scan_en" $(CHECK_DIR)/scan_en_fault/check.log

# Utilisation and clock trees, and the placed database seen to fail for want of a tree
clock-report: $(CLOCK_ODB)
	mkdir -p $(REPORT_DIR)
	INPUT_ODB=$(CLOCK_ODB) SPEF_SLOW=$(CHECK_SPEF) SPEF_FAST=$(CHECK_SPEF_FAST) REPORT_DIR=$(REPORT_DIR) \
	  $(CHECK_OPENROAD) flow/clock_report.tcl 2>&1 | tee $(REPORT_DIR)/clock_report.log

clock-report-fault: $(BUILD)/place/aqp.odb
	mkdir -p $(CHECK_DIR)/clock_report_fault
	! INPUT_ODB=$< REPORT_DIR=$(CHECK_DIR)/clock_report_fault $(CHECK_OPENROAD) flow/clock_report.tcl \
	  > $(CHECK_DIR)/clock_report_fault/clock_report.log 2>&1
	grep -q "^FAIL  no clock tree" $(CHECK_DIR)/clock_report_fault/clock_report.log

# Power by cell group on the sign-off workload, and the same with one pin's activity dropped
# from the file and with a duty cycle out of range
POWER_ODB ?= $(FINAL_ODB)
POWER_SPEF ?= $(BUILD)/final/aqp.spef
POWER_ACTIVITY ?= build/signoff/aqp/activity/activity.tcl
POWER_FAULT_DIR = $(CHECK_DIR)/power_report_fault
.PHONY: power-report power-report-fault

power-report: $(POWER_ODB) $(POWER_SPEF) $(POWER_ACTIVITY)
	mkdir -p $(REPORT_DIR)
	INPUT_ODB=$(POWER_ODB) SPEF=$(POWER_SPEF) ACTIVITY=$(POWER_ACTIVITY) REPORT_DIR=$(REPORT_DIR) \
	  $(CHECK_OPENROAD) flow/power_report.tcl 2>&1 | tee $(REPORT_DIR)/power_report.log

power-report-fault: $(POWER_ODB) $(POWER_SPEF) $(POWER_ACTIVITY)
	mkdir -p $(POWER_FAULT_DIR)
	sed '0,/\.CLK)" {/{/\.CLK)" {/d}' $(POWER_ACTIVITY) > $(POWER_FAULT_DIR)/dropped.tcl
	test $$(($$(wc -l < $(POWER_ACTIVITY)) - $$(wc -l < $(POWER_FAULT_DIR)/dropped.tcl))) -eq 1
	! INPUT_ODB=$(POWER_ODB) SPEF=$(POWER_SPEF) ACTIVITY=$(POWER_FAULT_DIR)/dropped.tcl \
	  REPORT_DIR=$(POWER_FAULT_DIR)/dropped $(CHECK_OPENROAD) flow/power_report.tcl \
	  > $(POWER_FAULT_DIR)/dropped.log 2>&1
	grep -q "^FAIL  no activity on .*/CLK (propagated)$$" $(POWER_FAULT_DIR)/dropped.log
	grep -q "^FAIL  1 of [0-9]* signal pins have no activity" $(POWER_FAULT_DIR)/dropped.log
	sed '2s/ [0-9.e+-]*}$$/ 1.5}/' $(POWER_ACTIVITY) > $(POWER_FAULT_DIR)/duty.tcl
	! INPUT_ODB=$(POWER_ODB) SPEF=$(POWER_SPEF) ACTIVITY=$(POWER_FAULT_DIR)/duty.tcl \
	  REPORT_DIR=$(POWER_FAULT_DIR)/duty $(CHECK_OPENROAD) flow/power_report.tcl \
	  > $(POWER_FAULT_DIR)/duty.log 2>&1
	grep -q "^FAIL  .*duty.tcl line 2: cannot parse" $(POWER_FAULT_DIR)/duty.log

# Lane rate on sparse passes, a case outside sign-off's twelve runs, and the same script on the
# unipredicted case
sparse-rate:
	flow/bench_run.sh $(CHECK_DIR)/sparse_rate +test=sparse

sparse-rate-control:
	flow/bench_run.sh $(CHECK_DIR)/sparse_rate_control +test=unipred

# The trial top comes last: its fault case reads the trial's own flat timing. Run without -j.
own-checks: scan-shift scan-shift-fault check-cells check-cells-fault stage-slack stage-slack-fault \
  scan-en-check scan-en-check-fault \
  clock-report clock-report-fault sparse-rate sparse-rate-control clock-gate-idle clock-gate-idle-fault \
  bench-fault readback readback-fault top-spef top-spef-fault compare-builds-fault top-trial top-trial-fault \
  power-report power-report-fault

# Trial top level on the hand-off views, and its fault case: the fast session reading the slow
# models
VIEWS ?= $(BUILD)/views
TOP_TRIAL_DIR ?= $(BUILD)/top_trial
.PHONY: top-trial top-trial-fault top-spef top-spef-fault

top-trial: $(VIEWS)/aqp.lef
	mkdir -p $(TOP_TRIAL_DIR)
	status=0; THREADS=$(CHECK_THREADS) PYTHON=$(PYTHON) flow/top_trial.sh $(VIEWS) $(TOP_TRIAL_DIR) \
	  > $(TOP_TRIAL_DIR).log 2>&1 || status=1; cat $(TOP_TRIAL_DIR).log; exit $$status

top-trial-fault:
	mkdir -p $(TOP_TRIAL_DIR)
	! THREADS=$(CHECK_THREADS) PYTHON=$(PYTHON) flow/top_trial.sh $(VIEWS) $(TOP_TRIAL_DIR) fault \
	  > $(TOP_TRIAL_DIR)/fault.log 2>&1
	cat $(TOP_TRIAL_DIR)/fault.log
	grep -q "^FAIL  model fast: aqp_slow_early.lib is characterised at 0.63 V 100 C" $(TOP_TRIAL_DIR)/fault.log
	grep -q "^TOP TRIAL FAIL" $(TOP_TRIAL_DIR)/fault.log

# The flat reference's parasitics: flow/top_spef.py on a small top and block, whose boundary nets
# must come out as one D_NET each with both sides' wire; and on a block that lacks its port q's
# D_NET, which must stop the stitch
TOP_SPEF_CASE = tests/cases/top_spef
TOP_SPEF_DIR = $(CHECK_DIR)/top_spef

top-spef:
	mkdir -p $(TOP_SPEF_DIR)
	$(PYTHON) flow/top_spef.py $(TOP_SPEF_CASE)/top.spef $(TOP_SPEF_CASE)/block.spef u_aqp $(TOP_SPEF_DIR)/flat.spef
	awk '/^\*D_NET \*3 /,/^\*END/' $(TOP_SPEF_DIR)/flat.spef > $(TOP_SPEF_DIR)/q_top.txt
	grep -q '^\*D_NET \*3 0.008$$' $(TOP_SPEF_DIR)/q_top.txt
	grep -q '^\*I \*2:D I ' $(TOP_SPEF_DIR)/q_top.txt
	grep -q '^\*I \*12:Y O ' $(TOP_SPEF_DIR)/q_top.txt
	! grep -q '\*1:q' $(TOP_SPEF_DIR)/q_top.txt
	grep -q '^4 \*3:1000005 \*3:900000 1400$$' $(TOP_SPEF_DIR)/q_top.txt
	grep -q '^1 \*3:900000 \*3:1 10$$' $(TOP_SPEF_DIR)/q_top.txt
	grep -q '^\*11 u_aqp/q$$' $(TOP_SPEF_DIR)/flat.spef
	@echo "top-spef: pass"

top-spef-fault:
	mkdir -p $(TOP_SPEF_DIR)
	rm -f $(TOP_SPEF_DIR)/fault.spef
	! $(PYTHON) flow/top_spef.py $(TOP_SPEF_CASE)/top.spef $(TOP_SPEF_CASE)/block_no_q.spef u_aqp \
	  $(TOP_SPEF_DIR)/fault.spef > $(TOP_SPEF_DIR)/fault.log 2>&1
	cat $(TOP_SPEF_DIR)/fault.log
	grep -q "^top_spef: 1 ports of u_aqp on no D_NET of aqp's SPEF, first q$$" $(TOP_SPEF_DIR)/fault.log
	test ! -e $(TOP_SPEF_DIR)/fault.spef
	@echo "top-spef-fault: pass"

# Two builds of one commit, compared stage by stage, file by file (logs aside). OTHER_BUILD names
# the second build's block folder. The fault case compares the build with a linked copy of itself
# in which one byte of the global-route database is flipped, one view is missing, one SPEF view
# has another date and the finished block's SPEF has another date and one more byte.
.PHONY: compare-builds compare-builds-fault
OTHER_BUILD ?=
COMPARE_FAULT = $(CHECK_DIR)/compare_fault

compare-builds:
	test -n "$(OTHER_BUILD)" || { echo "compare-builds: set OTHER_BUILD to the second build's block folder"; exit 1; }
	mkdir -p $(CHECK_DIR)
	$(PYTHON) flow/compare_builds.py $(BUILD) $(OTHER_BUILD) | tee $(CHECK_DIR)/compare_builds.log
	grep -q "^COMPARE PASS" $(CHECK_DIR)/compare_builds.log

compare-builds-fault: $(BUILD)/views/aqp.lef
	rm -rf $(COMPARE_FAULT) && mkdir -p $(COMPARE_FAULT)
	cp -rs $(abspath $(BUILD))/. $(COMPARE_FAULT)/
	rm $(COMPARE_FAULT)/groute/aqp.odb $(COMPARE_FAULT)/views/aqp_fast.spef \
	  $(COMPARE_FAULT)/views/aqp_slow.spef $(COMPARE_FAULT)/final/aqp.spef
	cp $(BUILD)/groute/aqp.odb $(COMPARE_FAULT)/groute/aqp.odb
	$(PYTHON) -c "import sys; p = sys.argv[1]; b = bytearray(open(p, 'rb').read()); \
	  b[len(b) // 2] ^= 1; open(p, 'wb').write(b)" $(COMPARE_FAULT)/groute/aqp.odb
	sed '3s/^\*DATE ".*"$$/*DATE "00:00:00 Monday January 1, 2000"/' $(BUILD)/views/aqp_slow.spef \
	  > $(COMPARE_FAULT)/views/aqp_slow.spef
	sed -e '3s/^\*DATE ".*"$$/*DATE "00:00:00 Monday January 1, 2000"/' -e '$$s/$$/ /' \
	  $(BUILD)/final/aqp.spef > $(COMPARE_FAULT)/final/aqp.spef
	! $(PYTHON) flow/compare_builds.py $(BUILD) $(COMPARE_FAULT) > $(CHECK_DIR)/compare_fault.log
	grep -q "^cts  *same " $(CHECK_DIR)/compare_fault.log
	grep -q "^groute  *FAIL .*differ: aqp.odb" $(CHECK_DIR)/compare_fault.log
	grep -q "^final  *FAIL .*differ: aqp.spef" $(CHECK_DIR)/compare_fault.log
	grep -q "^views  *FAIL .*equal but for the SPEF date: aqp_slow.spef.*on one side only: aqp_fast.spef" \
	  $(CHECK_DIR)/compare_fault.log
	grep -q "^COMPARE FAIL: first stage that differs: groute$$" $(CHECK_DIR)/compare_fault.log
