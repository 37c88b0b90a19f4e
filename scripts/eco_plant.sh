#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# eco_plant.sh : ECO stage run on a routed copy with planted misses
# ---------------------------------------------------------------------------
# Usage: scripts/eco_plant.sh SOURCE_BUILD WORK [LEVEL]
# SOURCE_BUILD holds tech/ and LEVEL/route.odb with its route.spef, and is only read. WORK is a new
# folder: it gets a copy of the flow and a build/ whose routed stage is the planted copy, and the ECO
# stage then runs there through make, as in a full build. THREADS, when set, replaces the flow's
# thread count in WORK's copy of the settings.
set -euo pipefail

source_build=$(realpath "$1")
work=$2
level=${3:-ctb_lane}
root=$(cd "$(dirname "$0")/.." && pwd)

if [ -e "$work" ]; then
  echo "eco_plant: $work exists; give a new folder" >&2
  exit 1
fi
for file in "$source_build/tech/tech.tcl" "$source_build/$level/route.odb" "$source_build/$level/route.spef"; do
  if [ ! -f "$file" ]; then
    echo "eco_plant: $file is missing" >&2
    exit 1
  fi
done

# Work tree
mkdir -p "$work/build/$level/reports"
cp -r "$root/Makefile" "$root/flow" "$root/constraints" "$root/scripts" "$work/"
ln -s "$source_build/tech" "$work/build/tech"
if [ -n "${THREADS:-}" ]; then
  sed -i "s/^set flow(threads) .*/set flow(threads)        $THREADS/" "$work/flow/settings.tcl"
fi
cd "$work"

# Planted copy, written as this build's routed stage
if ! LEVEL=$level PLANT_SOURCE=$source_build/$level openroad -no_init -no_splash -exit scripts/eco_plant.tcl \
    > build/$level/plant.log 2>&1; then
  tail -40 build/$level/plant.log
  echo "eco_plant: planting failed; see $work/build/$level/plant.log" >&2
  exit 1
fi
grep "^plant:" build/$level/plant.log

# ECO stage by its make target; the routed stage is taken as it stands
status=0
make -o build/$level/route.odb build/$level/eco.odb || status=$?
grep "^eco:\|^stage eco\|RSZ-00[0-9][0-9]. \(Found\|Inserted\|Resized\|No \)" build/$level/eco.log || true
cat build/$level/reports/plant.txt
if [ -f build/$level/reports/eco.txt ]; then
  cat build/$level/reports/eco.txt
fi
exit $status
