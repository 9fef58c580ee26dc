#!/usr/bin/env bash
# Icarus run of tae with the core reset falling around AXI handshakes, the ready
# outputs seen by the master through 6 ns and through 0 ns of outside path.
# Usage: scripts/axi_reset.sh [PATCH]   PATCH is applied to a run-time copy of rtl/ first
set -u
cd "$(dirname "$0")/.."
out=build/sim/axi_reset
bench=tb/tae_axi_reset_check.sv
delays=(6 0)
expected_checks=6100

fail() {
  echo "FAIL axi_reset: $*"
  exit 1
}

for tool in iverilog vvp python3 patch timeout; do
  command -v $tool > /dev/null || fail "no $tool on the path"
done
cells=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
for file in "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$sram" "$bench" design.json; do
  [ -f "$file" ] || fail "missing $file"
done

rm -rf "$out"
mkdir -p "$out"
rtl_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
  || fail "cannot read the file list of design.json"
[ -n "$rtl_files" ] || fail "design.json lists no RTL"
for file in $rtl_files; do
  [ -f "$file" ] || fail "missing $file"
done

# RTL, or a patched copy of it
if [ $# -gt 0 ]; then
  [ -f "$1" ] || fail "missing patch $1"
  mkdir -p "$out/copy"
  cp -r rtl "$out/copy/"
  patch -s -d "$out/copy" -p1 < "$1" || fail "patch $1 does not apply"
  rtl_files=$(for file in $rtl_files; do echo "$out/copy/$file"; done)
  echo "RTL: copy with $1"
fi

# The kit's SRAM model uses mem before declaring it, which Icarus refuses, so the
# run-time copy declares it at the top of the module, and quietly.
awk '
  /^ *reg \[DATA_WIDTH-1:0\] +mem \[0:RAM_DEPTH-1\];/ { next }
  { print }
  /^ *parameter T_HOLD/ { print "  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];"; moved = 1 }
  END { if (!moved) exit 1 }
' "$sram" | sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' > "$out/sram.v" \
  || fail "the SRAM model no longer has the expected declarations"
[ "$(grep -c 'reg \[DATA_WIDTH-1:0\] *mem ' "$out/sram.v")" = 1 ] || fail "the SRAM model no longer has one mem declaration"

# Build
start=$(date +%s)
# shellcheck disable=SC2086
if ! iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -DUNIT_DELAY= -s tae_axi_reset_check \
    -o "$out/tae_axi_reset_check.vvp" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$out/sram.v" \
    $rtl_files "$bench" > "$out/build.log" 2>&1; then
  grep -v 'constant selects in always_' "$out/build.log" | head -20
  fail "Icarus could not build the simulation (log in $out/build.log)"
fi
echo "built in $(( $(date +%s) - start )) s"

# Runs, one for each outside delay, side by side
start=$(date +%s)
pids=()
for delay in "${delays[@]}"; do
  timeout 900 vvp -n "$out/tae_axi_reset_check.vvp" +outside_ns="$delay" > "$out/outside_$delay.log" 2>&1 &
  pids+=($!)
done
status=0
checks=0
for index in "${!delays[@]}"; do
  delay=${delays[$index]}
  log="$out/outside_$delay.log"
  wait "${pids[$index]}"
  code=$?
  grep -E '^(PASS|FAIL) |: handshakes before' "$log"
  result=$(grep -E '^RESULT outside [0-9.]+ ns: [0-9]+ checks, [0-9]+ failed$' "$log")
  if [ -z "$result" ] || [ "$(wc -l <<<"$result")" != 1 ]; then
    echo "outside $delay ns: no result line, exit $code (log in $log)"
    status=1
    continue
  fi
  ran=$(sed -E 's/.*: ([0-9]+) checks, ([0-9]+) failed$/\1/' <<<"$result")
  failed=$(sed -E 's/.*: ([0-9]+) checks, ([0-9]+) failed$/\2/' <<<"$result")
  checks=$((checks + ran))
  echo "outside $delay ns: $ran checks, $failed failed, exit $code"
  if [ $code -ne 0 ] || [ "$failed" -ne 0 ] || [ "$ran" -eq 0 ]; then
    status=1
  fi
done
echo "ran in $(( $(date +%s) - start )) s"

if [ $checks -ne $expected_checks ]; then
  echo "FAIL axi_reset: $checks checks ran, $expected_checks expected"
  status=1
fi
if [ $status -eq 0 ]; then
  echo "PASS axi_reset: $checks checks"
else
  echo "FAIL axi_reset: $checks checks"
fi
exit $status
