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
PLACE_INPUTS := flow/config.tcl flow/setup.tcl flow/place.tcl flow/scan_chains.tcl flow/scan_stitch.tcl flow/rpc_func.sdc
CTS_INPUTS := flow/config.tcl flow/corners.tcl flow/cts.tcl flow/scan_chains.tcl flow/scan_restitch.tcl flow/rpc_func.sdc
CTS_REPAIR_INPUTS := flow/config.tcl flow/corners.tcl flow/clock_cells.tcl flow/cts_repair.tcl flow/cts_shift.tcl flow/rpc_func.sdc \
  flow/rpc_shift.sdc
GROUTE_INPUTS := flow/config.tcl flow/corners.tcl flow/clock_cells.tcl flow/global_route.tcl flow/rpc_func.sdc
ROUTE_INPUTS := flow/config.tcl flow/corners.tcl flow/route.tcl flow/rpc_func.sdc
ECO_INPUTS := flow/config.tcl flow/corners.tcl flow/clock_cells.tcl flow/eco.tcl flow/edge_swaps.tcl flow/eco_apply.tcl flow/rpc_func.sdc
FINISH_INPUTS := flow/config.tcl flow/corners.tcl flow/finish.tcl flow/eco_buffer.tcl flow/clock_cells.tcl flow/eco.tcl \
  flow/edge_swaps.tcl flow/eco_apply.tcl flow/rpc_func.sdc
STRIP_INPUTS := flow/config.tcl flow/corners.tcl flow/clock_cells.tcl flow/strip.tcl flow/pdn.tcl flow/rpc_func.sdc
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
PYTHON_EXE ?= /opt/eda/bin/python3

.PHONY: synth floorplan place cts-tree cts groute route eco finish gds congestion check-floorplan FORCE

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
place: $(BUILD)/place.odb
cts: $(BUILD)/cts.odb
cts-tree: $(BUILD)/cts_tree.odb
groute: $(BUILD)/groute.odb
route: $(BUILD)/route.odb
eco: $(BUILD)/eco.odb
finish: $(BUILD)/final.odb
gds: $(BUILD)/final.gds
congestion: $(BUILD)/place_congestion.txt

check-floorplan: $(BUILD)/place.odb
	$(OPENROAD) scripts/check_floorplan.tcl

# a stage runs again only when the content of its inputs changes, since a fresh checkout has new file dates; each
# make writes its own temporary stamp, because make signoff's two chains check the same stamps at once
define content_hash
	@mkdir -p $(BUILD)/log
	@stamp=$@.$$$$; sha256sum $(filter-out FORCE,$^) > $$stamp; if cmp -s $$stamp $@; then rm $$stamp; else mv $$stamp $@; fi
endef

$(BUILD)/synth.hash: $(SYNTH_INPUTS) FORCE
	$(content_hash)

$(BUILD)/floorplan.hash: $(BUILD)/synth.v $(FLOORPLAN_INPUTS) FORCE
	$(content_hash)

$(BUILD)/place.hash: $(BUILD)/floorplan.odb $(PLACE_INPUTS) FORCE
	$(content_hash)

$(BUILD)/cts_tree.hash: $(BUILD)/place.odb $(CTS_INPUTS) FORCE
	$(content_hash)

# in the strip revision the database before global route comes from the base's final one
# the strip's placement and global route run on two threads, as in run S15, whose database signed off; a stage
# repeats exactly only at the thread count it ran on, so that count is part of the stage's inputs
STRIP_THREADS ?= 2
ifdef STRIP_BASE
$(BUILD)/cts.hash: $(STRIP_BASE)/final.odb $(STRIP_INPUTS) FORCE
	@mkdir -p $(BUILD)/log
	@stamp=$@.$$$$; (sha256sum $(filter-out FORCE,$^); echo "threads $(STRIP_THREADS)") > $$stamp; if cmp -s $$stamp $@; then rm $$stamp; else mv $$stamp $@; fi
else
$(BUILD)/cts.hash: $(BUILD)/cts_tree.odb $(CTS_REPAIR_INPUTS) FORCE
	$(content_hash)
endif

# the strip revision's global route takes the most critical tenth of its nets first and chooses their layers by
# resistance (flow/global_route.tcl)
STRIP_CRITICAL_NETS ?= 10

# with STRIP_KEEP_WIRES=1 the strip revision's global-route stage keeps the base's wires on the nets that the strip
# left unchanged; it is off, since it did not shorten the detailed route (runs S12 and S13), so the strip routes in full
STRIP_KEEP_WIRES ?= 0
ifneq ($(and $(STRIP_BASE),$(filter 1,$(STRIP_KEEP_WIRES))),)
$(BUILD)/groute.hash: $(BUILD)/cts.odb $(GROUTE_INPUTS) flow/strip_wires.tcl FORCE
	$(content_hash)
