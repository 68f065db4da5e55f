# Dropwort-AQP implementation flow

BUILD ?= build/aqp
LANES ?= 2
THREADS ?= 8
TIMEOUT ?= 3h
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3

# Synthesis settings
SYNTH_VT ?= LVT

export FLOW_HOME THREADS LANES SYNTH_VT
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

DESIGN_FILES := $(shell $(PYTHON) flow/design_files.py design.json)
SDC := $(wildcard constraints/*.sdc)
OPENROAD = TMPDIR=/tmp BUILD_DIR=$(BUILD) STAGE_DIR=$(@D) timeout $(TIMEOUT) openroad -no_splash -exit
STAMP = @$(PYTHON) flow/stamp.py $@

.PHONY: synth floorplan macros pins pdn taps scan place congestion cells clean FORCE
synth: $(BUILD)/synth/aqp.v
floorplan: $(BUILD)/floorplan/aqp.odb
macros: $(BUILD)/macros/aqp.odb
pins: $(BUILD)/pins/aqp.odb
pdn: $(BUILD)/pdn/aqp.odb
taps: $(BUILD)/taps/aqp.odb
scan: $(BUILD)/scan/aqp.odb
place: $(BUILD)/place/aqp.odb

# Synthesis
$(BUILD)/synth/inputs.stamp: FORCE
	$(STAMP) $(DESIGN_FILES) flow/synth.tcl flow/abc.script -- LANES=$(LANES) SYNTH_VT=$(SYNTH_VT)

$(BUILD)/synth/aqp.v: $(BUILD)/synth/inputs.stamp
	TMPDIR=/tmp STAGE_DIR=$(@D) DESIGN_FILES="$(DESIGN_FILES)" timeout $(TIMEOUT) \
	  yosys -q -l $(@D)/synth.log -c flow/synth.tcl
	$(PYTHON) flow/cell_count.py $(@D)/cells.rpt $(LANES)=$@

# Cell counts at both lane counts
cells: $(BUILD)/synth/aqp.v
	$(MAKE) synth LANES=1 BUILD=$(BUILD)/lanes1
	$(PYTHON) flow/cell_count.py $(BUILD)/synth/cell_count.rpt \
	  $(LANES)=$(BUILD)/synth/aqp.v 1=$(BUILD)/lanes1/synth/aqp.v

# Floorplan
$(BUILD)/floorplan/inputs.stamp: FORCE
	$(STAMP) flow/floorplan.tcl flow/setup.tcl $(SDC)

$(BUILD)/floorplan/aqp.odb: $(BUILD)/synth/aqp.v $(BUILD)/floorplan/inputs.stamp
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(@D)/floorplan.log

# SRAM placement
$(BUILD)/macros/inputs.stamp: FORCE
	$(STAMP) flow/macros.tcl flow/setup.tcl

$(BUILD)/macros/aqp.odb: $(BUILD)/floorplan/aqp.odb $(BUILD)/macros/inputs.stamp
	INPUT_ODB=$< $(OPENROAD) flow/macros.tcl 2>&1 | tee $(@D)/macros.log

# Pin placement
$(BUILD)/pins/inputs.stamp: FORCE
	$(STAMP) flow/pins.tcl flow/setup.tcl

$(BUILD)/pins/aqp.odb: $(BUILD)/macros/aqp.odb $(BUILD)/pins/inputs.stamp
	INPUT_ODB=$< $(OPENROAD) flow/pins.tcl 2>&1 | tee $(@D)/pins.log

# Power grid
$(BUILD)/pdn/inputs.stamp: FORCE
	$(STAMP) flow/pdn.tcl flow/setup.tcl

$(BUILD)/pdn/aqp.odb: $(BUILD)/pins/aqp.odb $(BUILD)/pdn/inputs.stamp
	INPUT_ODB=$< $(OPENROAD) flow/pdn.tcl 2>&1 | tee $(@D)/pdn.log

# Tap cells
$(BUILD)/taps/inputs.stamp: FORCE
	$(STAMP) flow/taps.tcl flow/setup.tcl

$(BUILD)/taps/aqp.odb: $(BUILD)/pdn/aqp.odb $(BUILD)/taps/inputs.stamp
	INPUT_ODB=$< $(OPENROAD) flow/taps.tcl 2>&1 | tee $(@D)/taps.log

# Scan flops
$(BUILD)/scan/inputs.stamp: FORCE
	$(STAMP) flow/scan_swap.tcl flow/setup.tcl

$(BUILD)/scan/aqp.odb: $(BUILD)/taps/aqp.odb $(BUILD)/scan/inputs.stamp
	INPUT_ODB=$< $(OPENROAD) flow/scan_swap.tcl 2>&1 | tee $(@D)/scan_swap.log

# Placement, register cloning and the layout picture
$(BUILD)/place/inputs.stamp: FORCE
	$(STAMP) flow/place.tcl flow/clone.tcl flow/picture.py flow/setup.tcl $(SDC)

$(BUILD)/place/aqp.odb: $(BUILD)/scan/aqp.odb $(BUILD)/place/inputs.stamp
	INPUT_ODB=$< $(OPENROAD) flow/place.tcl 2>&1 | tee $(@D)/place.log
	openroad -python -exit flow/picture.py $@ $(@D)/aqp.png > $(@D)/picture.log 2>&1

# Quick global route of the placed block, for overflow
congestion: $(BUILD)/place/aqp.odb
	@mkdir -p $(BUILD)/congestion
	INPUT_ODB=$< TMPDIR=/tmp BUILD_DIR=$(BUILD) STAGE_DIR=$(BUILD)/congestion timeout $(TIMEOUT) \
	  openroad -no_splash -exit flow/congestion.tcl 2>&1 | tee $(BUILD)/congestion/congestion.log

clean:
	rm -rf $(BUILD)

# Back end, project checks and tests
include backend.mk checks.mk
include tests.mk
