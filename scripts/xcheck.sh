#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

if [ -z "${SIM_RUN:-}" ]; then
  echo "xcheck: SIM_RUN is not set; make passes the four-state simulator from tools/tools.mk" >&2
  exit 1
fi
if [ -z "${PDK_ROOT:-}" ]; then
  echo "xcheck: PDK_ROOT is not set" >&2
  exit 1
fi

out=${XCHECK_DIR:-build/checks/xcheck}
synth_netlist=${SYNTH_NETLIST:-build/cfe/synth/cfe.v}
kit=$PDK_ROOT/sky130A/libs.ref
bench=tests/xcheck/cfe_xcheck_tb.sv

# the RTL, the synthesized netlist, any later netlist, then each bad case
if [ $# -gt 0 ]; then
  runs=("$@")
else
  runs=(rtl "$synth_netlist")
  for netlist in ${XCHECK_NETLISTS:-}; do
    runs+=("$netlist")
  done
  runs+=(bad)
fi

mkdir -p "$out"
failures=0
summary=()

rtl_files() {
  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "${DESIGN_JSON:-design.json}"
}

# kit models without timing
kit_files() {
  echo "-DFUNCTIONAL"
  echo "-DUNIT_DELAY="
  echo "$kit/sky130_fd_sc_hd/verilog/primitives.v"
  echo "-v $kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v"
  echo "$kit/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v"
}

# simulate one design and print the seconds it took
simulate() {
  local name=$1 files=$2
  shift 2
  local start end
  start=$(date +%s.%N)
  set +e
  $SIM_RUN -f "$files" --top cfe_xcheck_tb "$@" > "$out/$name.log" 2>&1
  echo $? > "$out/$name.status"
  set -e
  end=$(date +%s.%N)
  python3 -c "print(f'{$end - $start:.1f}')"
}

misses_of() {
  grep -o "misses [0-9]*" "$1" | tail -1 | cut -d' ' -f2 || true
}

for run in "${runs[@]}"; do
  case $run in
    rtl)
      name=rtl
      { kit_files; rtl_files; echo "$bench"; } > "$out/$name.f"
      seconds=$(simulate "$name" "$out/$name.f")
      extra=""
      ;;
    bad)
      for case_file in tests/cases/xcheck/*.patch; do
        name=bad_$(basename "$case_file" .patch)
        rm -rf "${out:?}/$name"
        mkdir -p "$out/$name"
        # the bad case patches a copy of the folder that the design's files come from
        rtl_dir=$(dirname "$(rtl_files | head -1)")
        cp -r "$rtl_dir" "$out/$name/rtl"
        if ! patch -s -p1 -d "$out/$name" < "$case_file" > "$out/$name.patch.log" 2>&1; then
          echo "xcheck: $case_file does not apply to the RTL" >&2
          summary+=("$(printf '%-40s %-28s %8s %8s' "$name" "FAIL (patch does not apply)" - -)")
          failures=$((failures + 1))
          continue
        fi
        { kit_files; rtl_files | sed "s#^$rtl_dir/#$out/$name/rtl/#"; echo "$bench"; } > "$out/$name.f"
        seconds=$(simulate "$name" "$out/$name.f")
        if [ "$(cat "$out/$name.status")" != 0 ] && grep -q "XCHECK MISS" "$out/$name.log"; then
          result="caught, as it must be"
        else
          result="FAIL (not caught)"
          failures=$((failures + 1))
        fi
        summary+=("$(printf '%-40s %-28s %8s %8s' "$name" "$result" "$(misses_of "$out/$name.log")" "$seconds")")
        grep "XCHECK MISS .* samples" "$out/$name.log" | sed "s/^/$name: /" || true
      done
      continue
      ;;
    *)
      if [ ! -s "$run" ]; then
        echo "xcheck: netlist $run is not built" >&2
        summary+=("$(printf '%-40s %-28s %8s %8s' "$run" "FAIL (no netlist)" - -)")
        failures=$((failures + 1))
        continue
      fi
      name=netlist_$(basename "$(dirname "$run")")_$(basename "$run" .v)
      { kit_files; echo "$run"; echo "$bench"; } > "$out/$name.f"
      # Once chains are stitched, scan_out carries the last flop of a chain,
      # which in function mode is an ordinary register and may hold X.
      extra=""
      if grep -q "sky130_fd_sc_hd__sdf" "$run"; then
        extra=+scan_out_free
      fi
      seconds=$(simulate "$name" "$out/$name.f" $extra)
      ;;
  esac

  if [ "$(cat "$out/$name.status")" = 0 ] && grep -q "^XCHECK PASS" "$out/$name.log"; then
    result=pass
  else
    result=FAIL
    failures=$((failures + 1))
  fi
  if [ -n "$extra" ]; then
    result="$result (scan_out not checked)"
  fi
  summary+=("$(printf '%-40s %-28s %8s %8s' "$name" "$result" "$(misses_of "$out/$name.log")" "$seconds")")
  grep "XCHECK MISS .* samples\|XCHECK FAIL\|XCHECK traffic" "$out/$name.log" | sed "s/^/$name: /" || true
done

printf '%-40s %-28s %8s %8s\n' run result misses seconds
printf '%s\n' "${summary[@]}"
if [ "$failures" -ne 0 ]; then
  echo "xcheck: $failures run(s) failed; logs in $out"
  exit 1
fi
echo "xcheck: all runs passed; logs in $out"
