#!/bin/bash
# Hand-off views of both levels, from their signed-off databases
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
flow_home=${FLOW_HOME:-/opt/orfs/flow}
top_results=${TOP_RESULTS:-$root/build/flow/top/results/asap7/vfma_top/eco}
tile_results=${TILE_RESULTS:-$root/build/flow/tile/results/asap7/vfma_tile/base}
tile_views=${TILE_VIEWS:-$root/build/flow/tile/views}
top_signoff=${TOP_SIGNOFF:-$root/build/signoff/vfma_top}
tile_signoff=${TILE_SIGNOFF:-$root/build/signoff/vfma_tile}
views=${VIEWS:-$root/build/views}
checkout="checkout $(git -C "$root" rev-parse --short HEAD 2>/dev/null || echo unknown)"
top_run=${TOP_RUN:-$checkout}
tile_run=${TILE_RUN:-$checkout}

fail() {
  echo "views.sh: $*" >&2
  exit 1
}

need() {
  for file in "$@"; do
    [[ -s $file ]] || fail "$file is missing or empty"
  done
}

need "$top_results/6_final.odb" "$top_results/6_final.gds" "$tile_results/6_final.gds" "$tile_results/vfma_tile.lef" \
  "$top_signoff/report.json" "$top_signoff/layout/final.v" "$top_signoff/layout/final.pg.v" \
  "$tile_signoff/layout/final.v" "$tile_signoff/layout/final.pg.v" "$root/constraints/vfma_top.sdc" "$root/constraints/vfma_tile.sdc"
for corner in ss tt ff; do
  need "$tile_views/vfma_tile_$corner.lib"
done
for corner in SS TT FF; do
  need "$top_signoff/parasitics/$corner.spef" "$tile_signoff/parasitics/$corner.spef"
done

rm -rf "$views"
mkdir -p "$views/logs" "$views/reports" "$views/work"
logs=$views/logs
work=$views/work
manifest=$views/manifest.tsv
printf 'file\tsha256\trun\tsource\tmade by\n' >"$manifest"

# Manifest rows: view, run, source, how it was made
record() {
  local view=$1 run=$2 source=$3 made=$4
  need "$views/$view"
  printf '%s\t%s\t%s\t%s\t%s\n' "$view" "$(sha256sum "$views/$view" | cut -d' ' -f1)" "$run" \
    "${source#"$root"/}" "$made" >>"$manifest"
}

# Runs one tool session and holds it to its log's last line and its outputs.
session() {
  local log=$1 tool=$2 script=$3
  shift 3
  if ! "$tool" -no_splash $([[ $tool == openroad ]] && echo -no_init) -threads 2 -exit "$script" >"$logs/$log.log" 2>&1; then
    fail "$tool $(basename "$script") failed, see $logs/$log.log"
  fi
  need "$@"
}

