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
CTS_INPUTS := flow/config.tcl flow/corners.tcl flow/cts.tcl flow/rpc_func.sdc
CTS_REPAIR_INPUTS := flow/config.tcl flow/corners.tcl flow/cts_repair.tcl flow/rpc_func.sdc
GROUTE_INPUTS := flow/config.tcl flow/corners.tcl flow/global_route.tcl flow/rpc_func.sdc
ROUTE_INPUTS := flow/config.tcl flow/corners.tcl flow/route.tcl flow/rpc_func.sdc
FINISH_INPUTS := flow/config.tcl flow/corners.tcl flow/finish.tcl flow/rpc_func.sdc
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
PYTHON_EXE ?= /opt/eda/bin/python3

.PHONY: synth floorplan place cts-tree cts groute route finish gds congestion check-floorplan FORCE

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
place: $(BUILD)/place.odb
cts: $(BUILD)/cts.odb
cts-tree: $(BUILD)/cts_tree.odb
groute: $(BUILD)/groute.odb
route: $(BUILD)/route.odb
finish: $(BUILD)/final.odb
gds: $(BUILD)/final.gds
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

$(BUILD)/cts_tree.hash: $(BUILD)/place.odb $(CTS_INPUTS) FORCE
	$(content_hash)

$(BUILD)/cts.hash: $(BUILD)/cts_tree.odb $(CTS_REPAIR_INPUTS) FORCE
	$(content_hash)

$(BUILD)/groute.hash: $(BUILD)/cts.odb $(GROUTE_INPUTS) FORCE
	$(content_hash)

# the number of router passes is part of the route stage's inputs
ROUTE_PASSES ?= 64
export ROUTE_PASSES
$(BUILD)/route.hash: $(BUILD)/groute.odb $(ROUTE_INPUTS) FORCE
	@mkdir -p $(BUILD)/log
	@(sha256sum $(filter-out FORCE,$^); echo "router passes $(ROUTE_PASSES)") > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/final.hash: $(BUILD)/route.odb $(FINISH_INPUTS) FORCE
	$(content_hash)

$(BUILD)/synth.v: $(BUILD)/synth.hash
	RTL_FILES="$(RTL_FILES)" yosys -q -c flow/synth.tcl -l $(BUILD)/log/synth.log
	cat $(BUILD)/synth_report.txt

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.hash
	$(OPENROAD) -log $(BUILD)/log/floorplan.log flow/floorplan.tcl

$(BUILD)/place.odb: $(BUILD)/place.hash
	$(OPENROAD) -log $(BUILD)/log/place.log flow/place.tcl
	cat $(BUILD)/place_report.txt

$(BUILD)/cts_tree.odb: $(BUILD)/cts_tree.hash
	$(OPENROAD) -log $(BUILD)/log/cts_tree.log flow/cts.tcl

$(BUILD)/cts.odb: $(BUILD)/cts.hash
	$(OPENROAD) -log $(BUILD)/log/cts.log flow/cts_repair.tcl
	head -12 $(BUILD)/cts_timing.txt

$(BUILD)/groute.odb: $(BUILD)/groute.hash
	$(OPENROAD) -log $(BUILD)/log/groute.log flow/global_route.tcl
	head -4 $(BUILD)/groute_timing.txt

$(BUILD)/route.odb: $(BUILD)/route.hash
	$(OPENROAD) -log $(BUILD)/log/route.log flow/route.tcl

$(BUILD)/final.odb: $(BUILD)/final.hash
	$(OPENROAD) -log $(BUILD)/log/finish.log flow/finish.tcl

# the layer map's LEF paths count from the folder of the DEF
$(BUILD)/klayout.lyt: $(BUILD)/final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $@ --reference-dir $(BUILD) \
	  --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef \
	    $(PLATFORM_DIR)/lef/fakeram7_{128x64,64x256}.lef

# the fakeram macros have an abstract only, so their cells stay empty in the stream
$(BUILD)/final.gds: $(BUILD)/final.odb $(BUILD)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram7_.*' klayout -zz -rd design_name=rpc -rd in_def=$(BUILD)/final.def \
	  -rd in_files="$(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
	  -rd seal_file= -rd layer_map= -rd out_file=$@ -rd tech_file=$(BUILD)/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py > $(BUILD)/log/gds.log 2>&1 || (tail $(BUILD)/log/gds.log; exit 1)

# the routed layout picture for runs/, reduced to 64 colours
PICTURE ?= runs/layout.png
.PHONY: picture
picture: $(BUILD)/final.odb
	convert $(BUILD)/final.png -colors 64 $(PICTURE)

$(BUILD)/place_congestion.txt: $(BUILD)/place.odb flow/config.tcl flow/congestion.tcl
	$(OPENROAD) -log $(BUILD)/log/congestion.log flow/congestion.tcl
	sed -n '/GRT-0096/,/GRT-0014/p' $(BUILD)/log/congestion.log > $@

# feed points of the top's M8 straps, written into the sign-off configuration
.PHONY: power-sources signoff
power-sources: $(BUILD)/floorplan.odb
	$(OPENROAD) scripts/power_sources.tcl

# the whole flow to the stream, sign-off in both modes, and the project's own checks
signoff:
	scripts/signoff.sh

# the project's own checks, on the final database
SIGNOFF_SPEF ?= build/signoff/rpc/parasitics/TT.spef
.PHONY: check-targets clock-skew idle-power scan-shift four-state
check-targets:
	CHECK_DB=$(BUILD)/final.odb $(OPENROAD) scripts/check_targets.tcl

clock-skew:
	CHECK_DB=$(BUILD)/final.odb CHECK_SPEF=$(SIGNOFF_SPEF) $(OPENROAD) scripts/clock_skew.tcl

idle-power:
	POWER_SPEF=$(SIGNOFF_SPEF) POWER_NETLIST=$(BUILD)/final.v scripts/idle_power.sh $(BUILD)/final.odb

scan-shift:
	scripts/scan_shift.sh $(BUILD)/final.v $(BUILD)/final.odb

four-state:
	tests/four_state/run.sh

.PHONY: bench model ci

bench:
	tests/run_bench.sh

model:
	$(MAKE) -C model

ci:
	scripts/ci.sh
