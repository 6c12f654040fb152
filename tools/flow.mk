# Tool commands of the flow

TOOL_VERSIONS := $(shell gatesyn --version 2>/dev/null | head -1; laypnr --version 2>/dev/null | head -1; eqcheck --version 2>/dev/null | head -1)

# Synthesis
define run_synth
	gatesyn tools/synth.tcl $(BUILD) $(SDC_FUNC) $(BUILD)/rtl.f > $(BUILD)/synth.log 2>&1 \
	  || { tail -20 $(BUILD)/synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(BUILD)/synth.log
	cat $(BUILD)/synth_counts.txt
endef

# Stop the layout at any name that matches nothing or value that is guessed.
# The three reset ports have no input delay by design: a maximum delay bounds them.
ALLOWED_MESSAGES = 'STA-9760:3 input port(s) missing set_input_delay'

# From the clock tree on, the stages time SS and FF together. The FF views
# of four RVT XOR and XNOR cells lack an arc group of the SS ones, which the
# timer then passes by. Port delays refer to the built tree, so inputs that
# drive nothing count as unconstrained endpoints, and the flow's own check
# passes over them. Checks that name no corner take the first, SS. The
# technology LEF's density rules on M5 and Pad give the router no step, so it
# reports them and leaves density to the deck.
TREE_MESSAGES = --allow STA-1122 --allow STA-9764 --allow STA-1556 --allow DRT-9890

# Layout stage: script, log, checks that end it, messages let pass
define run_layout
	STAGE_HOOK=tools/layout_checks.tcl STAGE_CHECKS='$(3)' laypnr --no-guess --allow $(ALLOWED_MESSAGES) $(4) -exit $(1) > $(2) 2>&1 \
	  || { rm -f $@; tail -20 $(2); exit 1; }
	grep -E '^(floorplan|scan_swap|scan_stitch: [0-9]+ chains|place|cts|check):' $(2) || true
endef

# Layout report, which judges nothing
define run_report
	laypnr -exit $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }
endef

# Netlist of the placed design, taps left out
define write_placed_netlist
	echo 'read_db $(BUILD)/3_place.odb' > $(BUILD)/3_place_netlist.tcl
	echo 'write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $(BUILD)/3_place.v' >> $(BUILD)/3_place_netlist.tcl
	laypnr -exit $(BUILD)/3_place_netlist.tcl > $(BUILD)/3_place_netlist.log 2>&1
endef

# Take the scan outputs off a copy of the netlist: the chains end there, and
# the reference has no scan logic behind them
define SCAN_OUT_REMOVAL
import re, sys
text = open(sys.argv[1]).read()
head, rest = text.split(");", 1)
module, ports = head.split("(", 1)
kept = [port.strip() for port in ports.split(",") if port.strip() != "scan_out"]
rest, outputs = re.subn(r"\boutput (\[\d+:\d+\] )?scan_out;", r"wire \1scan_out;", rest, count=1)
if len(kept) == len(ports.split(",")) or outputs != 1:
    sys.exit("equiv: scan_out is not a port of the netlist")
open(sys.argv[2], "w").write(module + "(" + ",\n    ".join(kept) + ");" + rest)
endef
export SCAN_OUT_REMOVAL

# Equivalence of the placed netlist with the RTL, scan held off. The checker
# refuses links and inputs in its own folder, so it runs in the real build
# folder with copies one level below. Reads past the end of a few arrays give
# x in the reference, so an x may take any value (golden_x: dont_care).
EQUIV_DIR = $(realpath $(BUILD))/equiv
define run_equiv
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	@echo "equiv: writing the RTL reference"
	@gatesyn ref --top dpb $(addprefix --lib ,$(LIBERTY)) -o $(EQUIV_DIR)/in/ref.v --remove-port scan_out \
	  --findings $(EQUIV_DIR)/findings.txt $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1 \
	  || { tail $(EQUIV_DIR)/ref.log; exit 1; }
	@python3 -c "$$SCAN_OUT_REMOVAL" $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v
	@cp -r $(or $(EQUIV_HINTS),$(BUILD)/stages) $(EQUIV_DIR)/in/stages
	@{ echo "input_paths:"; echo "  - ['in/ref.v', 'in/ref.v.boxes']"; echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: dpb"; echo "verilog_design2_top: dpb"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(LIBERTY)))]"; \
	  echo "mode: replace"; echo "golden_x: dont_care"; echo "coarse_cells: true"; \
	  echo "clock: [pclk, mclk, apb_clk, scan_clk]"; echo "constants: {scan_en: 0}"; \
	  echo "control_rule: off"; echo "hints: [in/stages]"; echo "budget_wall_s: 1500"; \
	  echo "report_json: report.json"; echo "log_file: equiv.log"; } > $(EQUIV_DIR)/job.yaml
	@echo "equiv: proving $(EQUIV_NETLIST) against the RTL"
	cd $(EQUIV_DIR) && eqcheck --config job.yaml
endef

# Give the kept registers of a guide the cell names that E2 has. Kept by
# attribute they come out without the enable in the name, and the proof
# pairs registers through these names.
define rename_kept_registers
	sed -i -E 's/(address_row[12]|product_row|sum_row)(\[[0-9]\])\$$_DFF_P_\t/\1\2$$_DFFE_PP_\t/' $(BUILD)/stages/ladder.txt
	test "$$(grep -cE '(address_row[12]|product_row|sum_row)\[1\]\$$_DFFE_PP_' $(BUILD)/stages/ladder.txt)" = 4 \
	  || { echo "equiv: the guide does not keep the four registers of the 1.1 map"; exit 1; }
endef

# Clock insertion and skew of a routed design at one corner, SS or FF; the
# second argument names another build folder
clock_report = DESIGN=$(or $(2),$(BUILD))/final.odb SPEF=$(or $(2),$(BUILD))/final.spef CORNER=$(1) \
  laypnr -exit scripts/clock_report.tcl

# Scan enable arrival at the pclk and mclk scan flops of a routed design at
# SS. An argument names another build folder.
scan_en_report = DESIGN=$(or $(1),$(BUILD))/final.odb SPEF=$(or $(1),$(BUILD))/final.spef \
  laypnr -exit scripts/scan_en_report.tcl
