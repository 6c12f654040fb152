#!/usr/bin/env bash
# Four-state reset check

set -u

repo=$(cd "$(dirname "$0")/.." && pwd)
build=""
rtl_dir=$repo/rtl
design=$repo/design.json
seed=1

usage() {
  echo "usage: tools/xcheck.sh [--build DIR] [--rtl DIR] [--design FILE] [--seed N]"
  echo "The RTL files are those of design.json (or FILE), taken from DIR when --rtl is given."
}

fail() {
  echo "xcheck: $*"
  echo "XCHECK FAIL"
  exit 1
}

# Read the arguments
while [ $# -gt 0 ]; do
  case "$1" in
    --build|--rtl|--design|--seed)
      [ $# -ge 2 ] || fail "$1 needs a value"
      case "$1" in
        --build) build=$2 ;;
        --rtl) rtl_dir=$(cd "$2" && pwd) || fail "no folder $2" ;;
        --design) design=$2 ;;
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

command -v poppy >/dev/null || fail "poppy not found"
if [ -z "$build" ]; then
  build=$(mktemp -d "${TMPDIR:-/tmp}/xcheck.XXXXXX")
fi
mkdir -p "$build" || fail "cannot make $build"

# List the models, the RTL and the testbench
rtl_files=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design") \
  || fail "cannot read the file list of $design"
{
  ls "$repo"/tests/models/*.sv "$repo"/model/macros/*.sv
  for file in $rtl_files; do
    echo "$rtl_dir/${file##*rtl/}"
  done
  echo "$repo/tests/xcheck/xcheck_tb.sv"
} > "$build/files.f"
while read -r file; do
  [ -f "$file" ] || fail "missing source $file"
done < "$build/files.f"
grep -q "/dpb.sv$" "$build/files.f" || fail "design.json does not list the top, rtl/dpb.sv"
echo "xcheck: $(wc -l < "$build/files.f") sources listed in $build/files.f, RTL from $rtl_dir"

# Simulate in four states, from unknown registers
echo "xcheck: running the simulator"
(cd "$build" && poppy sim -f files.f --top xcheck_tb --seed "$seed") 2>&1 | tee "$build/run.log"
status=${PIPESTATUS[0]}

# Judge the run from its exit, its error lines and its pass line
errors=$(grep -c "^ERROR" "$build/run.log")
[ "$errors" -eq 0 ] || fail "$errors error lines (log in $build/run.log)"
[ "$status" -eq 0 ] || fail "simulator exited with $status (log in $build/run.log)"
grep -q "^XCHECK PASS" "$build/run.log" || fail "no pass line in the run log"
echo "XCHECK PASS"
