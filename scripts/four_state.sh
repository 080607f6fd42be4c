#!/bin/sh
# Four-state reset check of vfma_top in Icarus
# usage: scripts/four_state.sh [RTL_DIR]

rtl=${1:-rtl}
work=build/checks/four_state/$(echo "$rtl" | tr / _)
lanes=$(sed -n 's/^ *parameter int LANES *= *\([0-9][0-9]*\).*/\1/p' "$rtl/vfma_top.sv")
if [ ! -d "$rtl" ] || [ -z "$lanes" ]; then
  echo "FAIL four_state no RTL in '$rtl' or no LANES in its vfma_top.sv"
  exit 1
fi
mkdir -p "$work"

# Build
# Icarus elaborates the generate scopes of every tile copy against those of all
# the others, so the 14-lane top is slow to build (its times are in the run
# records and the README).
if ! timeout 3600 iverilog -g2012 -o "$work/sim.vvp" -s vfma_four_state_tb -P vfma_four_state_tb.LANES="$lanes" \
    tb/models/ICGx1_ASAP7_75t_L.sv "$rtl"/*.sv tb/vfma_four_state_tb.sv >"$work/build.log" 2>&1; then
  cat "$work/build.log"
  echo "FAIL four_state build of $rtl, LANES $lanes"
  exit 1
fi

# Run
timeout 600 vvp -n "$work/sim.vvp" >"$work/run.log" 2>&1
status=$?
grep -E '^(PASS|FAIL|INFO)' "$work/run.log" | head -40
if [ $status -ne 0 ] || ! grep -q '^DONE four_state' "$work/run.log"; then
  echo "FAIL four_state simulation ended early (status $status), see $work/run.log"
  exit 1
fi
if grep -q '^FAIL' "$work/run.log" || [ "$(grep -c '^PASS' "$work/run.log")" -ne 3 ]; then
  exit 1
fi
exit 0
