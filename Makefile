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

.PHONY: synth floorplan place netlist check early equiv cts route eco gds clocks scan-en scan-en-eco1 scan-en-eco2 signoff signoff-eco1 signoff-eco2 handoff handoff-eco1 handoff-eco2 clean FORCE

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

# Routing repair, for a layout whose detailed routing left violations: the
# nets in the router's report are routed again
$(BUILD)/repair.key: $(BUILD)/5_route.odb FORCE
	$(call stage_key,$(BUILD)/route.key $(LAYOUT_TOOLS) flow/setup.tcl flow/route_repair.tcl)

$(BUILD)/5_route_repair.odb: $(BUILD)/repair.key
	BUILD_DIR=$(BUILD) SDC=$(SDC_LAYOUT) $(call run_layout,flow/route_repair.tcl,$(BUILD)/5_route_repair.log,placement power_grid clocked routed,$(TREE_MESSAGES))

# ECO on the routed database: one round of repair in each sign-off mode,
# then one with the layout constraints, which writes the routed views.
# ECO_START names the routed database that it starts from, and
# ECO_START_KEY the key of that stage.
ECO_CHECKS = placement power_grid clocked routed
ECO_START ?= 5_route.odb
ECO_START_KEY ?= $(BUILD)/route.key
$(BUILD)/eco.key: $(BUILD)/$(ECO_START) FORCE
	$(call stage_key,$(ECO_START_KEY) $(CONSTRAINTS) $(LAYOUT_TOOLS) flow/setup.tcl flow/eco.tcl)

$(BUILD)/final.def: $(BUILD)/eco.key
	rm -f $(BUILD)/6_eco_report.txt
	BUILD_DIR=$(BUILD) SDC=constraints/dpb_func.sdc ECO_MODE=func ECO_INPUT=$(ECO_START) ECO_OUTPUT=6_eco_func.odb \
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

# Release 1.1: the bank map ECO, a metal-only change of the routed design of
# release 1.0 in its own folder. The RTL, model and bench changes are patches
# applied to a copy of the sources, and the patched RTL is synthesized again
# as the reference of the equivalence checks.
ECO1 ?= build/eco1
ifeq ($(abspath $(BUILD)),$(abspath $(ECO1)))
$(error BUILD names the ECO folder $(ECO1); its targets end in -eco1)
endif
ECO1_PATCHES = eco/rtl.patch eco/bench.patch
ECO1_SRC = $(ECO1)/src
ECO1_RTL_FILES := $(addprefix $(ECO1_SRC)/,$(RTL_FILES))
ECO1_SOURCES = $(ECO1_PATCHES) scripts/eco_copy.py design.json $(sort $(shell find rtl model tb tests -type f))
ECO1_MODES = func shift capture

.PHONY: eco1 eco1-src eco1-synth eco1-equiv eco1-report

eco1: $(ECO1)/final.gds $(ECO1)/synth.v $(ECO1)/7_eco1_report.txt
eco1-src: $(ECO1_SRC)/design.json
eco1-synth: $(ECO1)/synth.v

$(ECO1)/src.key: FORCE
	$(call stage_key,$(ECO1_SOURCES))

$(ECO1_SRC)/design.json: $(ECO1)/src.key
	python3 scripts/eco_copy.py --out $(ECO1_SRC) $(ECO1_PATCHES)

$(ECO1)/synth.key: $(ECO1_SRC)/design.json FORCE
	$(call stage_key,$(ECO1_RTL_FILES) $(CONSTRAINTS) tools/synth.tcl tools/flow.mk)

$(ECO1)/synth.v: BUILD = $(ECO1)
$(ECO1)/synth.v: $(ECO1)/synth.key
	printf '%s\n' $(ECO1_RTL_FILES) > $(ECO1)/rtl.f
	$(run_synth)

# Rewire the XOR terms on the routed database of release 1.0, and route the
# touched nets again
$(ECO1)/eco1.key: $(BUILD)/final.def FORCE
	$(call stage_key,$(BUILD)/eco.key $(CONSTRAINTS) $(LAYOUT_TOOLS) flow/setup.tcl flow/eco1.tcl)

