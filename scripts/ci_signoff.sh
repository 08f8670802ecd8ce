#!/bin/bash
set -euo pipefail

cd "$(dirname "$0")/.."

# design, bench, coverage and mutants
signoff run signoff/scafell_bb.toml --only lock,design,bench,coverage,mutants -j 6

# constraints of both levels, on the placed layout where there is one
# CI places the partition only, so the top reads the placed partition's views
for level in bb_band scafell_bb; do
  views=""
  [ "$level" = scafell_bb ] && views="-D band_views=build/bb_band/abstract"
  layout=build/$level/placed.def
  [ -f "$layout" ] || layout=build/$level/synth.v
  if [ ! -f "$layout" ]; then
    echo "no netlist or layout of $level for the early check" >&2
    exit 1
  fi
  signoff run signoff/$level.toml --early "$layout" $views
done
