#!/usr/bin/env bash
# Prove that the trigger decision, the sequencer and the acquisition unit of the work tree equal
# those of a base commit.
# Usage: scripts/prove_rewrite.sh [BASE [PATCH]]   (default 3682faf, the RTL with the three repairs)
# PATCH, a bad input such as tests/cases/decision_sort_wrong.patch, is applied to a copy of the
# work tree's three files before the proof, which must then fail.
#
# The decision is combinational, so a miter over all its inputs is proved by SAT. The sequencer
# keeps every register of the base, so equiv_make pairs them by name and equiv_simple and
# equiv_induct prove each next state. Both sides use the same clock gate cells; the proof reads
# a stand-in model of the cell (the clock ANDed with the enable), which serves because the two
# sides are compared cell for cell. Any unproven cell, a failed SAT proof or a tool error fails.
#
# The sequencer registers three compares of acq_decimation for the channels (acq_dense,
# acq_peak_on, acq_short). The base's sequencer gets them as plain compares of its
# acq_decimation, so the induction proves the new registers equal to them in every cycle. The
# acquisition unit is then proved with those inputs tied to the same compares.
set -euo pipefail
cd "$(dirname "$0")/.."
base=${1:-3682faf}
bad=${2:-}
work=$(mktemp -d /tmp/prove_rewrite.XXXXXX)
trap 'rm -rf "$work"' EXIT
mkdir -p "$work/rtl"
cp rtl/tae_trigger_decision.sv rtl/tae_sequencer.sv rtl/tae_acquisition.sv "$work/rtl/"
if [ -n "$bad" ]; then
    patch -s -d "$work" -p1 < "$bad" || { echo "prove_rewrite: $bad does not apply"; exit 2; }
fi

git show "$base:rtl/tae_trigger_decision.sv" | sed 's/module tae_trigger_decision/module old_decision/' > "$work/old_decision.sv"
sed 's/module tae_trigger_decision/module new_decision/' "$work/rtl/tae_trigger_decision.sv" > "$work/new_decision.sv"
git show "$base:rtl/tae_sequencer.sv" | sed 's/module tae_sequencer/module old_sequencer/; s/tae_trigger_decision u_decision/old_decision u_decision/' > "$work/old_sequencer.sv"
sed 's/module tae_sequencer/module new_sequencer/; s/tae_trigger_decision u_decision/new_decision u_decision/' "$work/rtl/tae_sequencer.sv" > "$work/new_sequencer.sv"
# base sequencer with the three compares as outputs
if ! grep -q "output logic acq_dense" "$work/old_sequencer.sv"; then
    sed -i 's/^\(  output logic \[15:0\] acq_decimation,\)$/\1\n  output logic acq_dense,\n  output logic acq_peak_on,\n  output logic acq_short,/' "$work/old_sequencer.sv"
    sed -i '$ d' "$work/old_sequencer.sv"
    cat >> "$work/old_sequencer.sv" <<'EOF'
  assign acq_dense = acq_decimation < 16'd7;
  assign acq_peak_on = acq_decimation >= 16'd3;
  assign acq_short = acq_decimation < 16'd16;
endmodule
EOF
    grep -q "output logic acq_short," "$work/old_sequencer.sv" || { echo "prove_rewrite: base sequencer has no acq_decimation output line"; exit 1; }
fi

# acquisition units, the new one with the compares tied
git show "$base:rtl/tae_acquisition.sv" | sed 's/module tae_acquisition/module old_acquisition/' > "$work/old_acquisition.sv"
sed 's/module tae_acquisition/module new_acquisition/; /^  input  logic acq_\(dense\|peak_on\|short\),$/d' "$work/rtl/tae_acquisition.sv" > "$work/new_acquisition.sv"
sed -i '0,/^);$/s//);\n  logic acq_dense;\n  logic acq_peak_on;\n  logic acq_short;\n  assign acq_dense = acq_decimation < 16'"'"'d7;\n  assign acq_peak_on = acq_decimation >= 16'"'"'d3;\n  assign acq_short = acq_decimation < 16'"'"'d16;/' "$work/new_acquisition.sv"
[ "$(grep -c "^  assign acq_\(dense\|peak_on\|short\) = acq_decimation" "$work/new_acquisition.sv")" = 3 ] || { echo "prove_rewrite: could not tie the acquisition unit's compares"; exit 1; }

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

cat > "$work/acquisition.ys" <<EOF
read_slang $work/gate_model.sv rtl/tae_pkg.sv rtl/tae_clock_gate.sv rtl/tae_peak.sv $work/old_acquisition.sv $work/new_acquisition.sv --top old_acquisition --top new_acquisition
proc; opt_clean
flatten old_acquisition new_acquisition
async2sync
equiv_make old_acquisition new_acquisition equiv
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
if yosys -q -l "$work/acquisition.log" "$work/acquisition.ys" > /dev/null 2>&1 && grep -q "Equivalence successfully proven" "$work/acquisition.log"; then
    echo "prove_rewrite: tae_acquisition equals $base's with its compares tied ($(grep -o '[0-9]* are proven' "$work/acquisition.log" | tail -1) equivalence cells)"
else
    echo "prove_rewrite: tae_acquisition differs from $base's or the proof did not finish"
    grep -E "ERROR|unproven" "$work/acquisition.log" | tail -3 || true
    status=1
fi
exit $status