else ifdef STRIP_BASE
$(BUILD)/groute.hash: $(BUILD)/cts.odb $(GROUTE_INPUTS) FORCE
	@mkdir -p $(BUILD)/log
	@stamp=$@.$$$$; (sha256sum $(filter-out FORCE,$^); echo "threads $(STRIP_THREADS)"; echo "critical nets $(STRIP_CRITICAL_NETS)") > $$stamp; if cmp -s $$stamp $@; then rm $$stamp; else mv $$stamp $@; fi
else
$(BUILD)/groute.hash: $(BUILD)/cts.odb $(GROUTE_INPUTS) FORCE
	$(content_hash)
endif

# the number of router passes is part of the route stage's inputs
ROUTE_PASSES ?= 64
export ROUTE_PASSES
$(BUILD)/route.hash: $(BUILD)/groute.odb $(ROUTE_INPUTS) FORCE
	@mkdir -p $(BUILD)/log
	@stamp=$@.$$$$; (sha256sum $(filter-out FORCE,$^); echo "router passes $(ROUTE_PASSES)") > $$stamp; if cmp -s $$stamp $@; then rm $$stamp; else mv $$stamp $@; fi

$(BUILD)/eco.hash: $(BUILD)/route.odb $(ECO_INPUTS) FORCE
	$(content_hash)

# in an ECO level of late change 1 the final database comes from a signed-off revision's final one
ECO1_INPUTS := flow/config.tcl flow/corners.tcl flow/eco1.tcl flow/rpc_func.sdc flow/rpc_shift.sdc
ifdef ECO1_START
$(BUILD)/final.hash: $(ECO1_START)/final.odb $(ECO1_INPUTS) FORCE
	$(content_hash)
else
$(BUILD)/final.hash: $(BUILD)/eco.odb $(FINISH_INPUTS) FORCE
	$(content_hash)
endif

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

ifdef STRIP_BASE
$(BUILD)/cts.odb: $(BUILD)/cts.hash
	THREADS=$(STRIP_THREADS) BASE_DIR=$(STRIP_BASE) $(OPENROAD) -log $(BUILD)/log/strip.log flow/strip.tcl
	head -4 $(BUILD)/cts_timing.txt
else
$(BUILD)/cts.odb: $(BUILD)/cts.hash
	$(OPENROAD) -log $(BUILD)/log/cts.log flow/cts_repair.tcl
	$(OPENROAD) -log $(BUILD)/log/cts_shift.log flow/cts_shift.tcl
	head -12 $(BUILD)/cts_timing.txt
	head -2 $(BUILD)/cts_shift_timing.txt
endif

$(BUILD)/groute.odb: $(BUILD)/groute.hash
	$(if $(STRIP_BASE),THREADS=$(STRIP_THREADS) GROUTE_CRITICAL_NETS=$(STRIP_CRITICAL_NETS)) $(OPENROAD) -log $(BUILD)/log/groute.log flow/global_route.tcl
ifneq ($(and $(STRIP_BASE),$(filter 1,$(STRIP_KEEP_WIRES))),)
	BASE_DIR=$(STRIP_BASE) $(OPENROAD) -log $(BUILD)/log/strip_wires.log flow/strip_wires.tcl
endif
	head -4 $(BUILD)/groute_timing.txt

$(BUILD)/route.odb: $(BUILD)/route.hash
	$(OPENROAD) -log $(BUILD)/log/route.log flow/route.tcl

# the routed database's last timing misses are repaired on the parasitics that sign-off extracts from it
SIGNOFF_CONFIG ?= signoff/rpc.toml
SIGNOFF_JOBS ?= 8
export SIGNOFF_JOBS
$(BUILD)/eco.odb: $(BUILD)/eco.hash
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only parasitics -D flow=$(BUILD) -D stage=route \
	  --out $(BUILD)/eco_parasitics > $(BUILD)/log/eco_parasitics.log 2>&1 || (tail $(BUILD)/log/eco_parasitics.log; exit 1)
	ECO_SPEF_DIR=$(BUILD)/eco_parasitics/parasitics $(OPENROAD) -log $(BUILD)/log/eco.log flow/eco.tcl
	$(OPENROAD) -log $(BUILD)/log/eco_apply.log flow/eco_apply.tcl
	cat $(BUILD)/eco_timing.txt

ifdef ECO1_START
$(BUILD)/final.odb: $(BUILD)/final.hash
	for step in change shift route; do \
	  ECO_STEP=$$step ECO_START=$(ECO1_START)/final.odb $(OPENROAD) -log $(BUILD)/log/eco1_$$step.log flow/eco1.tcl; \
	done
	cat $(BUILD)/eco1_timing.txt
