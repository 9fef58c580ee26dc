#!/usr/bin/env bash
# Prove that the trigger decision and the sequencer of the work tree equal those of a base commit.
# Usage: scripts/prove_rewrite.sh [BASE [PATCH]]   (default 3682faf, the RTL with the three repairs)
# PATCH, a bad input such as tests/cases/decision_sort_wrong.patch, is applied to a copy of the
# work tree's two files before the proof, which must then fail.
#
# The decision is combinational, so a miter over all its inputs is proved by SAT. The sequencer
# keeps every register of the base, so equiv_make pairs them by name and equiv_simple and
# equiv_induct prove each next state. Both sides use the same clock gate cells; the proof reads
# a stand-in model of the cell (the clock ANDed with the enable), which serves because the two
# sides are compared cell for cell. Any unproven cell, a failed SAT proof or a tool error fails.
set -euo pipefail
cd "$(dirname "$0")/.."
base=${1:-3682faf}
bad=${2:-}
work=$(mktemp -d /tmp/prove_rewrite.XXXXXX)
trap 'rm -rf "$work"' EXIT
mkdir -p "$work/rtl"
cp rtl/tae_trigger_decision.sv rtl/tae_sequencer.sv "$work/rtl/"
if [ -n "$bad" ]; then
    patch -s -d "$work" -p1 < "$bad" || { echo "prove_rewrite: $bad does not apply"; exit 2; }
fi

git show "$base:rtl/tae_trigger_decision.sv" | sed 's/module tae_trigger_decision/module old_decision/' > "$work/old_decision.sv"
sed 's/module tae_trigger_decision/module new_decision/' "$work/rtl/tae_trigger_decision.sv" > "$work/new_decision.sv"
git show "$base:rtl/tae_sequencer.sv" | sed 's/module tae_sequencer/module old_sequencer/; s/tae_trigger_decision u_decision/old_decision u_decision/' > "$work/old_sequencer.sv"
sed 's/module tae_sequencer/module new_sequencer/; s/tae_trigger_decision u_decision/new_decision u_decision/' "$work/rtl/tae_sequencer.sv" > "$work/new_sequencer.sv"
for file in old_sequencer new_sequencer; do
    grep -q "_decision u_decision" "$work/$file.sv" || { echo "prove_rewrite: $file has no decision instance"; exit 1; }
done
cat > "$work/gate_model.sv" <<'EOF'
module sky130_fd_sc_hd__sdlclkp_4(input logic CLK, input logic GATE, input logic SCE, output logic GCLK);
  assign GCLK = CLK & (GATE | SCE);
endmodule
EOF

cat > "$work/decision.ys" <<EOF
read_slang rtl/tae_pkg.sv $work/old_decision.sv $work/new_decision.sv --top old_decision --top new_decision
proc; opt_clean
miter -equiv -flatten -make_outputs old_decision new_decision miter
hierarchy -top miter
flatten; opt -fast
sat -verify -prove trigger 0 miter
EOF
cat > "$work/sequencer.ys" <<EOF
read_slang $work/gate_model.sv rtl/tae_pkg.sv rtl/tae_clock_gate.sv $work/old_decision.sv $work/new_decision.sv $work/old_sequencer.sv $work/new_sequencer.sv --top old_sequencer --top new_sequencer
proc; opt_clean
flatten old_sequencer new_sequencer
async2sync
equiv_make old_sequencer new_sequencer equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct
equiv_status -assert
EOF

status=0
if yosys -q -l "$work/decision.log" "$work/decision.ys" > /dev/null 2>&1 && grep -q "no model found: SUCCESS" "$work/decision.log"; then
    echo "prove_rewrite: tae_trigger_decision equals $base's (SAT over all inputs)"
else
    echo "prove_rewrite: tae_trigger_decision differs from $base's or the proof did not finish"; status=1
fi
if yosys -q -l "$work/sequencer.log" "$work/sequencer.ys" > /dev/null 2>&1 && grep -q "Equivalence successfully proven" "$work/sequencer.log"; then
    echo "prove_rewrite: tae_sequencer equals $base's ($(grep -o '[0-9]* are proven' "$work/sequencer.log" | tail -1) equivalence cells)"
else
    echo "prove_rewrite: tae_sequencer differs from $base's or the proof did not finish"
    grep -E "ERROR|unproven" "$work/sequencer.log" | tail -3 || true
    status=1
fi
exit $status
