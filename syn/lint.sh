#!/usr/bin/env bash
# usage: syn/lint.sh NH BINS
set -euo pipefail
verilator --lint-only -Wall --top-module adp_top -GNH="$1" -GBINS="$2" \
  $(syn/files.sh) sim/ecp5/*.v