$(ECO1)/final.def: $(ECO1)/eco1.key
	BUILD_DIR=$(ECO1) ECO_START=$(BUILD)/final.odb SDC=$(SDC_LAYOUT) \
	  $(call run_layout,flow/eco1.tcl,$(ECO1)/7_eco1.log,$(ECO_CHECKS),$(TREE_MESSAGES))
	cp $(BUILD)/scan_chains.txt $(BUILD)/2_floorplan.def $(ECO1)/
	cat $(ECO1)/7_eco1_edits.txt

$(ECO1)/gds.key: $(ECO1)/final.def FORCE
	$(call stage_key,$(ECO1)/eco1.key flow/stream.py)

$(ECO1)/final.gds: $(ECO1)/gds.key
	BUILD_DIR=$(ECO1) python3 flow/stream.py > $(ECO1)/7_stream.log 2>&1 || { rm -f $@; tail -20 $(ECO1)/7_stream.log; exit 1; }
	grep '^stream:' $(ECO1)/7_stream.log

# Slack before and after the ECO in each sign-off mode, and the cells and
# nets that changed
eco1-report: $(ECO1)/7_eco1_report.txt
$(ECO1)/report.key: $(ECO1)/final.def FORCE
	$(call stage_key,$(ECO1)/eco1.key flow/eco1_timing.tcl scripts/eco_compare.py)

