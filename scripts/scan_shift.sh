#!/bin/sh
# Scan shift simulation through every chain of a stitched level
# usage: scripts/scan_shift.sh DESIGN.odb|DESIGN.def

design=$1
work=build/checks/scan_shift/$(basename "$design" | tr . _)
if [ ! -r "$design" ]; then
  echo "FAIL scan_shift input '$design' is missing"
  exit 1
fi
mkdir -p "$work"

# Chains, traced by the structural check
if ! scripts/check_chains.tcl "$design" "$work/order.txt" >"$work/chains.log" 2>&1; then
  grep '^FAIL' "$work/chains.log"
  echo "FAIL scan_shift chains of $design do not trace"
  exit 1
fi

# Netlist with the chain flops renamed, and the bench's tables
if ! CHECK_ARGS="$design $work/order.txt $work" timeout 1800 \
    openroad -no_init -no_splash -exit scripts/scan_shift_bench.tcl >"$work/bench.log" 2>&1; then
  tail -5 "$work/bench.log"
  echo "FAIL scan_shift bench generation"
  exit 1
fi

# Cell models from the kit's Liberty, made once
# Yosys has no model for the clock gates, so they come from the project's own
# model, copied once for each gate cell the netlist uses.
cells=build/checks/scan_shift/cells.v
if [ ! -s "$cells" ]; then
  lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
  libs=""
  for flavour in R L SL; do
    for group in AO OA SIMPLE; do
      libs="$libs $lib_dir/asap7sc7p5t_${group}_${flavour}VT_TT_nldm_211120.lib.gz"
    done
    libs="$libs $lib_dir/asap7sc7p5t_INVBUF_${flavour}VT_TT_nldm_220122.lib.gz"
    libs="$libs $lib_dir/asap7sc7p5t_SEQ_${flavour}VT_TT_nldm_220123.lib"
  done
  if ! timeout 1800 yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_data_latch $libs; write_verilog -noattr $cells.all" \
      >"$work/cells.log" 2>&1; then
    tail -5 "$work/cells.log"
    echo "FAIL scan_shift cell models"
    exit 1
  fi
  awk '/^module ICG/ {skip = 1} !skip {print} /^endmodule/ {skip = 0}' "$cells.all" >"$cells"
fi
: >"$work/gates.v"
for gate in $(grep -o '^ *ICG[A-Za-z0-9_]*' "$work/netlist.v" | sort -u); do
  sed "s/ICGx1_ASAP7_75t_L/$gate/" tb/models/ICGx1_ASAP7_75t_L.sv >>"$work/gates.v"
done

# Build and run
if ! timeout 3600 iverilog -g2012 -o "$work/sim.vvp" -s vfma_scan_tb -I "$work" \
    "$cells" "$work/gates.v" "$work/shells.v" "$work/netlist.v" tb/vfma_scan_tb.sv >"$work/build.log" 2>&1; then
  grep -v warning "$work/build.log" | head -20
  echo "FAIL scan_shift build"
  exit 1
fi
timeout 3600 vvp -n "$work/sim.vvp" >"$work/run.log" 2>&1
status=$?
grep -E '^(PASS|FAIL|INFO)' "$work/run.log"
if [ $status -ne 0 ] || ! grep -q '^DONE scan_shift' "$work/run.log"; then
  echo "FAIL scan_shift simulation ended early (status $status), see $work/run.log"
  exit 1
fi
if grep -q '^FAIL' "$work/run.log"; then
  exit 1
fi
exit 0
