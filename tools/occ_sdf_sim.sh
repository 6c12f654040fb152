#!/usr/bin/env bash
# OCC simulation of the routed netlist with SDF delays

set -u

repo=$(cd "$(dirname "$0")/.." && pwd)
netlist=""
def=""
spef=""
sdf=""
corner=""
build=""
probes=""
mtm=""
seed=1
limit=3600
threads=${THREADS:-3}

usage() {
  echo "usage: tools/occ_sdf_sim.sh --netlist FILE (--def FILE --spef FILE | --sdf FILE) --corner SS|FF --build DIR"
  echo "       [--probes LIST] [--mtm min|max] [--seed N] [--timeout SECONDS]"
  echo "With --def and --spef the SDF is written first by scripts/write_sdf.tcl in openroad."
  echo "LIST holds lines of 'domain flop' (pclk, mclk or apb) in place of the chosen probes."
}

fail() {
  echo "occ_sdf_sim: $*"
  echo "OCC SDF SIM FAIL"
  exit 1
}

# Read the arguments
while [ $# -gt 0 ]; do
  case "$1" in
    --netlist|--def|--spef|--sdf|--corner|--build|--probes|--mtm|--seed|--timeout)
      [ $# -ge 2 ] || fail "$1 needs a value"
      case "$1" in
        --netlist) netlist=$2 ;;
        --def) def=$2 ;;
        --spef) spef=$2 ;;
        --sdf) sdf=$2 ;;
        --corner) corner=$2 ;;
        --build) build=$2 ;;
        --probes) probes=$2 ;;
        --mtm) mtm=$2 ;;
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

# Check the inputs
[ -n "$netlist" ] && [ -f "$netlist" ] || fail "missing netlist '$netlist'"
case "$corner" in
  SS|FF) ;;
  *) fail "--corner must be SS or FF, not '$corner'" ;;
esac
[ -n "$build" ] || fail "--build is required"
if [ -n "$sdf" ]; then
  [ -z "$def$spef" ] || fail "give --sdf or --def with --spef, not both"
  [ -f "$sdf" ] || fail "missing SDF '$sdf'"
else
  [ -n "$def" ] && [ -f "$def" ] || fail "missing DEF '$def'"
  [ -n "$spef" ] && [ -f "$spef" ] || fail "missing SPEF '$spef'"
fi
[ -z "$probes" ] || [ -f "$probes" ] || fail "missing probe list '$probes'"

# Take the late delays at SS and the early ones at FF unless told otherwise
if [ -z "$mtm" ]; then
  [ "$corner" = SS ] && mtm=max || mtm=min
fi
case "$mtm" in
  min|max) ;;
  *) fail "--mtm must be min or max, not '$mtm'" ;;
esac

# Check the tools and the models
command -v poppy >/dev/null || fail "poppy not found"
command -v python3 >/dev/null || fail "python3 not found"
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
cells=$platform/verilog/stdcell
cell_files=()
for group in AO INVBUF OA SEQ SIMPLE; do
  file=$(ls "$cells"/asap7sc7p5t_${group}_RVT_TT_*.v 2>/dev/null | head -n 1)
  [ -n "$file" ] || fail "no $group cell models in $cells"
  cell_files+=("$file")
