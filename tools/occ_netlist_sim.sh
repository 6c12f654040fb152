#!/usr/bin/env bash
# OCC simulation of a netlist

set -u

repo=$(cd "$(dirname "$0")/.." && pwd)
netlist=""
build=""
seed=1
limit=900

usage() {
  echo "usage: tools/occ_netlist_sim.sh --netlist FILE [--build DIR] [--seed N] [--timeout SECONDS]"
  echo "The netlist is a flat netlist of dpb, such as synth.v, 3_place.v or final.v."
}

fail() {
  echo "occ_netlist_sim: $*"
  echo "OCC NETLIST SIM FAIL"
  exit 1
}

# Read the arguments
while [ $# -gt 0 ]; do
  case "$1" in
    --netlist|--build|--seed|--timeout)
      [ $# -ge 2 ] || fail "$1 needs a value"
      case "$1" in
        --netlist) netlist=$2 ;;
        --build) build=$2 ;;
        --seed) seed=$2 ;;
        --timeout) limit=$2 ;;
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

# Check the simulator and the models
command -v poppy >/dev/null || fail "poppy not found"
command -v python3 >/dev/null || fail "python3 not found"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
cell_files=()
for group in AO INVBUF OA SEQ SIMPLE; do
  file=$(ls "$cells"/asap7sc7p5t_${group}_RVT_TT_*.v 2>/dev/null | head -n 1)
  [ -n "$file" ] || fail "no $group cell models in $cells"
  cell_files+=("$file")
done
[ -f "$cells/empty.v" ] || fail "no models of the physical cells in $cells"
cell_files+=("$cells/empty.v")
macro_files=("$repo"/model/macros/*.sv)
[ -f "${macro_files[0]}" ] || fail "no macro models in $repo/model/macros"
for file in "$repo/tests/occ/occ_netlist_tb.sv" "$repo/tests/occ/occ_monitor.sv" \
            "$repo/scripts/occ_probes.py" "$repo/scripts/cell_wrappers.awk"; do
  [ -f "$file" ] || fail "missing $file"
done

if [ -z "$build" ]; then
  build=$(mktemp -d "${TMPDIR:-/tmp}/occ_netlist_sim.XXXXXX")
fi
mkdir -p "$build" || fail "cannot make $build"
build=$(cd "$build" && pwd)

# Copy the netlist, so that a flow run cannot change it under the simulation
echo "occ_netlist_sim: copying $netlist to $build/netlist.v"
cp "$netlist" "$build/netlist.v" || fail "cannot copy $netlist"

# Choose the register clock pins to watch
echo "occ_netlist_sim: choosing register probes"
python3 "$repo/scripts/occ_probes.py" "$build/netlist.v" "$build/occ_probes.svh" \
  || fail "cannot choose probes in $netlist"

echo "occ_netlist_sim: writing cell name wrappers"
awk -f "$repo/scripts/cell_wrappers.awk" "${cell_files[@]}" > "$build/cell_wrappers.v" \
  || fail "cannot write the cell wrappers"

# List the sources
{
  echo "$repo/tests/occ/occ_netlist_tb.sv"
  echo "$repo/tests/occ/occ_monitor.sv"
  echo "$build/netlist.v"
  printf '%s\n' "${macro_files[@]}"
  echo "$build/cell_wrappers.v"
  printf '%s\n' "${cell_files[@]}"
} > "$build/files.f"

# Compile and run in four states with zero-delay cells. The time-out covers
# both, since the simulator does them in one call. The pin monitors repeat
# the output monitors' lines, so only their errors are shown, and at most 20
# error lines in all.
echo "occ_netlist_sim: compiling and running with poppy, at most $limit s"
start=$(date +%s)
(cd "$build" && timeout "$limit" poppy sim -f files.f -I "$build" --top occ_netlist_tb \
  -nospecify --timescale 1ps/1ps --seed "$seed") 2>&1 \
  | tee "$build/run.log" \
  | awk '/^occ [pm]clk pin: / { next } /^ERROR/ && ++errors > 20 { next } { print; fflush() }'
status=${PIPESTATUS[0]}
echo "occ_netlist_sim: simulator finished with $status after $(( $(date +%s) - start )) s"

# Judge the run from its exit, its error lines and its pass line
[ "$status" -ne 124 ] || fail "time-out after $limit s (log in $build/run.log)"
[ "$status" -eq 0 ] || fail "simulator exited with $status (log in $build/run.log)"
errors=$(grep -c "^ERROR" "$build/run.log")
[ "$errors" -eq 0 ] || fail "$errors error lines (log in $build/run.log)"
grep -q "^OCC PASS" "$build/run.log" || fail "no pass line in the run log"
echo "OCC NETLIST SIM PASS"
