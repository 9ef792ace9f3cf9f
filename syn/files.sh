#!/usr/bin/env bash
# prints the synthesizable sources in compile order
cd "$(dirname "$0")/.."
ls rtl/adp_tables_pkg.sv rtl/*_pkg.sv rtl/*/*_pkg.sv 2>/dev/null | awk '!seen[$0]++'
ls rtl/common/*.sv rtl/shell/*.sv rtl/core/*.sv rtl/bus/*.sv rtl/transform/*.sv rtl/engine/*.sv 2>/dev/null | grep -v '_pkg.sv$' || true
echo rtl/adp_top.sv
