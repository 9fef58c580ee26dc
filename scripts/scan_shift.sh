#!/usr/bin/env bash
# Scan shift simulation of a stitched tae netlist in Icarus, with every chain traced from the netlist.
# Usage: scripts/scan_shift.sh NETLIST [EDIT]   EDIT is a Python script that writes an edited copy first
set -u
[ $# -eq 1 ] || [ $# -eq 2 ] || { echo "usage: scripts/scan_shift.sh NETLIST [EDIT]"; exit 2; }
netlist=$(realpath -e "$1" 2> /dev/null) || { echo "FAIL scan_shift: missing netlist $1"; exit 1; }
cd "$(dirname "$0")/.."
out=build/sim/scan_shift
bench=tb/tae_scan_shift.sv
chains=18

fail() {
  echo "FAIL scan_shift: $*"
  exit 1
}

for tool in iverilog vvp python3 timeout; do
  command -v $tool > /dev/null || fail "no $tool on the path"
done
cells=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
for file in "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$sram" "$bench"; do
  [ -f "$file" ] || fail "missing $file"
done
rm -rf "$out"
mkdir -p "$out"

if [ $# -eq 2 ]; then
  [ -f "$2" ] || fail "missing edit script $2"
  python3 "$2" "$netlist" "$out/netlist.v" || fail "edit script $2 failed"
  netlist=$out/netlist.v
  echo "netlist: copy of $1 edited by $2"
fi

# Chains
# Each chain is followed from scan_in[k] through the SCD and Q pins of sky130_fd_sc_hd__sdf* cells,
# with buffers, inverters and assigns in between, to scan_out[k].
start=$(date +%s)
python3 - "$netlist" $chains > "$out/chains.txt" <<'PY'
import re
import sys

path, chain_count = sys.argv[1], int(sys.argv[2])
text = open(path).read()
text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
text = re.sub(r"(^|\s)//[^\n]*", r"\1", text)

token = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},.;:=]")

def stop(message):
    print(f"FAIL {message}")
    sys.exit(1)

modules = re.findall(r"\bmodule\s+(\\\S+|\w+)", text)
if "tae" not in modules:
    stop("no module tae in the netlist")
if len(modules) > 1:
    stop(f"the netlist holds {len(modules)} modules; a flat netlist of tae is needed")
body = text[text.index("module"):]
tokens = token.findall(body)

def net_at(position):
    # a net: a name with an optional bit select, or a constant
    name = tokens[position]
    position += 1
    if position + 2 < len(tokens) and tokens[position] == "[" and tokens[position + 2] == "]":
        name = f"{name.rstrip()}[{tokens[position + 1]}]"
        position += 3
    return name.lstrip("\\"), position

loads = {}
drivers = {}
aliases = {}
instances = {}
keywords = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"}
statement = []
position = 0
while position < len(tokens):
    if tokens[position] != ";":
        statement.append(position)
        position += 1
        continue
    first = tokens[statement[0]] if statement else ""
    if first == "assign":
        left, after = net_at(statement[1])
        right, _ = net_at(after + 1)
        aliases.setdefault(right, []).append(left)
    elif statement and first not in keywords and len(statement) > 2 and tokens[statement[2]] == "(":
        cell = first
        name = tokens[statement[1]].lstrip("\\")
        pins = {}
        index = statement[3]
        while index < position:
            if tokens[index] == "." and tokens[index + 2] == "(":
                pin = tokens[index + 1]
                if tokens[index + 3] == ")":
                    index += 4
                    continue
                if tokens[index + 3] == "{":
                    depth = 1
                    index += 4
                    while depth:
                        depth += {"(": 1, ")": -1}.get(tokens[index], 0)
                        index += 1
                    continue
                net, index = net_at(index + 3)
                pins[pin] = net
            else:
                index += 1
        instances[name] = (cell, pins)
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name, pin))
    statement = []
    position += 1

flop = re.compile(r"sky130_fd_sc_hd__sdf\w+$")
buffer = re.compile(r"sky130_fd_sc_hd__(buf|bufbuf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$")
inverter = re.compile(r"sky130_fd_sc_hd__(inv|clkinv|clkinvlp)_\d+$")
flop_count = sum(1 for cell, _ in instances.values() if flop.match(cell))
if flop_count == 0:
    stop("no sky130_fd_sc_hd__sdf* cells in the netlist")

