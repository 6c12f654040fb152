# Malachite-DPB build

BUILD ?= build/dpb
THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export THREADS

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FUNC = constraints/dpb_func.sdc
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

.PHONY: synth floorplan place netlist check early equiv cts route signoff clean FORCE

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/2_floorplan.odb
place: $(BUILD)/3_place.odb $(BUILD)/3_place_report.txt
netlist: $(BUILD)/3_place.v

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
	BUILD_DIR=$(BUILD) NETLIST=$(BUILD)/synth.v SDC=$(SDC_FUNC) $(call run_layout,flow/floorplan.tcl,$(BUILD)/2_floorplan.log,power_grid clocked timed)

$(BUILD)/place.key: $(BUILD)/2_floorplan.odb FORCE
	$(call stage_key,$(BUILD)/floorplan.key $(CONSTRAINTS) $(LAYOUT_TOOLS) flow/setup.tcl flow/place.tcl)

$(BUILD)/3_place.odb: $(BUILD)/place.key
	BUILD_DIR=$(BUILD) SDC=$(SDC_FUNC) $(call run_layout,flow/place.tcl,$(BUILD)/3_place.log,placement power_grid clocked timed)

$(BUILD)/report.key: $(BUILD)/3_place.odb FORCE
	$(call stage_key,$(BUILD)/place.key flow/setup.tcl flow/report.tcl)

$(BUILD)/3_place_report.txt: $(BUILD)/report.key
	BUILD_DIR=$(BUILD) SDC=$(SDC_FUNC) $(call run_report,flow/report.tcl,$(BUILD)/3_place_report.log)
	cat $@

$(BUILD)/3_place.v: $(BUILD)/3_place.odb
	$(write_placed_netlist)

# Checks of the placed design
check: $(BUILD)/3_place.odb
	python3 scripts/check_floorplan.py --def $(BUILD)/3_place.def --floorplan-def $(BUILD)/2_floorplan.def \
	  --flow flow

early: $(BUILD)/3_place.odb
	signoff run signoff/dpb.toml --early $(BUILD)/3_place.def

equiv: $(BUILD)/3_place.v
	$(run_equiv)

# Stages beyond placement are not part of the flow yet
cts route signoff:
	@echo "$@: not part of the flow yet; the flow ends at placement" >&2
	@exit 1

clean:
	rm -rf $(BUILD)

# Protocol models, run outside CI
include murphi/model.mk