# Two sessions at a time, two threads each
parallel() {
  local pids=() status=0
  for job in "$@"; do
    eval "$job" &
    pids+=($!)
    if ((${#pids[@]} == 2)); then
      wait "${pids[0]}" || status=1
      pids=("${pids[1]}")
    fi
  done
  for pid in "${pids[@]}"; do
    wait "$pid" || status=1
  done
  ((status == 0)) || fail "a session failed"
}

# Libraries of each corner, as the flow's platform lists them
declare -A libs
for pair in SS:WC TT:TC FF:BC; do
  corner=${pair%:*}
  list=$(make --no-print-directory -f "$flow_home/Makefile" DESIGN_CONFIG="$root/flow/top/config.mk" \
    WORK_HOME="$work/orfs" "print-${pair#*:}_NLDM_LIB_FILES" | sed 's/^[A-Z_]*: *//')
  [[ -n $list ]] || fail "no $corner libraries from the platform"
  libs[$corner]=$list
done

# Tile views the top was signed off with
# The top's sign-off report lists the checksum of every view it read, so the
# tile's GDS, LEF and Liberty handed over must be those.
python3 - "$top_signoff/report.json" "$tile_results/6_final.gds" "$tile_results/vfma_tile.lef" \
  "$tile_views"/vfma_tile_{ss,tt,ff}.lib <<'EOF' || fail "the tile's views differ from those the top's sign-off read"
import hashlib, json, pathlib, sys
inputs = json.load(open(sys.argv[1]))["inputs"]
read = {pathlib.Path(path).name: digest for path, digest in inputs.items() if "vfma_tile" in path}
for path in sys.argv[2:]:
    name = pathlib.Path(path).name
    digest = hashlib.sha256(open(path, "rb").read()).hexdigest()
    if read.get(name) != digest:
        print(f"views.sh: {path} is not the {name} that the top's sign-off read", file=sys.stderr)
        sys.exit(1)
EOF

# Layout, abstracts, netlists and parasitics
cp "$top_results/6_final.gds" "$views/vfma_top.gds"
record vfma_top.gds "$top_run" "$top_results/6_final.gds" "copied from the flow's final stage"
cp "$tile_results/6_final.gds" "$views/vfma_tile.gds"
record vfma_tile.gds "$tile_run" "$tile_results/6_final.gds" "copied from the flow's final stage"
cp "$tile_results/vfma_tile.lef" "$views/vfma_tile.lef"
record vfma_tile.lef "$tile_run" "$tile_results/vfma_tile.lef" "ORFS generate_abstract on 6_final.odb"

for level in top tile; do
  signoff_dir=$top_signoff
  run=$top_run
  if [[ $level == tile ]]; then
    signoff_dir=$tile_signoff
    run=$tile_run
  fi
  cp "$signoff_dir/layout/final.v" "$views/vfma_$level.v"
  record "vfma_$level.v" "$run" "$signoff_dir/layout/final.v" "sign-off's export of 6_final.odb, no physical cells"
  cp "$signoff_dir/layout/final.pg.v" "$views/vfma_$level.pg.v"
  record "vfma_$level.pg.v" "$run" "$signoff_dir/layout/final.pg.v" "sign-off's export of 6_final.odb, with supply pins"
  for corner in SS TT FF; do
    lower=${corner,,}
    cp "$signoff_dir/parasitics/$corner.spef" "$views/vfma_${level}_$lower.spef"
    record "vfma_${level}_$lower.spef" "$run" "$signoff_dir/parasitics/$corner.spef" "sign-off's extraction at $corner"
  done
done

for corner in ss tt ff; do
  cp "$tile_views/vfma_tile_$corner.lib" "$views/vfma_tile_$corner.lib"
  record "vfma_tile_$corner.lib" "$tile_run" "$tile_views/vfma_tile_$corner.lib" \
    "flow/tile/views.tcl, one corner a session, no port drivers"
done

# Top abstract and pin map
TOP_ODB=$top_results/6_final.odb VIEW_OUT=$views/vfma_top.lef VIEW_PINS=$views/vfma_top_pins.tsv \
  session top_abstract openroad "$root/flow/views/top_abstract.tcl" "$views/vfma_top.lef" "$views/vfma_top_pins.tsv"
record vfma_top.lef "$top_run" "$top_results/6_final.odb" "flow/views/top_abstract.tcl (write_abstract_lef)"
record vfma_top_pins.tsv "$top_run" "$top_results/6_final.odb" "flow/views/top_abstract.tcl"

# Top timing models, one corner a session, each on the tile's view of its corner
model_job() {
  local corner=$1 lower=${1,,}
  VIEW_CORNER=$lower VIEW_LIBS="${libs[$corner]}" TILE_LIB="$views/vfma_tile_$lower.lib" \
    TOP_ODB="$top_results/6_final.odb" TOP_SPEF="$views/vfma_top_$lower.spef" VIEW_MODE=shift \
    TOP_SDC="$root/constraints/vfma_top.sdc" VIEW_OUT="$views/vfma_top_$lower.lib" \
    session "top_model_$lower" openroad "$root/flow/views/top_model.tcl" "$views/vfma_top_$lower.lib"
}
parallel "model_job SS" "model_job FF"
for corner in ss ff; do
  record "vfma_top_$corner.lib" "$top_run" "$top_results/6_final.odb" \
    "flow/views/top_model.tcl, ${corner^^} libraries and vfma_tile_$corner.lib alone, no port drivers or loads"
done

# Constraints by mode, resolved at all three corners, then read back
constraint_job() {
  local level=$1 mode=$2 sdc=$3 out=$4 figures=$5
  export VIEW_LIBS_SS="${libs[SS]}" VIEW_LIBS_TT="${libs[TT]}" VIEW_LIBS_FF="${libs[FF]}"
  if [[ $level == vfma_top ]]; then
    export TILE_LIB_SS="$views/vfma_tile_ss.lib" TILE_LIB_TT="$views/vfma_tile_tt.lib" TILE_LIB_FF="$views/vfma_tile_ff.lib"
  fi
  export CONSTRAINT_LEVEL=$level CONSTRAINT_MODE=$mode CONSTRAINT_SDC=$sdc CONSTRAINT_NETLIST=$views/$level.v
  export CONSTRAINT_SPEF_SS=$views/${level}_ss.spef CONSTRAINT_SPEF_TT=$views/${level}_tt.spef
  export CONSTRAINT_SPEF_FF=$views/${level}_ff.spef CONSTRAINT_FIGURES=$figures
  if [[ -n $out ]]; then
    export CONSTRAINT_OUT=$out
  fi
  session "$(basename "$figures" .tsv)" sta "$root/flow/views/constraints.tcl" "$figures" ${out:+"$out"}
}
# One pass over both levels and modes: "read" times the project's SDC and writes
# each mode's view, "reread" times the written view again.
constraint_pass() {
  local pass=$1 level mode jobs=()
  for level in vfma_top vfma_tile; do
    for mode in func shift; do
      if [[ $pass == read ]]; then
        jobs+=("constraint_job $level $mode $root/constraints/$level.sdc $views/${level}_$mode.sdc $work/${level}_${mode}_read.tsv")
      else
        jobs+=("constraint_job $level $mode $views/${level}_$mode.sdc '' $work/${level}_${mode}_reread.tsv")
      fi
    done
  done
  parallel "${jobs[@]}"
}
constraint_pass read
constraint_pass reread
for level in vfma_top vfma_tile; do
  for mode in func shift; do
    if ! diff "$work/${level}_${mode}_read.tsv" "$work/${level}_${mode}_reread.tsv" >"$views/reports/${level}_${mode}_reread.diff"; then
      fail "${level}_$mode.sdc times the design differently from constraints/$level.sdc (reports/${level}_${mode}_reread.diff)"
    fi
    run=$top_run
    [[ $level == vfma_tile ]] && run=$tile_run
    record "${level}_$mode.sdc" "$run" "constraints/$level.sdc" \
      "flow/views/constraints.tcl, mode $mode, write_sdc at SS, TT and FF, read back to the same slacks"
  done
done

# Models against the netlist
port_job() {
  local corner=$1 side=$2 lower=${1,,}
  VIEW_LIBS="${libs[$corner]}" TILE_LIB="$views/vfma_tile_$lower.lib" TOP_LIB="$views/vfma_top_$lower.lib" \
    TOP_NETLIST="$views/vfma_top.v" TOP_SPEF="$views/vfma_top_$lower.spef" PORT_SIDE=$side PORT_DIR="$work" \
    PORT_OUT="$work/ports_${lower}_$side.tsv" \
    session "ports_${lower}_$side" sta "$root/flow/views/port_timing.tcl" "$work/ports_${lower}_$side.tsv"
}
parallel "port_job SS netlist" "port_job FF netlist" "port_job SS model" "port_job FF model"

# Setup and hold at the inputs must agree within 1 ps, clock to output within
# 10 ps. Scan outputs are only reported: the wire from their buffer to the pin
# is long, its delay with the load is not in the model's tables, and they are
# timed at 10 ns.
comparison=$views/reports/port_timing.txt
for corner in ss ff; do
  awk -F'\t' -v corner="${corner^^}" '
    { key = $2 FS $4; value[$1, key] = $5; keys[key] = 1 }
    END {
      for (key in keys) {
        split(key, part, FS)
        group = part[1]
        sub(/\[.*/, "", group)
        group = group FS part[2]
        model = value["model", key]
        netlist = value["netlist", key]
        if (model == "" || netlist == "") {
          printf "FAIL %s %s: no %s figure\n", corner, key, model == "" ? "model" : "netlist"
          bad = 1
          continue
        }
        difference = model - netlist
        size = difference < 0 ? -difference : difference
        limit = part[2] == "clock_to_output" ? 10 : 1
        if (size > limit && part[1] !~ /^scan_out/) {
          printf "FAIL %s %s %s: model %.1f ps, netlist %.1f ps\n", corner, part[1], part[2], model, netlist
          bad = 1
        }
        if (!(group in worst_model) || model > worst_model[group]) worst_model[group] = model
        if (!(group in worst_netlist) || netlist > worst_netlist[group]) worst_netlist[group] = netlist
        if (!(group in worst_derated) || value["derated", key] > worst_derated[group]) worst_derated[group] = value["derated", key]
        if (size >= largest[group]) { largest[group] = size; signed[group] = difference }
        count[group]++
      }
      for (group in count) {
        split(group, part, FS)
        printf "%s\t%s\t%s\t%d\t%.1f\t%.1f\t%.1f\t%+.1f\n", corner, part[1], part[2], count[group],
          worst_model[group], worst_netlist[group], worst_derated[group], signed[group]
      }
      exit bad
    }' "$work/ports_${corner}_model.tsv" "$work/ports_${corner}_netlist.tsv" >"$work/compare_$corner.txt" ||
    { grep FAIL "$work/compare_$corner.txt" >&2; fail "the ${corner^^} model disagrees with the netlist"; }
done
{
  printf 'corner\tport\tcheck\tports\tmodel_ps\tnetlist_ps\tnetlist_derated_ps\tlargest_difference_ps\n'
  sort -t$'\t' -k1,1r -k2,2 -k3,3 "$work"/compare_ss.txt "$work"/compare_ff.txt
} >"$comparison"

rm -rf "$work/orfs"
echo "views.sh: $(($(wc -l <"$manifest") - 1)) views in $views, manifest.tsv, port comparison in reports/port_timing.txt"
