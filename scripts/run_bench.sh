#!/usr/bin/env bash
# Build the tae testbench with Verilator and run its plusargs entries.
# Usage: scripts/run_bench.sh [plusargs entry ...]   e.g. "+test=flush"
set -u
cd "$(dirname "$0")/.."
root=$(pwd)
out=build/bench
mkdir -p "$out/logs"
export TMPDIR=/tmp

cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v

# design files from design.json when it exists; bench files and runs are our own
lists=$(python3 - <<'PY'
import json, os, glob
rtl = ["rtl/tae_pkg.sv", "rtl/tae_coef_pkg.sv"]
rtl += sorted(f for f in glob.glob("rtl/*.sv") if f not in rtl)
bench = ["tb/tae_model.sv", "tb/tae_tb.sv"]
runs = ["+test=workload", "+test=qualifiers", "+test=trigger_time", "+test=records",
        "+test=back_to_back", "+test=flush", "+test=reset_core", "+test=reset_readout",
        "+test=reset_axi", "+test=axi", "+test=seq_write", "+test=seq_write +lanes=4",
        "+test=run_saturation", "+test=decimation_max", "+test=hi_latch"]
if os.path.exists("design.json"):
    rtl = json.load(open("design.json")).get("files") or rtl
print(" ".join(rtl))
print(" ".join(bench))
print("\t".join(runs))
PY
)
rtl_files=$(sed -n 1p <<<"$lists")
bench_files=$(sed -n 2p <<<"$lists")
IFS=$'\t' read -r -a runs <<<"$(sed -n 3p <<<"$lists")"
if [ $# -gt 0 ]; then
  runs=("$@")
fi

# the kit's SRAM model, quiet
sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' "$sram" > "$out/sky130_sram_2kbyte_1rw1r_32x512_8.v"

# The preloaded runs (run_saturation, decimation_max, hi_latch) reach into
# RTL registers from the bench, which the sign-off's bench may not do, so
# only this build has TAE_DEPOSIT.
build() {
  local obj=$1
  local log=$2
  shift 2
  echo "building $obj: $* $bench_files"
  start=$(date +%s)
  # shellcheck disable=SC2086
  if ! verilator --binary --timing -j 3 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      -DFUNCTIONAL -DUNIT_DELAY= -DTAE_DEPOSIT --top-module tae_tb --Mdir "$obj" -o tae_tb \
      "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$out/sky130_sram_2kbyte_1rw1r_32x512_8.v" \
      "$@" $bench_files > "$log" 2>&1; then
    tail -30 "$log"
    echo "build failed"
    echo "0 passed, ${#runs[@]} failed"
    exit 1
  fi
  echo "built in $(( $(date +%s) - start )) s"
}

# shellcheck disable=SC2086
build "$out/obj" "$out/logs/build.log" $rtl_files

# Runs with +lanes=4 use a second build, of a run-time copy of the RTL with
# MAC_LANES = 4. The bench fails a run whose +lanes differs from its build.
lanes4=0
for run in "${runs[@]}"; do
  case " $run " in *" +lanes=4 "*) lanes4=1 ;; esac
done
if [ $lanes4 -eq 1 ]; then
  rm -rf "$out/lanes4"
  lanes4_files=""
  for file in $rtl_files; do
    mkdir -p "$out/lanes4/$(dirname "$file")"
    cp "$file" "$out/lanes4/$file"
    lanes4_files="$lanes4_files $out/lanes4/$file"
  done
  # shellcheck disable=SC2086
  sed -i -E 's/^( *localparam int MAC_LANES = )[0-9]+;/\14;/' $lanes4_files
  # shellcheck disable=SC2086
  if [ "$(cat $lanes4_files | grep -cE '^ *localparam int MAC_LANES = 4;')" != 1 ]; then
    echo "no single MAC_LANES parameter to set to 4 in the RTL"
    echo "0 passed, ${#runs[@]} failed"
    exit 1
  fi
  # shellcheck disable=SC2086
  build "$out/obj_lanes4" "$out/logs/build_lanes4.log" $lanes4_files
fi

passed=0
failed=0
total_ms=0
for run in "${runs[@]}"; do
  name=$(sed 's/^+//; s/ +/,/g' <<<"$run")
  log="$out/logs/$name.log"
  t0=$(date +%s%N)
  binary="$out/obj/tae_tb"
  case " $run " in *" +lanes=4 "*) binary="$out/obj_lanes4/tae_tb" ;; esac
  # shellcheck disable=SC2086
  timeout 300 "$binary" $run +period_ns=12.5 > "$log" 2>&1
  status=$?
  ms=$(( ($(date +%s%N) - t0) / 1000000 ))
  total_ms=$(( total_ms + ms ))
  last=$(grep -v '^- ' "$log" | tail -1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log"; then
    passed=$((passed + 1))
    verdict=pass
  else
    failed=$((failed + 1))
    verdict="FAIL (exit $status)"
  fi
  printf '%-28s %-16s %6.1f s  %s\n' "$name" "$verdict" "$(bc <<<"scale=1; $ms/1000")" "$(grep -m1 -o 'FIGURE cycles [0-9]*' "$log")"
  grep -e '^FIGURE' "$log" | grep -v 'FIGURE cycles' | sed 's/^/    /'
  grep -m5 'BENCH ERROR' "$log" | sed 's/^/    /'
done
echo "total $(bc <<<"scale=1; $total_ms/1000") s"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
