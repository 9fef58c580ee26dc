#!/bin/bash
# Runs the flow and floorplan checks on each bad input under tests/cases and expects the named item to fail
cd "$(dirname "$0")/.."
odb=${CHECK_ODB:-build/flow/4_place.odb}
area=${CHECK_AREA:-build/flow/reports/synth_area.rpt}
cases=tests/cases
passed=0
failed=0

results=$(mktemp -d)

# each case runs in the background and leaves its verdict in a file of its own
expect() {
    local script=$1 item=$2
    shift 2
    (
        output=$(env CHECK_ODB=$odb CHECK_AREA=$area CHECK_SDC=constraints/tae_func.sdc "$@" \
            timeout 900 openroad -exit -no_init -threads 1 scripts/$script.tcl 2>&1)
        status=$?
        if [ $status -ne 0 ] && grep -q "^FAIL $item:" <<<"$output"; then
            echo "caught: $script $item ($*)"
        else
            echo "missed: $script $item ($*), exit $status"
            grep -E "^(PASS|FAIL) $item:|rror" <<<"$output" | head -5
        fi
    ) > "$results/$script.$item.$(basename "${!#}")" &
}

expect check_flow sdc_matches CHECK_SDC=$cases/sdc_unmatched.sdc
expect check_flow constrained CHECK_SDC=$cases/sdc_unconstrained.sdc
expect check_flow macro_legal CHECK_MUTATE=$cases/macro_overlap.tcl
expect check_flow supply_pins CHECK_MUTATE=$cases/supply_unconnected.tcl
expect check_floorplan utilization CHECK_AREA=$cases/synth_area_missing.rpt
expect check_floorplan outline CHECK_MUTATE=$cases/outline_grown.tcl
expect check_floorplan aspect CHECK_MUTATE=$cases/core_squat.tcl
expect check_floorplan aspect CHECK_MUTATE=$cases/die_squat.tcl
expect check_floorplan macro_slot CHECK_MUTATE=$cases/macro_rotated.tcl
expect check_floorplan keepout CHECK_MUTATE=$cases/keepout_cell.tcl
expect check_floorplan pin_sides CHECK_MUTATE=$cases/pin_wrong_side.tcl
expect check_floorplan layers CHECK_MUTATE=$cases/pin_on_met5.tcl
expect check_floorplan scan_chain CHECK_MUTATE=$cases/scan_broken_chain.tcl
expect check_floorplan scan_chain CHECK_MUTATE=$cases/scan_mixed_domain.tcl

wait

# The simulations write to one folder each, so their bad inputs run one after the other.
sim() {
  local name=$1
  shift
  if output=$(timeout 900 "$@" 2>&1); then
    echo "missed: $name ($*), exit 0"
  elif grep -q "^FAIL" <<<"$output"; then
    echo "caught: $name ($*)"
  else
    echo "missed: $name ($*), no FAIL line"
  fi
}
{
  sim four_state scripts/four_state.sh $cases/four_state_rd_valid_no_reset.patch
  sim axi_reset scripts/axi_reset.sh $cases/axi_reset_core_active_async.patch
  sim axi_reset scripts/axi_reset.sh $cases/axi_reset_double_response.patch
  if [ -n "${SCAN_NETLIST:-}" ]; then
    sim scan_shift scripts/scan_shift.sh "$SCAN_NETLIST" $cases/scan_shift_broken_chain.py
    sim scan_shift scripts/scan_shift.sh "$SCAN_NETLIST" $cases/scan_shift_no_enable.py
  else
    echo "missed: scan_shift, no SCAN_NETLIST given"
  fi
} > "$results/simulations"
cat "$results"/*
passed=$(cat "$results"/* | grep -c '^caught:')
failed=$(cat "$results"/* | grep -c '^missed:')
rm -rf "$results"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
