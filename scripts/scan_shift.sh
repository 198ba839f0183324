#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

if [ -z "${SIM_RUN:-}" ]; then
  echo "scan_shift: SIM_RUN is not set; make passes the four-state simulator from tools/tools.mk" >&2
  exit 1
fi
if [ -z "${PDK_ROOT:-}" ] || [ -z "${FLOW_HOME:-}" ]; then
  echo "scan_shift: PDK_ROOT and FLOW_HOME must be set" >&2
  exit 1
fi

layout=${1:-${SCAN_LAYOUT:-build/cfe/cfe_placed.def}}
chains=${2:-${SCAN_CHAINS:-build/cfe/scan_chains.txt}}
out=${SCAN_DIR:-build/checks/scan}
openroad=${OPENROAD:-openroad}
sram_lef=${SRAM_LEF:-$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef}
kit=$PDK_ROOT/sky130A/libs.ref
bench=tests/scan/cfe_scan_tb.sv

for input in "$layout" "$chains"; do
  if [ ! -s "$input" ]; then
    echo "scan_shift: $input is not built" >&2
    exit 1
  fi
done
mkdir -p "$out"
failures=0

# stitched netlist, written from the layout unless a netlist is given
case $layout in
  *.v)
    netlist=$layout
    ;;
  *)
    netlist=$out/cfe_stitched.v
    env FLOW_HOME="$FLOW_HOME" SRAM_LEF="$sram_lef" DEF_IN="$layout" NETLIST_OUT="$netlist" \
      "$openroad" -no_init -threads 2 -exit tests/scan/write_netlist.tcl > "$out/write_netlist.log" 2>&1 \
      || { tail -5 "$out/write_netlist.log"; echo "scan_shift: no netlist from $layout" >&2; exit 1; }
    ;;
esac
echo "layout  $layout"
echo "netlist $netlist"
echo "chains  $chains"

# chain list against the netlist
if ! python3 tests/scan/chain_list.py check "$chains" "$netlist" > "$out/list.txt"; then
  failures=$((failures + 1))
fi
grep "^list" "$out/list.txt"
read -r -a lengths < <(grep "^+length" "$out/list.txt") || true

# shift each chain's pattern through it
shift_run() {
  local name=$1 design=$2 start end
  {
    echo "-DFUNCTIONAL"
    echo "-DUNIT_DELAY="
    echo "$kit/sky130_fd_sc_hd/verilog/primitives.v"
    echo "-v $kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v"
    echo "$kit/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v"
    echo "$design"
    echo "$bench"
  } > "$out/$name.f"
  start=$(date +%s.%N)
  set +e
  $SIM_RUN -f "$out/$name.f" --top cfe_scan_tb "${lengths[@]}" > "$out/$name.log" 2>&1
  echo $? > "$out/$name.status"
  set -e
  end=$(date +%s.%N)
  python3 -c "print(f'{$end - $start:.1f}')" > "$out/$name.seconds"
}

shift_run shift "$netlist"
grep "^SCAN" "$out/shift.log" || true
ok_chains=$(grep -c "^SCAN chain .* ok$" "$out/shift.log" || true)
if [ "$(cat "$out/shift.status")" = 0 ] && grep -q "^SCAN PASS" "$out/shift.log" && [ "$ok_chains" = 8 ]; then
  echo "shift: pass, 8 chains, $(cat "$out/shift.seconds") s"
else
  echo "shift: FAIL, $ok_chains of 8 chains ok; log $out/shift.log"
  failures=$((failures + 1))
fi

# each broken copy must fail on its cut chains and on no other
for case_file in tests/cases/scan/*.txt; do
  name=bad_$(basename "$case_file" .txt)
  if ! python3 tests/scan/chain_list.py cut "$case_file" "$chains" "$netlist" "$out/$name.v" > "$out/$name.cut.txt" 2>&1; then
    cat "$out/$name.cut.txt"
    echo "$name: FAIL, the cut could not be made"
    failures=$((failures + 1))
    continue
  fi
  cat "$out/$name.cut.txt"
  shift_run "$name" "$out/$name.v"
  grep "^SCAN MISS" "$out/$name.log" | sed 's/^/    /' || true
  caught=1
  for index in 0 1 2 3 4 5 6 7; do
    if grep -q "^cut $index " "$case_file"; then
      grep -q "^SCAN MISS chain $index " "$out/$name.log" || caught=0
    else
      grep -q "^SCAN chain $index .* ok$" "$out/$name.log" || caught=0
    fi
  done
  if [ "$(cat "$out/$name.status")" != 0 ] && [ "$caught" = 1 ]; then
    echo "$name: caught on the cut chain alone, as it must be, $(cat "$out/$name.seconds") s"
  else
    echo "$name: FAIL, the broken chain was not reported alone; log $out/$name.log"
    failures=$((failures + 1))
  fi
done

if [ "$failures" -ne 0 ]; then
  echo "scan_shift: $failures check(s) failed; files in $out"
  exit 1
fi
echo "scan_shift: all checks passed; files in $out"