done
[ -f "$cells/empty.v" ] || fail "no models of the physical cells in $cells"
macro_files=("$repo"/model/macros/*.sv)
[ -f "${macro_files[0]}" ] || fail "no macro models in $repo/model/macros"
for file in "$repo/tests/occ/occ_sdf_tb.sv" "$repo/tests/occ/occ_pin_watch.sv" \
            "$repo/scripts/occ_sdf_probes.py" "$repo/scripts/occ_probes.py" "$repo/scripts/write_sdf.tcl"; do
  [ -f "$file" ] || fail "missing $file"
done

mkdir -p "$build" || fail "cannot make $build"
build=$(cd "$build" && pwd)
rm -f "$build/run.log" "$build/occ_probes.svh"
start=$(date +%s)

# Copy the netlist, so that a flow run cannot change it under the simulation
echo "occ_sdf_sim: copying $netlist to $build/netlist.v"
cp "$netlist" "$build/netlist.v" || fail "cannot copy $netlist"

# Write the SDF of the routed design at the corner
if [ -z "$sdf" ]; then
  command -v openroad >/dev/null || fail "openroad not found"
  sdf=$build/dpb_$corner.sdf
  echo "occ_sdf_sim: writing $corner delays to $sdf"
  CORNER=$corner SDF=$sdf DEF=$def SPEF=$spef PLATFORM_DIR=$platform THREADS=$threads \
    openroad -no_init -no_splash -exit "$repo/scripts/write_sdf.tcl" > "$build/write_sdf.log" 2>&1 \
    || fail "openroad failed to write the SDF (log in $build/write_sdf.log)"
  grep -q "^write_sdf: done" "$build/write_sdf.log" || fail "the SDF writer did not finish (log in $build/write_sdf.log)"
  [ -s "$sdf" ] || fail "no SDF written"
fi
grep -q "(DESIGN \"dpb\")" <(head -n 20 "$sdf") || fail "$sdf is not an SDF of dpb"

# Choose the register clock pins to watch
echo "occ_sdf_sim: choosing register probes"
list_args=()
[ -z "$probes" ] || list_args=(--list "$probes")
python3 "$repo/scripts/occ_sdf_probes.py" "$build/netlist.v" "$sdf" "$build/occ_probes.svh" "${list_args[@]}" \
  || fail "cannot choose probes in $netlist"

# Copy the kit's RVT models under the LVT and SLVT names. A wrapper, as in
# the zero-delay run, would hide the specify paths that the SDF annotates.
echo "occ_sdf_sim: writing LVT and SLVT copies of the cell models"
for flavor in L SL; do
  sed -E "s/_ASAP7_75t_R([ (;])/_ASAP7_75t_${flavor}\1/g" "${cell_files[@]}" > "$build/cells_$flavor.v" \
    || fail "cannot write the $flavor cell models"
done

# List the sources
{
  echo "$repo/tests/occ/occ_sdf_tb.sv"
  echo "$repo/tests/occ/occ_pin_watch.sv"
  echo "$build/netlist.v"
  printf '%s\n' "${macro_files[@]}"
  printf '%s\n' "${cell_files[@]}"
  echo "$build/cells_L.v"
  echo "$build/cells_SL.v"
  echo "$cells/empty.v"
} > "$build/files.f"

# Compile and run with the corner's delays. Timing checks stay off, because
# the pattern inputs are tied and sign-off times the paths. The pin watches
# print one line per flag, which go to the log only.
echo "occ_sdf_sim: compiling and running with poppy at $corner ($mtm delays), at most $limit s"
sim_start=$(date +%s)
(cd "$build" && timeout "$limit" poppy sim -f files.f -I "$build" --top occ_sdf_tb \
  --timescale-override 1ps/1ps -sdf "$mtm:occ_sdf_tb.u_dut=$sdf" -notimingchecks \
  --threads "$threads" --build-threads "$threads" --seed "$seed") 2>&1 \
  | tee "$build/run.log" \
  | awk '/^occ_sdf: (pclk|mclk|apb) pin [0-9]+ / { next } /^ERROR/ && ++errors > 20 { next } { print; fflush() }'
status=${PIPESTATUS[0]}
echo "occ_sdf_sim: simulator finished with $status after $(( $(date +%s) - sim_start )) s"

# Stop on a run that did not finish
[ "$status" -ne 124 ] || fail "time-out after $limit s (log in $build/run.log)"
[ "$status" -eq 0 ] || fail "simulator exited with $status (log in $build/run.log)"
problems=()

# Judge the annotation from the simulator's own summary
summary=$(grep -m 1 "^\[sdf\] " "$build/run.log") || fail "no SDF annotation summary in the run log"
pattern='cells ([0-9]+)/([0-9]+) matched \(([0-9]+) not found, ([0-9]+) CELLTYPE mismatch\); IOPATH ([0-9]+) \(([0-9]+) applied\); INTERCONNECT/PORT ([0-9]+) \(([0-9]+) applied, ([0-9]+) unresolved\).*parse errors ([0-9]+)'
[[ $summary =~ $pattern ]] || fail "cannot read the SDF annotation summary: $summary"
read -r matched cells_total not_found mismatched iopaths applied wires wires_applied unresolved parse_errors \
  <<< "${BASH_REMATCH[*]:1}"
echo "occ_sdf_sim: SDF cells $matched of $cells_total matched, IOPATH $applied of $iopaths applied, INTERCONNECT $wires_applied of $wires applied"
[ "$matched" -eq "$cells_total" ] && [ "$not_found" -eq 0 ] && [ "$mismatched" -eq 0 ] && [ "$applied" -eq "$iopaths" ] \
  || problems+=("the SDF and the netlist differ in cells or paths")
[ "$parse_errors" -eq 0 ] || problems+=("$parse_errors SDF parse errors")

# Wires into the block's output ports have no cell input to delay
port_wires=$(awk '$1 == "(INTERCONNECT" && $3 !~ /\// { count++ } END { print count + 0 }' "$sdf")
echo "occ_sdf_sim: $port_wires INTERCONNECT entries end at output ports and stay unapplied"
[ "$unresolved" -eq 0 ] && [ "$wires_applied" -eq $(( wires - port_wires )) ] \
  || problems+=("$(( wires - port_wires - wires_applied )) INTERCONNECT entries into cells not applied, $unresolved unresolved")

# Sum the figures of the pins by domain and flag
echo "occ_sdf_sim: shortest phases at the register clock pins, $corner"
awk '
  /^occ_sdf: (pclk|mclk|apb) pin [0-9]+ [a-z_]+ high [0-9]+ low [0-9]+$/ {
    key = $2 " " $5
    if (!(key in high) || $7 < high[key]) high[key] = $7
    if (!(key in low) || $9 < low[key]) low[key] = $9
    if (!(key in order)) { order[key] = ++keys; name[keys] = key }
  }
  END {
    if (keys == 0) exit 1
    printf "  %-5s %-16s %10s %10s\n", "clock", "window", "high ps", "low ps"
    for (k = 1; k <= keys; k++) {
      split(name[k], part, " ")
      printf "  %-5s %-16s %10d %10d\n", part[1], part[2], high[name[k]], low[name[k]]
    }
  }' "$build/run.log" || problems+=("no phase figures in the run log")
grep -E "^occ_sdf: .* pin [0-9]+: [0-9]+ functional" "$build/run.log" | sed 's/^/  /'
watched=$(grep -c "^assign .*_pins\[" "$build/occ_probes.svh")
reported=$(grep -c -E "^occ_sdf: .* pin [0-9]+: [0-9]+ functional" "$build/run.log")
[ "$reported" -eq "$watched" ] || problems+=("$reported of $watched probes reported their figures")

# Judge the run from its error lines and its pass line
errors=$(grep -c "^ERROR" "$build/run.log")
[ "$errors" -eq 0 ] || problems+=("$errors error lines (log in $build/run.log)")
grep -q "^OCC SDF PASS" "$build/run.log" || problems+=("no pass line in the run log")
if [ ${#problems[@]} -ne 0 ]; then
  printf 'occ_sdf_sim: %s\n' "${problems[@]}"
  echo "OCC SDF SIM FAIL at $corner"
  exit 1
fi
echo "occ_sdf_sim: done in $(( $(date +%s) - start )) s"
echo "OCC SDF SIM PASS at $corner"