else
# then the last slew misses: a buffer for the farther loads of each net over the aim, and a route of only the changed
# nets (flow/eco_buffer.tcl), again on sign-off's parasitics of the result until no pin is over, up to three rounds,
# then one round for the clock nets against the clock slew limit. The new buffers and rerouted nets change delays
# after the ECO, so the result is timed again on sign-off's parasitics, and a setup or hold miss gets the ECO's swaps
# (flow/eco.tcl with ECO_DATABASE=final), with faster clock cells above a launching register as the last resort
$(BUILD)/final.odb: $(BUILD)/final.hash
	$(OPENROAD) -log $(BUILD)/log/finish.log flow/finish.tcl
	spef=$(BUILD)/eco_parasitics/parasitics; \
	for round in 1 2 3; do \
	  BUFFER_ROUND=$$round ECO_STEP=change ECO_SPEF_DIR=$$spef \
	    $(OPENROAD) -log $(BUILD)/log/buffer_change_$$round.log flow/eco_buffer.tcl || exit 1; \
	  [ -s $(BUILD)/buffer_nets.txt ] || break; \
	  BUFFER_ROUND=$$round ECO_STEP=route $(OPENROAD) -log $(BUILD)/log/buffer_route_$$round.log flow/eco_buffer.tcl || exit 1; \
	  signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only parasitics -D flow=$(BUILD) -D stage=final \
	    --out $(BUILD)/buffer_parasitics_$$round > $(BUILD)/log/buffer_parasitics_$$round.log 2>&1 \
	    || (tail $(BUILD)/log/buffer_parasitics_$$round.log; exit 1); \
	  spef=$(BUILD)/buffer_parasitics_$$round/parasitics; \
	done; \
	BUFFER_KIND=clock ECO_STEP=change ECO_SPEF_DIR=$$spef \
	  $(OPENROAD) -log $(BUILD)/log/buffer_change_clock.log flow/eco_buffer.tcl || exit 1; \
	if [ -s $(BUILD)/buffer_nets.txt ]; then \
	  BUFFER_KIND=clock ECO_STEP=route $(OPENROAD) -log $(BUILD)/log/buffer_route_clock.log flow/eco_buffer.tcl || exit 1; \
	fi
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only parasitics -D flow=$(BUILD) -D stage=final \
	  --out $(BUILD)/final_parasitics > $(BUILD)/log/final_parasitics.log 2>&1 || (tail $(BUILD)/log/final_parasitics.log; exit 1)
	ECO_DATABASE=final ECO_SPEF_DIR=$(BUILD)/final_parasitics/parasitics $(OPENROAD) -log $(BUILD)/log/eco_final.log flow/eco.tcl
	ECO_DATABASE=final $(OPENROAD) -log $(BUILD)/log/eco_final_apply.log flow/eco_apply.tcl
	cat $(BUILD)/eco_final_timing.txt
endif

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

# hand-off views: stream, abstract, netlist, timing models and parasitics of each corner, constraints of each mode, pin order
VIEWS_INPUTS := flow/config.tcl flow/views.tcl flow/rpc_func.sdc flow/rpc_shift.sdc
VIEW_SPEF_DIR := $(BUILD)/views_parasitics/parasitics
.PHONY: views
views: $(BUILD)/views/rpc.lef

$(BUILD)/views.hash: $(BUILD)/final.odb $(BUILD)/final.gds $(VIEWS_INPUTS) FORCE
	$(content_hash)

$(BUILD)/views/rpc.lef: $(BUILD)/views.hash
	mkdir -p $(BUILD)/views
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only parasitics -D flow=$(BUILD) \
	  --out $(BUILD)/views_parasitics > $(BUILD)/log/views_parasitics.log 2>&1 || (tail $(BUILD)/log/views_parasitics.log; exit 1)
	for corner in SS TT FF; do \
	  VIEW_CORNER=$$corner VIEW_SPEF_DIR=$(VIEW_SPEF_DIR) $(OPENROAD) -log $(BUILD)/log/views_$$corner.log flow/views.tcl; \
	  cp $(VIEW_SPEF_DIR)/$$corner.spef $(BUILD)/views/rpc_$$corner.spef; \
	done
	for mode in func shift; do \
	  VIEW_MODE=$$mode VIEW_SPEF_DIR=$(VIEW_SPEF_DIR) $(OPENROAD) -log $(BUILD)/log/views_$$mode.log flow/views.tcl; \
	done
	cp $(BUILD)/final.gds $(BUILD)/views/rpc.gds
	cp $(BUILD)/final.v $(BUILD)/views/rpc.v
	VIEW_SPEF_DIR=$(VIEW_SPEF_DIR) $(OPENROAD) -log $(BUILD)/log/views.log flow/views.tcl

