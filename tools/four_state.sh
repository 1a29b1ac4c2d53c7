#!/usr/bin/env bash
# ----------------------------------------------------------------------
# four_state.sh
# Reset and scan shift runs in Poppy
# ----------------------------------------------------------------------

set -euo pipefail

if [[ $# -ne 2 ]]; then
  echo "usage: $0 reset|scan rtl|NETLIST" >&2
  exit 2
fi
check=$1
design=$2

project_dir=$(cd "$(dirname "$0")/.." && pwd)
cd "$project_dir"
checks_dir=${CHECKS_DIR:-build/checks}
mkdir -p "$checks_dir"
python=${PYTHON:-python3}

# ----------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------

if [[ $design == rtl ]]; then
  run_name=rtl
  mapfile -t design_files < <("$python" -c '
import json
design = json.load(open("design.json"))
for folder in design.get("inc") or []:
    print("-I")
    print(folder)
for path in design["files"]:
    print(path)
')
  if [[ ${#design_files[@]} -eq 0 ]]; then
    echo "FAIL: no RTL files read from design.json"
    exit 1
  fi
else
  if [[ ! -s $design ]]; then
    echo "FAIL: netlist $design is missing or empty"
    exit 1
  fi
  run_name=$(basename "$design" | sed 's/\.v$//')
  design_files=("$design")
fi

case $check in
  reset)
    bench=tb/reset_x_tb.sv
    top=reset_x_tb
    pass_line="RESET X CHECK PASS"
    plusargs=()
    ;;
  scan)
    if [[ $design == rtl ]]; then
      echo "FAIL: the scan shift runs on a stitched netlist only"
      exit 1
    fi
    bench=tb/scan_shift_tb.sv
    top=scan_shift_tb
    pass_line="SCAN SHIFT PASS"
    "$python" scripts/scan_chains.py "$design" --out "$checks_dir/scan_chains_$run_name.hex"
    plusargs=("+chains=$checks_dir/scan_chains_$run_name.hex")
    ;;
  *)
    echo "FAIL: unknown check $check"
    exit 2
    ;;
esac

# ----------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------

"$python" scripts/cell_models.py --out "$checks_dir/cells_lvt_slvt.v" --list "$checks_dir/cells.f"
macro_models=(sim/fakeram_256x64.sv sim/fakeram7_256x32.sv sim/fakeram_256x128.sv)

# Specify blocks are off, because every delay in the kit's models is
# zero and timing is signed off elsewhere.
log=$checks_dir/${check}_$run_name.log
status=0
poppy sim -f "$checks_dir/cells.f" "${macro_models[@]}" "${design_files[@]}" "$bench" \
  --top "$top" -nospecify --threads 2 --build-threads 2 "${plusargs[@]}" > "$log" 2>&1 || status=$?

tail -n 12 "$log"
if [[ $status -ne 0 ]] || ! grep -q "^$pass_line" "$log"; then
  echo "FAIL: $check check on $design (exit $status), see $log"
  exit 1
fi
echo "PASS: $check check on $design"
