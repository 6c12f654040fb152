# Malachite-DPB build

BUILD ?= build/dpb
THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export THREADS

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FUNC = constraints/dpb_func.sdc
SDC_LAYOUT = constraints/dpb_layout.sdc
CONSTRAINTS = $(wildcard constraints/*.sdc constraints/*.tcl)
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
LIBERTY = $(foreach vt,LVT RVT SLVT,$(foreach group,SEQ SIMPLE AO OA INVBUF,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
  $(foreach macro,fakeram7_256x256 fakeram_256x64 fakeregfile_128x64,$(LIB_DIR)/$(macro).lib)

comma := ,
empty :=
space := $(empty) $(empty)

include tools/flow.mk
LAYOUT_TOOLS = tools/flow.mk tools/layout_checks.tcl

.DELETE_ON_ERROR:

.PHONY: synth floorplan place netlist check early equiv cts route eco gds clocks signoff handoff clean FORCE

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/2_floorplan.odb
place: $(BUILD)/3_place.odb $(BUILD)/3_place_report.txt
netlist: $(BUILD)/3_place.v
cts: $(BUILD)/4_cts.odb
route: $(BUILD)/5_route.odb
eco: $(BUILD)/final.def
gds: $(BUILD)/final.gds

# Write a stage key: a hash of the stage's inputs and tool versions, replaced only when it changes, so that
# a stage reruns when the content of its inputs changes and not when a file is only touched
define stage_key
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(TOOL_VERSIONS)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F) changed"; fi
endef

$(BUILD)/synth.key: FORCE
	$(call stage_key,$(RTL_FILES) $(CONSTRAINTS) tools/synth.tcl tools/flow.mk)

$(BUILD)/synth.v: $(BUILD)/synth.key
	printf '%s\n' $(RTL_FILES) > $(BUILD)/rtl.f
	$(run_synth)

$(BUILD)/floorplan.key: $(BUILD)/synth.v FORCE
	$(call stage_key,$(BUILD)/synth.v $(CONSTRAINTS) $(LAYOUT_TOOLS) flow/setup.tcl flow/floorplan.tcl \
	  flow/pins.tcl flow/scan_swap.tcl flow/pdn.tcl)

$(BUILD)/2_floorplan.odb: $(BUILD)/floorplan.key
	BUILD_DIR=$(BUILD) NETLIST=$(BUILD)/synth.v SDC=$(SDC_LAYOUT) $(call run_layout,flow/floorplan.tcl,$(BUILD)/2_floorplan.log,power_grid clocked timed)

$(BUILD)/place.key: $(BUILD)/2_floorplan.odb FORCE
	$(call stage_key,$(BUILD)/floorplan.key $(CONSTRAINTS) $(LAYOUT_TOOLS) flow/setup.tcl flow/place.tcl \
	  flow/scan_stitch.tcl)

$(BUILD)/3_place.odb: $(BUILD)/place.key
	BUILD_DIR=$(BUILD) SDC=$(SDC_LAYOUT) $(call run_layout,flow/place.tcl,$(BUILD)/3_place.log,placement power_grid clocked timed)

$(BUILD)/report.key: $(BUILD)/3_place.odb FORCE
	$(call stage_key,$(BUILD)/place.key flow/setup.tcl flow/report.tcl)

$(BUILD)/3_place_report.txt: $(BUILD)/report.key
	BUILD_DIR=$(BUILD) SDC=$(SDC_LAYOUT) $(call run_report,flow/report.tcl,$(BUILD)/3_place_report.log)
	cat $@

$(BUILD)/3_place.v: $(BUILD)/3_place.odb
	$(write_placed_netlist)

# Clock trees, routing and the GDS
$(BUILD)/cts.key: $(BUILD)/3_place.odb FORCE
	$(call stage_key,$(BUILD)/place.key $(CONSTRAINTS) $(LAYOUT_TOOLS) flow/setup.tcl flow/cts.tcl)

$(BUILD)/4_cts.odb: $(BUILD)/cts.key
	BUILD_DIR=$(BUILD) SDC=$(SDC_LAYOUT) $(call run_layout,flow/cts.tcl,$(BUILD)/4_cts.log,placement power_grid clocked,$(TREE_MESSAGES))
	cat $(BUILD)/4_cts_tree.txt

$(BUILD)/route.key: $(BUILD)/4_cts.odb FORCE
	$(call stage_key,$(BUILD)/cts.key $(CONSTRAINTS) $(LAYOUT_TOOLS) flow/setup.tcl flow/route.tcl)

$(BUILD)/5_route.odb: $(BUILD)/route.key
	BUILD_DIR=$(BUILD) SDC=$(SDC_LAYOUT) $(call run_layout,flow/route.tcl,$(BUILD)/5_route.log,placement power_grid clocked routed,$(TREE_MESSAGES))

# ECO on the routed database: one round of repair in each sign-off mode,
# then one with the layout constraints, which writes the routed views
ECO_CHECKS = placement power_grid clocked routed
$(BUILD)/eco.key: $(BUILD)/5_route.odb FORCE
	$(call stage_key,$(BUILD)/route.key $(CONSTRAINTS) $(LAYOUT_TOOLS) flow/setup.tcl flow/eco.tcl)

$(BUILD)/final.def: $(BUILD)/eco.key
	rm -f $(BUILD)/6_eco_report.txt
	BUILD_DIR=$(BUILD) SDC=constraints/dpb_func.sdc ECO_MODE=func ECO_INPUT=5_route.odb ECO_OUTPUT=6_eco_func.odb \
	  $(call run_layout,flow/eco.tcl,$(BUILD)/6_eco_func.log,$(ECO_CHECKS),$(TREE_MESSAGES))
	BUILD_DIR=$(BUILD) SDC=constraints/dpb_shift.sdc ECO_MODE=shift ECO_INPUT=6_eco_func.odb ECO_OUTPUT=6_eco_shift.odb \
	  $(call run_layout,flow/eco.tcl,$(BUILD)/6_eco_shift.log,$(ECO_CHECKS),$(TREE_MESSAGES))
	BUILD_DIR=$(BUILD) SDC=constraints/dpb_capture.sdc ECO_MODE=capture ECO_INPUT=6_eco_shift.odb ECO_OUTPUT=6_eco_capture.odb \
	  $(call run_layout,flow/eco.tcl,$(BUILD)/6_eco_capture.log,$(ECO_CHECKS),$(TREE_MESSAGES))
	BUILD_DIR=$(BUILD) SDC=$(SDC_LAYOUT) ECO_MODE=layout ECO_INPUT=6_eco_capture.odb ECO_OUTPUT=final.odb ECO_FINAL=1 \
	  $(call run_layout,flow/eco.tcl,$(BUILD)/6_eco_layout.log,$(ECO_CHECKS),$(TREE_MESSAGES))
	cat $(BUILD)/6_eco_report.txt $(BUILD)/5_route_tree.txt

$(BUILD)/gds.key: $(BUILD)/final.def FORCE
	$(call stage_key,$(BUILD)/eco.key flow/stream.py)

$(BUILD)/final.gds: $(BUILD)/gds.key
	BUILD_DIR=$(BUILD) python3 flow/stream.py > $(BUILD)/6_stream.log 2>&1 || { rm -f $@; tail -20 $(BUILD)/6_stream.log; exit 1; }
	grep '^stream:' $(BUILD)/6_stream.log

# Checks of the placed design
check: $(BUILD)/3_place.odb
	python3 scripts/check_floorplan.py --def $(BUILD)/3_place.def --floorplan-def $(BUILD)/2_floorplan.def \
	  --flow flow

early: $(BUILD)/3_place.odb
	signoff run signoff/dpb.toml -D build=$(BUILD) --early $(BUILD)/3_place.def

EQUIV_NETLIST ?= $(BUILD)/3_place.v
equiv: $(EQUIV_NETLIST)
	$(run_equiv)

# Sign-off of the routed design, and the project's own checks of it. One
# sign-off run takes all of the machine's memory at this size, so nothing
# else heavy may run beside it.
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv, and
# SIGNOFF_ARGS=--release applies the release bars.
SIGNOFF_ARGS ?=
signoff: $(BUILD)/final.gds $(BUILD)/final.def
	status=0; \
	signoff run signoff/dpb.toml -D build=$(BUILD) -j 4 $(SIGNOFF_ARGS) || status=1; \
	for corner in SS FF; do \
	  $(call clock_report,$$corner) > $(BUILD)/clock_report_$$corner.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL)|^clock_report: (SS|FF) ' $(BUILD)/clock_report_$$corner.log || status=1; \
	done; \
	python3 scripts/check_floorplan.py --def $(BUILD)/final.def --floorplan-def $(BUILD)/2_floorplan.def --flow flow || status=1; \
	python3 scripts/check_scan_chains.py --chains $(BUILD)/scan_chains.txt --def $(BUILD)/final.def || status=1; \
	python3 scripts/check_slvt.py $(BUILD)/final.def || status=1; \
	scripts/scan_sim.sh --netlist $(BUILD)/final.v --chains $(BUILD)/scan_chains.txt --build $(BUILD)/scan_sim || status=1; \
	scripts/occ_sim.sh --build $(BUILD)/occ_sim || status=1; \
	tools/occ_netlist_sim.sh --netlist $(BUILD)/final.v --build $(BUILD)/occ_netlist_sim || status=1; \
	for corner in SS FF; do \
	  tools/occ_sdf_sim.sh --netlist $(BUILD)/final.v --def $(BUILD)/final.def --spef $(BUILD)/final.spef \
	    --corner $$corner --build $(BUILD)/occ_sdf_sim_$$corner || status=1; \
	done; \
	tools/xcheck.sh --build $(BUILD)/xcheck || status=1; \
	exit $$status

# Views for the level above: GDS, netlist, parasitics, abstract, constraints
# and timing models. Each model is written in a session of its own, since a
# second corner would leak into it. The kit's extraction rules have one
# corner, so one SPEF serves SS and FF.
HANDOFF = $(BUILD)/handoff
HANDOFF_MODES = func shift capture
handoff: $(BUILD)/final.gds $(BUILD)/final.def
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/lib $(HANDOFF)/sdc
	cp $(BUILD)/final.gds $(HANDOFF)/dpb.gds
	cp $(BUILD)/final.v $(HANDOFF)/dpb.v
	cp $(BUILD)/final.spef $(HANDOFF)/dpb.spef
	cp $(BUILD)/scan_chains.txt $(HANDOFF)/dpb_scan_chains.txt
	for mode in $(HANDOFF_MODES); do \
	  python3 scripts/flatten_sdc.py constraints/dpb_$$mode.sdc $(HANDOFF)/sdc/dpb_$$mode.sdc || exit 1; \
	done
	BUILD_DIR=$(BUILD) SDC=$(SDC_LAYOUT) $(call run_report,flow/abstract.tcl,$(HANDOFF)/abstract.log)
	python3 scripts/check_abstract.py --lef $(HANDOFF)/dpb.lef --def $(BUILD)/final.def
	for mode in $(HANDOFF_MODES); do for corner in slow fast; do \
	  BUILD_DIR=$(BUILD) SDC=$(HANDOFF)/sdc/dpb_$$mode.sdc MODE=$$mode CORNER=$$corner \
	    $(call run_report,flow/timing_model.tcl,$(HANDOFF)/lib/dpb_$${mode}_$$corner.log) || exit 1; \
	done; done
	python3 scripts/check_timing_model.py --handoff $(HANDOFF) --modes '$(HANDOFF_MODES)'
	ls -l $(HANDOFF) $(HANDOFF)/lib $(HANDOFF)/sdc

clean:
	rm -rf $(BUILD)

# Protocol models, run outside CI
include murphi/model.mk
