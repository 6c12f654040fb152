#!/usr/bin/env bash
# Scan shift simulation

set -u

repo=$(cd "$(dirname "$0")/.." && pwd)
netlist=""
chains=""
build=""
seed=1

usage() {
  echo "usage: scripts/scan_sim.sh --netlist FILE --chains FILE [--build DIR] [--seed N]"
  echo "The netlist is the stitched one, and the chain list is the one that the"
  echo "stitching step wrote beside it."
}

fail() {
  echo "scan_sim: $*"
  echo "SCAN SIM FAIL"
  exit 1
}

# Read the arguments
while [ $# -gt 0 ]; do
  case "$1" in
    --netlist|--chains|--build|--seed)
      [ $# -ge 2 ] || fail "$1 needs a value"
      case "$1" in
        --netlist) netlist=$2 ;;
        --chains) chains=$2 ;;
        --build) build=$2 ;;
        --seed) seed=$2 ;;
      esac
      shift 2
      ;;
    -h|--help)
      usage
      exit 0
      ;;
    *)
      usage
      fail "unknown argument $1"
      ;;
  esac
done
[ -n "$netlist" ] && [ -f "$netlist" ] || fail "missing netlist '$netlist'"
[ -n "$chains" ] && [ -f "$chains" ] || fail "missing chain list '$chains'"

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
macro_files=("$repo"/model/macros/*.sv)
[ -f "${macro_files[0]}" ] || fail "no macro models in $repo/model/macros"

if [ -z "$build" ]; then
  build=$(mktemp -d "${TMPDIR:-/tmp}/scan_sim.XXXXXX")
fi
mkdir -p "$build" || fail "cannot make $build"

# Write each chain's length and falling-edge head count, in chain order
echo "scan_sim: reading $chains"
awk -v lengths="$build/lengths.mem" -v falling="$build/falling.mem" '
  /^chain / {
    if ($3 != "domain" || $5 != "length" || $7 != "falling" || $2 != count) { bad = 1; exit }
    printf "%x\n", $6 > lengths
    printf "%x\n", $8 > falling
    count++
    next
  }
  /^  / { next }
  /./ { bad = 1; exit }
  END {
    if (bad || count == 0) exit 1
    print count
  }
' "$chains" > "$build/chain_count" || fail "cannot read the chain list $chains"
chain_count=$(cat "$build/chain_count")
echo "scan_sim: $chain_count chains"

# Map the LVT and SLVT cell names onto the RVT models, which are the only
# ones that the kit has
echo "scan_sim: writing cell name wrappers in $build"
awk '
  function flush_module(   flavor, i, n, ports, line) {
    if (name == "") return
    for (flavor = 1; flavor <= 2; flavor++) {
      printf "module %s%s%s;\n", base, (flavor == 1 ? "_L" : "_SL"), port_list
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
' "${cell_files[@]}" > "$build/cell_wrappers.v" || fail "cannot write the cell wrappers"

# Compile
echo "scan_sim: compiling $netlist with iverilog"
iverilog -g2012 -s scan_shift_tb -Pscan_shift_tb.CHAINS="$chain_count" -o "$build/scan_shift_tb.vvp" \
  "$repo/tests/scan/scan_shift_tb.sv" \
  "$netlist" \
  "${macro_files[@]}" \
  "$build/cell_wrappers.v" \
  "${cell_files[@]}" > "$build/compile.log" 2>&1
status=$?
grep -v -e "sorry: ifnone with an edge-sensitive path" -e "timescale" "$build/compile.log" | head -20
[ $status -eq 0 ] || fail "compilation failed (log in $build/compile.log)"
if grep -q "Port .*(scan_.*) of module dpb expects" "$build/compile.log"; then
  fail "the chain list has $chain_count chains, which is not the netlist's scan port width"
fi

# Run and show progress as it comes
echo "scan_sim: shifting"
vvp -n "$build/scan_shift_tb.vvp" +lengths="$build/lengths.mem" +falling="$build/falling.mem" +seed="$seed" 2>&1 \
  | tee "$build/run.log"
status=${PIPESTATUS[0]}

# Judge the run from its exit, its error lines and its pass line
errors=$(grep -c "^ERROR" "$build/run.log")
[ "$errors" -eq 0 ] || fail "$errors error lines (log in $build/run.log)"
[ $status -eq 0 ] || fail "simulator exited with $status"
grep -q "^SCAN SHIFT PASS" "$build/run.log" || fail "no pass line in the run log"
echo "SCAN SIM PASS"