$(ECO1)/7_eco1_report.txt: $(ECO1)/report.key
	rm -f $(ECO1)/timing_*.txt
	gates="$$(awk '$$1 ~ /^u_/ {print $$2}' $(ECO1)/7_eco1_edits.txt | sort -u | tr '\n' ' ')"; \
	for mode in $(ECO1_MODES); do \
	  for stage in before:$(BUILD)/final.odb after:$(ECO1)/final.odb; do \
	    GATES="$$gates" DESIGN=$${stage#*:} LABEL=$${stage%%:*} MODE=$$mode OUTPUT=$(ECO1)/timing_$${stage%%:*}_$$mode.txt \
	      BUILD_DIR=$(ECO1)/timing/$${stage%%:*}_$$mode SDC=constraints/dpb_$$mode.sdc \
	      $(call run_report,flow/eco1_timing.tcl,$(ECO1)/timing_$${stage%%:*}_$$mode.log) & \
	  done; wait; \
	done
	python3 scripts/eco_compare.py --before $(BUILD)/final.def --after $(ECO1)/final.def \
	  --edits $(ECO1)/7_eco1_edits.txt $(addprefix --timing ,$(foreach mode,$(ECO1_MODES),$(ECO1)/timing_before_$(mode).txt $(ECO1)/timing_after_$(mode).txt)) \
	  > $@.new && mv $@.new $@
	cat $@

# Equivalence of the ECO's netlist with the patched RTL, scan held off. It
# takes the ECO's folder as its build folder, so it builds nothing itself:
# run make eco1 first.
eco1-equiv: BUILD = $(ECO1)
eco1-equiv: RTL_FILES = $(ECO1_RTL_FILES)
eco1-equiv: EQUIV_NETLIST = $(ECO1)/final.v
eco1-equiv:
	test -f $(ECO1)/final.v && test -d $(ECO1)/stages || { echo "eco1-equiv: run make eco1 first"; exit 1; }
	$(run_equiv)

# Release 1.2: a functional ECO on the routed design of release 1.1, in its
# own folder. Its patches go on top of those of 1.1.
ECO2 ?= build/eco2
ifeq ($(abspath $(BUILD)),$(abspath $(ECO2)))
$(error BUILD names the ECO folder $(ECO2); its targets end in -eco2)
endif
ECO2_PATCHES = $(ECO1_PATCHES) eco/rtl2.patch eco/bench2.patch
ECO2_SRC = $(ECO2)/src
ECO2_RTL_FILES := $(addprefix $(ECO2_SRC)/,$(RTL_FILES))
ECO2_SOURCES = $(ECO2_PATCHES) scripts/eco_copy.py design.json $(sort $(shell find rtl model tb tests -type f))

.PHONY: eco2 eco2-src eco2-synth eco2-equiv eco2-report

eco2: $(ECO2)/final.gds $(ECO2)/synth.v $(ECO2)/7_eco2_report.txt
eco2-src: $(ECO2_SRC)/design.json
eco2-synth: $(ECO2)/synth.v

$(ECO2)/src.key: FORCE
	$(call stage_key,$(ECO2_SOURCES))

$(ECO2_SRC)/design.json: $(ECO2)/src.key
	python3 scripts/eco_copy.py --out $(ECO2_SRC) $(ECO2_PATCHES)

$(ECO2)/synth.key: $(ECO2_SRC)/design.json FORCE
	$(call stage_key,$(ECO2_RTL_FILES) $(CONSTRAINTS) tools/synth.tcl tools/flow.mk)

$(ECO2)/synth.v: BUILD = $(ECO2)
$(ECO2)/synth.v: $(ECO2)/synth.key
	printf '%s\n' $(ECO2_RTL_FILES) > $(ECO2)/rtl.f
	$(run_synth)

# Take the plane into the miss controller's address stages, and give the
# bank XOR and the ID register their 1.2 values, on the routed database of
# release 1.1
$(ECO2)/eco2.key: $(ECO1)/final.def FORCE
	$(call stage_key,$(ECO1)/eco1.key $(CONSTRAINTS) $(LAYOUT_TOOLS) flow/setup.tcl flow/eco2.tcl)

$(ECO2)/final.def: $(ECO2)/eco2.key
	BUILD_DIR=$(ECO2) ECO_START=$(ECO1)/final.odb CHAINS_START=$(ECO1)/scan_chains.txt SDC=$(SDC_LAYOUT) \
	  $(call run_layout,flow/eco2.tcl,$(ECO2)/7_eco2.log,$(ECO_CHECKS),$(TREE_MESSAGES))
	cp $(ECO1)/2_floorplan.def $(ECO2)/
	cat $(ECO2)/7_eco2_edits.txt

$(ECO2)/gds.key: $(ECO2)/final.def FORCE
	$(call stage_key,$(ECO2)/eco2.key flow/stream.py)

$(ECO2)/final.gds: $(ECO2)/gds.key
	BUILD_DIR=$(ECO2) python3 flow/stream.py > $(ECO2)/7_stream.log 2>&1 || { rm -f $@; tail -20 $(ECO2)/7_stream.log; exit 1; }
	grep '^stream:' $(ECO2)/7_stream.log

# Slack before and after the ECO in each sign-off mode, and through the
# gates that it rewired
eco2-report: $(ECO2)/7_eco2_report.txt
$(ECO2)/report.key: $(ECO2)/final.def FORCE
	$(call stage_key,$(ECO2)/eco2.key flow/eco1_timing.tcl scripts/eco_compare.py)

$(ECO2)/7_eco2_report.txt: $(ECO2)/report.key
	rm -f $(ECO2)/timing_*.txt
	gates="$$(awk '/^  _[0-9]+_ / && !/removed/ {print $$1}' $(ECO2)/7_eco2_edits.txt | sort -u | tr '\n' ' ')"; \
	for mode in $(ECO1_MODES); do \
	  for stage in before:$(ECO1)/final.odb after:$(ECO2)/final.odb; do \
	    GATES="$$gates" DESIGN=$${stage#*:} LABEL=$${stage%%:*} MODE=$$mode OUTPUT=$(ECO2)/timing_$${stage%%:*}_$$mode.txt \
	      BUILD_DIR=$(ECO2)/timing/$${stage%%:*}_$$mode SDC=constraints/dpb_$$mode.sdc \
	      $(call run_report,flow/eco1_timing.tcl,$(ECO2)/timing_$${stage%%:*}_$$mode.log) & \
	  done; wait; \
	done
	python3 scripts/eco_compare.py --before $(ECO1)/final.def --after $(ECO2)/final.def \
	  --edits $(ECO2)/7_eco2_edits.txt $(addprefix --timing ,$(foreach mode,$(ECO1_MODES),$(ECO2)/timing_before_$(mode).txt $(ECO2)/timing_after_$(mode).txt)) \
	  | sed 's/^# ECO report of release 1.1$$/# ECO report of release 1.2/' > $@.new && mv $@.new $@
	cat $@

# Guide of the proof of E2. E2 keeps four registers that only the 1.1 map
# read (address_row1[1], address_row2[1], product_row[1], sum_row[1]), and
# synthesis of the 1.2 RTL drops them, so the proof found no partner for them
# and ended without an answer. The guide is synthesized from a copy of the
# patched RTL that keeps them. The proof believes nothing in a guide.
ECO2_HINT = $(ECO2)/equiv_hint

$(ECO2_HINT)/synth.key: $(ECO2_SRC)/design.json FORCE
	$(call stage_key,$(ECO2_RTL_FILES) eco/equiv2_hint.patch tools/synth.tcl tools/flow.mk)

$(ECO2_HINT)/synth.v: BUILD = $(ECO2_HINT)
$(ECO2_HINT)/synth.v: $(ECO2_HINT)/synth.key
	rm -rf $(ECO2_HINT)/rtl $(ECO2_HINT)/stages
	cp -r $(ECO2_SRC)/rtl $(ECO2_HINT)/rtl
	patch -s -p1 -d $(ECO2_HINT) < eco/equiv2_hint.patch
	printf '%s\n' $(patsubst $(ECO2_SRC)/%,$(ECO2_HINT)/%,$(ECO2_RTL_FILES)) > $(ECO2_HINT)/rtl.f
	$(run_synth)
	$(rename_kept_registers)

# Equivalence of the ECO's netlist with the patched RTL of 1.2, scan held
# off. It builds only its guide: run make eco2 first.
eco2-equiv: BUILD = $(ECO2)
eco2-equiv: RTL_FILES = $(ECO2_RTL_FILES)
eco2-equiv: EQUIV_NETLIST = $(ECO2)/final.v
eco2-equiv: EQUIV_HINTS = $(ECO2_HINT)/stages
eco2-equiv: $(ECO2_HINT)/synth.v
	test -f $(ECO2)/final.v && test -d $(ECO2)/stages || { echo "eco2-equiv: run make eco2 first"; exit 1; }
	$(run_equiv)

# Release 1.3: the repair of the RTL of 1.2, laid out anew as R8 by the flow
# of release 1.0 in its own folder. The sources are a copy with the patches
# of 1.1, 1.2 and 1.3 applied.
R8 ?= build/r8
R8_PATCHES = $(ECO2_PATCHES) eco/rtl3.patch eco/bench3.patch
R8_SRC = $(R8)/src
R8_SOURCES = $(R8_PATCHES) scripts/eco_copy.py design.json $(sort $(shell find rtl model tb tests -type f))
R8_FILES = $$(python3 -c 'import json; print(" ".join(json.load(open("$(R8_SRC)/design.json"))["files"]))')

.PHONY: r8 r8-src r8-place r8-check r8-equiv signoff-r8 handoff-r8 scan-en-r8

r8-src: $(R8_SRC)/design.json

$(R8)/src.key: FORCE
	$(call stage_key,$(R8_SOURCES))

$(R8_SRC)/design.json: $(R8)/src.key
	python3 scripts/eco_copy.py --out $(R8_SRC) $(R8_PATCHES)

# Every stage of the flow, on the patched RTL
r8: $(R8_SRC)/design.json
	$(MAKE) gds BUILD=$(R8) RTL_FILES="$(R8_FILES)"

r8-place: $(R8_SRC)/design.json
	$(MAKE) place BUILD=$(R8) RTL_FILES="$(R8_FILES)"

# The floorplan and scan check of the placed R8
r8-check: $(R8_SRC)/design.json
	$(MAKE) check BUILD=$(R8) RTL_FILES="$(R8_FILES)"

# Equivalence of the placed netlist of R8 with the patched RTL
r8-equiv: $(R8_SRC)/design.json
	$(MAKE) equiv BUILD=$(R8) RTL_FILES="$(R8_FILES)"

# Sign-off of R8 with the project's own checks, the four-state check on the
# patched RTL
signoff-r8: r8
	$(call run_signoff,signoff/dpb_r8.toml,$(R8),,--rtl $(R8_SRC)/rtl --design $(R8_SRC)/design.json)

scan-en-r8: r8
	$(call scan_en_report,$(R8))

handoff-r8: r8
	$(call run_handoff,$(R8))

# Release 1.4: the tile counts of waiting requests kept in range, laid out
# anew as R9 by the same flow in its own folder. The sources are a copy with
# the patches of 1.1 to 1.4 applied.
R9 ?= build/r9
R9_PATCHES = $(R8_PATCHES) eco/rtl4.patch eco/bench4.patch
R9_SRC = $(R9)/src
R9_SOURCES = $(R9_PATCHES) scripts/eco_copy.py design.json $(sort $(shell find rtl model tb tests -type f))
R9_FILES = $$(python3 -c 'import json; print(" ".join(json.load(open("$(R9_SRC)/design.json"))["files"]))')

.PHONY: r9 r9-src r9-place r9-check r9-equiv signoff-r9 handoff-r9 scan-en-r9

r9-src: $(R9_SRC)/design.json

$(R9)/src.key: FORCE
	$(call stage_key,$(R9_SOURCES))

$(R9_SRC)/design.json: $(R9)/src.key
	python3 scripts/eco_copy.py --out $(R9_SRC) $(R9_PATCHES)

# Every stage of the flow, on the patched RTL. Detailed routing of R9 leaves
# shorts at pins of a write-back register file, so its ECO rounds start from
# the routing repair.
r9: $(R9_SRC)/design.json
	$(MAKE) gds BUILD=$(R9) RTL_FILES="$(R9_FILES)" ECO_START=5_route_repair.odb ECO_START_KEY=$(R9)/repair.key

r9-place: $(R9_SRC)/design.json
	$(MAKE) place BUILD=$(R9) RTL_FILES="$(R9_FILES)"

# The floorplan and scan check of the placed R9
r9-check: $(R9_SRC)/design.json
	$(MAKE) check BUILD=$(R9) RTL_FILES="$(R9_FILES)"

# Equivalence of the placed netlist of R9 with the patched RTL
r9-equiv: $(R9_SRC)/design.json
	$(MAKE) equiv BUILD=$(R9) RTL_FILES="$(R9_FILES)"

# Sign-off of R9 with the project's own checks, the four-state check on the
# patched RTL
signoff-r9: r9
	$(call run_signoff,signoff/dpb_r9.toml,$(R9),,--rtl $(R9_SRC)/rtl --design $(R9_SRC)/design.json)

scan-en-r9: r9
	$(call scan_en_report,$(R9))

handoff-r9: r9
	$(call run_handoff,$(R9))

# Release 1.5: the slot generation of waiting requests made safe from
# wrapping, laid out anew as R10 by the same flow in its own folder. The
# sources are a copy with the patches of 1.1 to 1.5 applied.
R10 ?= build/r10
R10_PATCHES = $(R9_PATCHES) eco/rtl5.patch eco/bench5.patch
R10_SRC = $(R10)/src
R10_SOURCES = $(R10_PATCHES) scripts/eco_copy.py design.json $(sort $(shell find rtl model tb tests -type f))
R10_FILES = $$(python3 -c 'import json; print(" ".join(json.load(open("$(R10_SRC)/design.json"))["files"]))')

.PHONY: r10 r10-src r10-place r10-route r10-check r10-equiv signoff-r10 handoff-r10 scan-en-r10

r10-src: $(R10_SRC)/design.json

$(R10)/src.key: FORCE
	$(call stage_key,$(R10_SOURCES))

$(R10_SRC)/design.json: $(R10)/src.key
	python3 scripts/eco_copy.py --out $(R10_SRC) $(R10_PATCHES)

# Every stage of the flow, on the patched RTL
r10: $(R10_SRC)/design.json
	$(MAKE) gds BUILD=$(R10) RTL_FILES="$(R10_FILES)"

r10-place: $(R10_SRC)/design.json
	$(MAKE) place BUILD=$(R10) RTL_FILES="$(R10_FILES)"

r10-route: $(R10_SRC)/design.json
	$(MAKE) route BUILD=$(R10) RTL_FILES="$(R10_FILES)"

# The floorplan and scan check of the placed R10
r10-check: $(R10_SRC)/design.json
	$(MAKE) check BUILD=$(R10) RTL_FILES="$(R10_FILES)"

# Equivalence of the placed netlist of R10 with the patched RTL
r10-equiv: $(R10_SRC)/design.json
	$(MAKE) equiv BUILD=$(R10) RTL_FILES="$(R10_FILES)"

# Sign-off of R10 with the project's own checks, the four-state check on the
# patched RTL
signoff-r10: r10
	$(call run_signoff,signoff/dpb_r10.toml,$(R10),,--rtl $(R10_SRC)/rtl --design $(R10_SRC)/design.json)

scan-en-r10: r10
	$(call scan_en_report,$(R10))

handoff-r10: r10
	$(call run_handoff,$(R10))

# Every bench run on seeds 1 to SEEDS of one source tree, outside CI. TREE
# names the tree's design.json, for example $(ECO2_SRC)/design.json after
# make eco2-src.
SEEDS ?= 20
TREE ?= design.json
REGRESS_OUT ?= build/regress
.PHONY: regress
regress:
	python3 -B tools/regress.py --design $(TREE) --seeds $(SEEDS) --jobs 4 --out $(REGRESS_OUT)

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
# The project's checks of a routed design: configuration, build folder,
# extra arguments of the sign-off command, and the RTL folder of the
# four-state check
define run_signoff
	status=0; \
	signoff run $(1) -D build=$(2) -j 4 $(3) $(SIGNOFF_ARGS) || status=1; \
	for corner in SS FF; do \
	  $(call clock_report,$$corner,$(2)) > $(2)/clock_report_$$corner.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL)|^clock_report: (SS|FF) ' $(2)/clock_report_$$corner.log || status=1; \
	done; \
	$(call scan_en_report,$(2)) > $(2)/scan_en_report.log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL)|^scan_en_report: (PASS|FAIL)' $(2)/scan_en_report.log || status=1; \
	python3 scripts/check_floorplan.py --def $(2)/final.def --floorplan-def $(2)/2_floorplan.def --flow flow || status=1; \
	python3 scripts/check_scan_chains.py --chains $(2)/scan_chains.txt --def $(2)/final.def || status=1; \
	python3 scripts/check_slvt.py $(2)/final.def || status=1; \
	scripts/scan_sim.sh --netlist $(2)/final.v --chains $(2)/scan_chains.txt --build $(2)/scan_sim || status=1; \
	scripts/occ_sim.sh --build $(2)/occ_sim || status=1; \
	tools/occ_netlist_sim.sh --netlist $(2)/final.v --build $(2)/occ_netlist_sim || status=1; \
	for corner in SS FF; do \
	  tools/occ_sdf_sim.sh --netlist $(2)/final.v --def $(2)/final.def --spef $(2)/final.spef \
	    --corner $$corner --build $(2)/occ_sdf_sim_$$corner || status=1; \
	done; \
	tools/xcheck.sh --build $(2)/xcheck $(4) || status=1; \
	exit $$status
endef

signoff: $(BUILD)/final.gds $(BUILD)/final.def
	$(call run_signoff,signoff/dpb.toml,$(BUILD),,)

# Release 1.1 from its ECO, with the four-state check on the patched RTL
signoff-eco1: $(ECO1)/final.gds $(ECO1)/synth.v $(ECO1)/7_eco1_report.txt
	$(call run_signoff,signoff/dpb_eco1.toml,$(ECO1),-D release=$(BUILD),--rtl $(ECO1_SRC)/rtl)

# Release 1.2 from its ECO, with the four-state check on its patched RTL
signoff-eco2: $(ECO2)/final.gds $(ECO2)/synth.v $(ECO2)/7_eco2_report.txt
	$(call run_signoff,signoff/dpb_eco2.toml,$(ECO2),-D start=$(ECO1),--rtl $(ECO2_SRC)/rtl)

# Insertion delay and skew alone
clocks: $(BUILD)/final.def
	for corner in SS FF; do $(call clock_report,$$corner) || exit 1; done

# Scan enable arrival at the pclk and mclk scan flops of the routed design
scan-en: $(BUILD)/final.def
	$(scan_en_report)

scan-en-eco1: $(ECO1)/final.def
	$(call scan_en_report,$(ECO1))

scan-en-eco2: $(ECO2)/final.def
	$(call scan_en_report,$(ECO2))

# Views for the level above: GDS, netlist, parasitics, abstract, constraints
# and timing models. Each model is written in a session of its own, since a
# second corner would leak into it. The kit's extraction rules have one
# corner, so one SPEF serves SS and FF.
HANDOFF_MODES = func shift capture
define run_handoff
	rm -rf $(1)/handoff && mkdir -p $(1)/handoff/lib $(1)/handoff/sdc
	cp $(1)/final.gds $(1)/handoff/dpb.gds
	cp $(1)/final.v $(1)/handoff/dpb.v
	cp $(1)/final.spef $(1)/handoff/dpb.spef
	cp $(1)/scan_chains.txt $(1)/handoff/dpb_scan_chains.txt
	for mode in $(HANDOFF_MODES); do \
	  python3 scripts/flatten_sdc.py constraints/dpb_$$mode.sdc $(1)/handoff/sdc/dpb_$$mode.sdc || exit 1; \
	done
	BUILD_DIR=$(1) SDC=$(SDC_LAYOUT) $(call run_report,flow/abstract.tcl,$(1)/handoff/abstract.log)
	python3 scripts/check_abstract.py --lef $(1)/handoff/dpb.lef --def $(1)/final.def
	for mode in $(HANDOFF_MODES); do for corner in slow fast; do \
	  BUILD_DIR=$(1) SDC=$(1)/handoff/sdc/dpb_$$mode.sdc MODE=$$mode CORNER=$$corner \
	    $(call run_report,flow/timing_model.tcl,$(1)/handoff/lib/dpb_$${mode}_$$corner.log) || exit 1; \
	done; done
	python3 scripts/check_timing_model.py --handoff $(1)/handoff --modes '$(HANDOFF_MODES)'
	ls -l $(1)/handoff $(1)/handoff/lib $(1)/handoff/sdc
endef

handoff: $(BUILD)/final.gds $(BUILD)/final.def
	$(call run_handoff,$(BUILD))

# Views of release 1.1. Its abstract must equal that of release 1.0, since
# the ECO moved no pin and no cell.
handoff-eco1: $(ECO1)/final.gds $(ECO1)/final.def $(BUILD)/final.def
	$(call run_handoff,$(ECO1))
	mkdir -p $(BUILD)/handoff $(ECO1)/release10
	BUILD_DIR=$(BUILD) SDC=$(SDC_LAYOUT) $(call run_report,flow/abstract.tcl,$(ECO1)/release10/abstract.log)
	cp $(BUILD)/handoff/dpb.lef $(ECO1)/release10/dpb.lef
	diff $(ECO1)/release10/dpb.lef $(ECO1)/handoff/dpb.lef
	echo "handoff: the abstract of release 1.1 equals that of release 1.0"

# Views of release 1.2. Its abstract must equal that of release 1.0 pin for
# pin, since the ECO moved no pin.
handoff-eco2: $(ECO2)/final.gds $(ECO2)/final.def $(BUILD)/final.def
	$(call run_handoff,$(ECO2))
	mkdir -p $(BUILD)/handoff $(ECO2)/release10
	BUILD_DIR=$(BUILD) SDC=$(SDC_LAYOUT) $(call run_report,flow/abstract.tcl,$(ECO2)/release10/abstract.log)
	cp $(BUILD)/handoff/dpb.lef $(ECO2)/release10/dpb.lef
	diff $(ECO2)/release10/dpb.lef $(ECO2)/handoff/dpb.lef
	echo "handoff: the abstract of release 1.2 equals that of release 1.0"

clean:
	rm -rf $(BUILD)

# Protocol models, run outside CI
include murphi/model.mk
