#!/bin/bash
# The bench with the window-rows checker bound into cfe, in the four-state
# simulator, for every run of the bench (or those in WINDOW_ROWS_RUNS,
# separated by ';'), then once on a copy of the RTL whose window 1 takes a
# wrong column, which the checker must stop.
set -euo pipefail
cd "$(dirname "$0")/.."

if [ -z "${SIM_RUN:-}" ]; then
  echo "window rows: SIM_RUN is not set; make passes the four-state simulator from tools/tools.mk" >&2
  exit 1
fi
out=${WINDOW_ROWS_DIR:-build/checks/window_rows}
kit=$PDK_ROOT/sky130A/libs.ref
test -s tb/cfe_window_rows.sv || { echo "window rows: no tb/cfe_window_rows.sv" >&2; exit 1; }
rm -rf "$out"
mkdir -p "$out"

files() {
  local rtl_dir=$1
  echo "--timescale 1ns/1ps"
  echo "-DFUNCTIONAL"
  echo "-DUNIT_DELAY="
  echo "$kit/sky130_fd_sc_hd/verilog/primitives.v"
  echo "-v $kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v"
  echo "$kit/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v"
  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' design.json \
    | sed "s#^rtl/#$rtl_dir/#"
  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' design.json
  echo "tb/cfe_window_rows.sv"
}

failures=0
files rtl > "$out/good.f"
default_runs=$(python3 -c 'import json, sys; print(";".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' design.json)
IFS=';' read -r -a runs <<< "${WINDOW_ROWS_RUNS:-$default_runs}"
index=0
for run in "${runs[@]}"; do
  index=$((index + 1))
  # shellcheck disable=SC2086
  if $SIM_RUN -f "$out/good.f" --top cfe_tb $run > "$out/run$index.log" 2>&1 \
      && grep -q "^BENCH PASS" "$out/run$index.log" && ! grep -q "P4 of window" "$out/run$index.log"; then
    echo "window rows: pass  $run: $(grep -o '[0-9]* cycles with a P4 result compared across the four windows' "$out/run$index.log")"
    if grep -q "^0 cycles with a P4 result" "$out/run$index.log"; then
      echo "window rows: FAIL  $run compared no cycle"; failures=$((failures + 1))
    fi
  else
    echo "window rows: FAIL  $run (log $out/run$index.log)"; failures=$((failures + 1))
  fi
done

# the bad copy: window 1 takes column bit 0 inverted in row 7
mkdir -p "$out/bad"
cp -r rtl "$out/bad/rtl"
sed -i 's/^    result_col_q <= col_p3_q;$/    result_col_q <= col_p3_q ^ {4'"'"'d0, row_p3_q == 5'"'"'d7 \&\& window_id == 1};/' "$out/bad/rtl/cfe_window.sv"
if ! grep -q "window_id == 1" "$out/bad/rtl/cfe_window.sv"; then
  echo "window rows: the bad copy's edit did not apply"; exit 1
fi
sed -i '0,/^  import cfe_pkg::\*;$/s//  import cfe_pkg::*;\n  #(parameter int window_id = 0)/' "$out/bad/rtl/cfe_window.sv"
sed -i 's/^  cfe_window u_window_c1 (/  cfe_window #(.window_id(1)) u_window_c1 (/' "$out/bad/rtl/cfe.sv"
files "$out/bad/rtl" > "$out/bad.f"
$SIM_RUN -f "$out/bad.f" --top cfe_tb +test=workload > "$out/bad.log" 2>&1 || true
if grep -q "P4 of window" "$out/bad.log"; then
  echo "window rows: caught the bad copy, as it must: $(grep -m1 -o 'P4 of window.*' "$out/bad.log")"
else
  echo "window rows: FAIL  the checker did not stop the bad copy (log $out/bad.log)"; failures=$((failures + 1))
fi
exit $((failures > 0))
