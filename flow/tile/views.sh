#!/bin/bash
# Abstract LEF and Liberty views of the routed tile, for the top
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${TILE_WORK:-$root/build/flow/tile}
orfs=(make --no-print-directory -f "${FLOW_HOME:-/opt/orfs/flow}/Makefile"
  DESIGN_CONFIG="${TILE_CONFIG:-$root/flow/tile/config.mk}" WORK_HOME="$work"
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*' NUM_CORES="${CORES:-6}")

# Abstract LEF from 6_final
"${orfs[@]}" generate_abstract

# One session for each corner
# ORFS's run target pipes the tool into tee and loses its exit status, so each
# view is removed first and must exist afterwards.
for corner in ss tt ff; do
  view="$work/views/vfma_tile_$corner.lib"
  rm -f "$view"
  TILE_VIEW_CORNER=$corner "${orfs[@]}" run \
    RUN_SCRIPT="$root/flow/tile/views.tcl" RUN_LOG_NAME_STEM="7_views_$corner"
  if [[ ! -s $view ]]; then
    echo "views.sh: $view was not written" >&2
    exit 1
  fi
done