# the strip revision: the base's final database with the southern strip given up, in a build folder of its own
STRIP ?= build/strip
.PHONY: strip strip-views
strip: $(BUILD)/final.odb
	$(MAKE) BUILD=$(STRIP) STRIP_BASE=$(BUILD) SIGNOFF_CONFIG=signoff/rpc_strip.toml gds

strip-views: strip
	$(MAKE) BUILD=$(STRIP) STRIP_BASE=$(BUILD) SIGNOFF_CONFIG=signoff/rpc_strip.toml views

# the strip revision's own checks: macros, pins and outline against the base, and its utilization
.PHONY: check-strip strip-targets strip-sources
check-strip:
	BASE_DB=$(BUILD)/final.odb STRIP_DB=$(STRIP)/final.odb $(OPENROAD) scripts/check_strip.tcl

strip-targets:
	CHECK_DB=$(STRIP)/final.odb CHECK_SETTINGS=scripts/strip_targets.tcl $(OPENROAD) scripts/check_targets.tcl

strip-sources:
	SOURCES_DB=$(STRIP)/floorplan.odb SOURCES_OUT=signoff/power_sources_strip.toml $(OPENROAD) scripts/power_sources.tcl

# feed points of the top's M8 straps, written into the sign-off configuration
.PHONY: power-sources signoff
power-sources: $(BUILD)/floorplan.odb
	$(OPENROAD) scripts/power_sources.tcl

# the whole flow to the stream, sign-off in both modes, and the project's own checks
signoff:
	scripts/signoff.sh

# the project's own checks, on the final database
SIGNOFF_SPEF ?= build/signoff/rpc/parasitics/TT.spef
.PHONY: check-targets clock-skew idle-power scan-shift four-state four-state-eco1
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

# late change 1, the dropped-beat interrupt: the RTL and bench patch applied to a copy, its synthesis, and the layout
# change on the final database of each signed-off revision, each level in a build folder of its own
ECO1 ?= build/eco1
ECO1_SOURCE := $(ECO1)/source
ECO1_RTL := $(addprefix $(ECO1_SOURCE)/,$(RTL_FILES))
ECO1_FLOW ?= $(ECO1)/flow
STRIP_ECO1 ?= build/strip_eco1
.PHONY: eco1-source eco1-synth eco1 strip-eco1 eco1-views strip-eco1-views

eco1-source: $(ECO1_SOURCE)/design.json

$(ECO1)/source.hash: eco/eco1.patch design.json $(RTL_FILES) $(wildcard tb/*.sv) FORCE
	@mkdir -p $(ECO1)
	$(content_hash)

# the copy's design file names the patched sources and the unchanged memory models
$(ECO1_SOURCE)/design.json: $(ECO1)/source.hash
	rm -rf $(ECO1_SOURCE)
	mkdir -p $(ECO1_SOURCE)
	cp -r rtl tb $(ECO1_SOURCE)/
	patch -s -d $(ECO1_SOURCE) -p1 < eco/eco1.patch
	sed -e 's#"rtl/#"$(ECO1_SOURCE)/rtl/#' -e 's#"tb/rpc_#"$(ECO1_SOURCE)/tb/rpc_#' design.json > $@

eco1-synth: $(ECO1_SOURCE)/design.json
	$(MAKE) BUILD=$(ECO1)/synth RTL_FILES="$(ECO1_RTL)" $(ECO1)/synth/synth.v

eco1: eco1-synth $(BUILD)/final.odb
	$(MAKE) BUILD=$(ECO1_FLOW) ECO1_START=$(BUILD) SIGNOFF_CONFIG=signoff/rpc_eco1.toml gds

strip-eco1: eco1-synth
	$(MAKE) BUILD=$(STRIP_ECO1) ECO1_START=$(STRIP) SIGNOFF_CONFIG=signoff/rpc_strip_eco1.toml gds

eco1-views: eco1
	$(MAKE) BUILD=$(ECO1_FLOW) ECO1_START=$(BUILD) SIGNOFF_CONFIG=signoff/rpc_eco1.toml views

strip-eco1-views: strip-eco1
	$(MAKE) BUILD=$(STRIP_ECO1) ECO1_START=$(STRIP) SIGNOFF_CONFIG=signoff/rpc_strip_eco1.toml views

four-state-eco1: eco1-source
	FOUR_STATE_OUT=$(ECO1)/four_state FOUR_STATE_REPLACE="$(addprefix $(ECO1_SOURCE)/rtl/,rpc.sv rpc_regs.sv rpc_seq.sv)" \
	  tests/four_state/run.sh

.PHONY: bench model ci

bench:
	tests/run_bench.sh

model:
	$(MAKE) -C model

ci:
	scripts/ci.sh
