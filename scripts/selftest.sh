#!/bin/sh
# Each project check must fail on its bad input
# usage: scripts/selftest.sh [NAME...]   (from the project root; no names runs them all)

log_dir=build/checks/selftest
mkdir -p "$log_dir"
passed=0
failed=0

expect_failure() {
  name=$1
  shift
  if [ -n "$selected" ] && ! echo " $selected " | grep -q " $name "; then
    return
  fi
  "$@" >"$log_dir/$name.log" 2>&1
  status=$?
  if [ $status -eq 1 ] && grep -q '^FAIL' "$log_dir/$name.log"; then
    echo "PASS selftest $name fails as it should: $(grep -m1 '^FAIL' "$log_dir/$name.log")"
    passed=$((passed + 1))
  else
    echo "FAIL selftest $name exit $status, no expected FAIL line (see $log_dir/$name.log)"
    failed=$((failed + 1))
  fi
}

selected="$*"
flat_bad="-top tests/cases/flat_bad_top.v -tile tests/cases/flat_bad_tile.v -sdc tests/cases/flat_bad.sdc
  -top_module flat_bad_top -tile_module flat_bad_tile"

# Netlist and layout checks
expect_failure fanout scripts/check_fanout.tcl tests/cases/fanout_bad.v fanout_bad
expect_failure fanout_missing scripts/check_fanout.tcl tests/cases/no_such_netlist.v
expect_failure vt_mix scripts/check_vt_mix.tcl tests/cases/vt_mix_bad.def
expect_failure chains scripts/check_chains.tcl tests/cases/chains_bad.def

# Floorplan settings: an odd lane count is refused before any layout is read
if [ -z "$selected" ] || echo " $selected " | grep -q " floorplan_lanes "; then
  python3 scripts/check_floorplan.py --level top --config tests/cases/vfma_top_lanes_odd.mk \
    --placed tests/cases/no_such_layout.odb >"$log_dir/floorplan_lanes.log" 2>&1
  status=$?
  if [ $status -ne 0 ] && grep -q '^FAIL top LANES' "$log_dir/floorplan_lanes.log"; then
    echo "PASS selftest floorplan_lanes fails as it should: $(grep -m1 '^FAIL top LANES' "$log_dir/floorplan_lanes.log")"
    passed=$((passed + 1))
  else
    echo "FAIL selftest floorplan_lanes exit $status, no LANES failure (see $log_dir/floorplan_lanes.log)"
    failed=$((failed + 1))
  fi
fi

# Flat timing across the levels
expect_failure clock_latency scripts/clock_latency.tcl $flat_bad
expect_failure flat_timing scripts/flat_timing.tcl $flat_bad

# Simulations
# The four-state bench runs on a copy of the RTL whose control pipeline has
# lost its reset, so res_valid stays unknown after reset.
if [ -z "$selected" ] || echo " $selected " | grep -q " four_state "; then
  rm -rf build/checks/rtl_bad
  cp -r rtl build/checks/rtl_bad
  sed -i "s/if (!core_rst_n) begin/if (1'b0) begin/" build/checks/rtl_bad/vfma_control_pipeline.sv
fi
expect_failure four_state scripts/four_state.sh build/checks/rtl_bad
expect_failure scan_shift scripts/scan_shift.sh tests/cases/scan_shift_bad.def

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
