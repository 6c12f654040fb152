#!/usr/bin/env bash
# OCC simulation

set -u

repo=$(cd "$(dirname "$0")/.." && pwd)
build=""
dut_files=()

usage() {
  echo "usage: scripts/occ_sim.sh [--build DIR] [DUT_FILE...]"
  echo "Without DUT files the RTL of occ is simulated. For a netlist, give the"
  echo "netlist, which must hold module occ, and any wrapper it still uses."
}

fail() {
  echo "occ_sim: $*"
  echo "OCC SIM FAIL"
  exit 1
}

# Read the arguments
while [ $# -gt 0 ]; do
  case "$1" in
    --build)
      [ $# -ge 2 ] || fail "--build needs a folder"
      build=$2
      shift 2
      ;;
    -h|--help)
      usage
      exit 0
      ;;
    *)
      dut_files+=("$1")
      shift
      ;;
  esac
done

if [ ${#dut_files[@]} -eq 0 ]; then
  dut_files=(
    "$repo/rtl/occ.sv"
    "$repo/rtl/dpb_sync.sv"
    "$repo/rtl/dpb_clock_gate.sv"
    "$repo/rtl/dpb_clock_or.sv"
  )
fi
for file in "${dut_files[@]}"; do
  [ -f "$file" ] || fail "missing DUT file $file"
done

# Check the simulator and the cell models
command -v iverilog >/dev/null || fail "iverilog not found"
command -v vvp >/dev/null || fail "vvp not found"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
cell_files=()
for group in AO INVBUF OA SEQ SIMPLE; do
  file=$(ls "$cells"/asap7sc7p5t_${group}_RVT_TT_*.v 2>/dev/null | head -n 1)
  [ -n "$file" ] || fail "no $group cell models in $cells"
  cell_files+=("$file")
done
cell_files+=("$cells/empty.v")

if [ -z "$build" ]; then
  build=$(mktemp -d "${TMPDIR:-/tmp}/occ_sim.XXXXXX")
fi
mkdir -p "$build" || fail "cannot make $build"

# Map the LVT and SLVT cell names onto the RVT models. The kit has models
# for RVT names only, so each other name gets a wrapper in the build folder.
echo "occ_sim: writing cell name wrappers in $build"
awk '
  function flush_module(   vt, i, n, ports, line) {
    if (name == "") return
    for (vt = 1; vt <= 2; vt++) {
      alias = base (vt == 1 ? "_L" : "_SL")
      printf "module %s%s;\n", alias, port_list
      for (i = 1; i <= ndecl; i++) print decl[i]
      n = split(port_names, ports, /[ ,]+/)
      line = ""
      for (i = 1; i <= n; i++) {
        if (ports[i] == "") continue
        line = line (line == "" ? "" : ", ") "." ports[i] "(" ports[i] ")"
      }
      printf "  %s u_cell (%s);\nendmodule\n\n", name, line
    }
    name = ""
  }
  /^module / {
    flush_module()
    name = $2
    sub(/[ (;].*/, "", name)
    base = name
    sub(/_R$/, "", base)
    port_list = $0
    sub(/^module [^ (;]*/, "", port_list)
    sub(/;.*/, "", port_list)
    port_names = port_list
    gsub(/[()]/, "", port_names)
    ndecl = 0
    next
  }
  name != "" && /^[ \t]*(input|output)/ { decl[++ndecl] = $0; next }
  /^endmodule/ { flush_module() }
' "${cell_files[@]}" > "$build/cell_aliases.v" || fail "cannot write the cell wrappers"

# Compile
echo "occ_sim: compiling ${#dut_files[@]} DUT files with iverilog"
iverilog -g2012 -s occ_tb -o "$build/occ_tb.vvp" \
  "$repo/tests/occ/occ_tb.sv" \
  "$repo/tests/occ/occ_monitor.sv" \
  "${dut_files[@]}" \
  "$build/cell_aliases.v" \
  "${cell_files[@]}" > "$build/compile.log" 2>&1
status=$?
grep -v "sorry: ifnone with an edge-sensitive path" "$build/compile.log"
[ $status -eq 0 ] || fail "compilation failed (log in $build/compile.log)"

# Run and show progress as it comes
echo "occ_sim: running"
vvp -n "$build/occ_tb.vvp" 2>&1 | tee "$build/run.log"
status=${PIPESTATUS[0]}
[ $status -eq 0 ] || fail "simulator exited with $status"

# Judge the run from its own summary and error lines
errors=$(grep -c "^ERROR" "$build/run.log")
if [ "$errors" -ne 0 ]; then
  fail "$errors error lines (log in $build/run.log)"
fi
grep -q "^OCC PASS" "$build/run.log" || fail "no pass line in the run log"
echo "OCC SIM PASS"