def next_stage(net):
    # every scan input or scan_out port reached through buffers, inverters and assigns
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, parity = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        match = re.fullmatch(r"scan_out\[(\d+)\]", current)
        if match:
            found.append(("port", int(match.group(1)), parity))
        for alias in aliases.get(current, []):
            pending.append((alias, parity))
        for name, pin in loads.get(current, []):
            cell, pins = instances[name]
            if flop.match(cell) and pin == "SCD":
                found.append(("flop", name, parity))
            elif buffer.match(cell) and pin == "A" and "X" in pins:
                pending.append((pins["X"], parity))
            elif inverter.match(cell) and pin == "A" and "Y" in pins:
                pending.append((pins["Y"], parity ^ 1))
    return found

placed = set()
for chain in range(chain_count):
    net = f"scan_in[{chain}]"
    members = []
    parity = 0
    while True:
        found = next_stage(net)
        where = members[-1] if members else net
        if len(found) != 1:
            targets = ", ".join(str(item[1]) for item in found[:4]) or "nothing"
            stop(f"chain {chain}: after {where} the chain reaches {len(found)} scan inputs or outputs ({targets})")
        kind, target, step = found[0]
        parity ^= step
        if kind == "port":
            if target != chain:
                stop(f"chain {chain}: after {where} the chain ends on scan_out[{target}]")
            break
        if target in placed:
            stop(f"chain {chain}: {target} is reached a second time")
        placed.add(target)
        members.append(target)
        net = instances[target][1].get("Q")
        if net is None:
            stop(f"chain {chain}: {target} has no Q net")
    if not members:
        stop(f"chain {chain}: scan_in[{chain}] reaches scan_out[{chain}] through no flop")
    print(f"chain {chain} length {len(members)} invert {parity} first {members[0]} last {members[-1]}")

if len(placed) != flop_count:
    stop(f"the chains hold {len(placed)} of the {flop_count} scan flops")
print(f"traced {len(placed)} of {flop_count} scan flops")
PY
status=$?
cat "$out/chains.txt"
[ $status -eq 0 ] || fail "the chains cannot be traced from $netlist"
echo "traced in $(( $(date +%s) - start )) s"

plusargs=$(awk '$1 == "chain" { printf " +length%d=%d +invert%d=%d", $2, $4, $2, $6 }' "$out/chains.txt")
[ "$(wc -w <<< "$plusargs")" -eq $((2 * chains)) ] || fail "expected $chains traced chains"

# The kit's SRAM model uses mem before declaring it, which Icarus refuses, so the
# run-time copy declares it at the top of the module, and quietly.
awk '
  /^ *reg \[DATA_WIDTH-1:0\] +mem \[0:RAM_DEPTH-1\];/ { next }
  { print }
  /^ *parameter T_HOLD/ { print "  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];"; moved = 1 }
  END { if (!moved) exit 1 }
' "$sram" | sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' > "$out/sram.v" \
  || fail "the SRAM model no longer has the expected declarations"

# Build and run
# Flops switch one unit (1 ns) after the clock, so the zero-delay clock and scan nets cannot race.
start=$(date +%s)
if ! iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s tae_scan_shift -o "$out/tae_scan_shift.vvp" \
    "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$out/sram.v" "$netlist" "$bench" > "$out/build.log" 2>&1; then
  head -20 "$out/build.log"
  fail "Icarus could not build the simulation (log in $out/build.log)"
fi
echo "built in $(( $(date +%s) - start )) s"

start=$(date +%s)
# shellcheck disable=SC2086
timeout 3600 vvp -n "$out/tae_scan_shift.vvp" $plusargs > "$out/run.log" 2>&1
code=$?
grep -E '^(PASS|FAIL|RESULT) ' "$out/run.log"
passed=$(grep -c '^PASS chain' "$out/run.log")
failed=$(grep -c '^FAIL ' "$out/run.log")
echo "simulated in $(( $(date +%s) - start )) s, exit $code"
if [ $code -ne 0 ] || [ "$passed" -ne $chains ] || [ "$failed" -ne 0 ] || ! grep -q '^RESULT ' "$out/run.log"; then
  fail "$passed of $chains chains shifted correctly (log in $out/run.log)"
fi
echo "PASS scan_shift: $chains chains"
