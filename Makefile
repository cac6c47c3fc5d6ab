SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

PYTHON ?= python3
BUILD ?= build/flow
export BUILD_DIR := $(BUILD)
RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
OPENROAD := openroad -no_init -exit
export QT_QPA_PLATFORM := offscreen

SYNTH_INPUTS := flow/config.tcl flow/synth.tcl $(RTL_FILES)
FLOORPLAN_INPUTS := flow/config.tcl flow/setup.tcl flow/floorplan.tcl flow/scan_swap.tcl \
  flow/macros.tcl flow/pins.tcl flow/pdn.tcl flow/rpc_func.sdc
PLACE_INPUTS := flow/config.tcl flow/setup.tcl flow/place.tcl flow/scan_stitch.tcl flow/rpc_func.sdc

.PHONY: synth floorplan place congestion check-floorplan FORCE

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
place: $(BUILD)/place.odb
congestion: $(BUILD)/place_congestion.txt

check-floorplan: $(BUILD)/place.odb
	$(OPENROAD) scripts/check_floorplan.tcl

# a stage runs again only when the content of its inputs changes, since a fresh checkout has new file dates
define content_hash
	@mkdir -p $(BUILD)/log
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(BUILD)/synth.hash: $(SYNTH_INPUTS) FORCE
	$(content_hash)

$(BUILD)/floorplan.hash: $(BUILD)/synth.v $(FLOORPLAN_INPUTS) FORCE
	$(content_hash)

$(BUILD)/place.hash: $(BUILD)/floorplan.odb $(PLACE_INPUTS) FORCE
	$(content_hash)

$(BUILD)/synth.v: $(BUILD)/synth.hash
	RTL_FILES="$(RTL_FILES)" yosys -q -c flow/synth.tcl -l $(BUILD)/log/synth.log
	cat $(BUILD)/synth_report.txt

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.hash
	$(OPENROAD) -log $(BUILD)/log/floorplan.log flow/floorplan.tcl

$(BUILD)/place.odb: $(BUILD)/place.hash
	$(OPENROAD) -log $(BUILD)/log/place.log flow/place.tcl
	cat $(BUILD)/place_report.txt

$(BUILD)/place_congestion.txt: $(BUILD)/place.odb flow/config.tcl flow/congestion.tcl
	$(OPENROAD) -log $(BUILD)/log/congestion.log flow/congestion.tcl
	sed -n '/GRT-0096/,/GRT-0014/p' $(BUILD)/log/congestion.log > $@

.PHONY: bench model ci

bench:
	tests/run_bench.sh

model:
	$(MAKE) -C model

ci:
	scripts/ci.sh
