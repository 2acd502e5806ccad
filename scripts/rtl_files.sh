#!/usr/bin/env bash
# ============================================================================
# rtl_files.sh : design source list in compile order
# ============================================================================
cd "$(dirname "$0")/.."
ls rtl/pkg/*.sv
ls rtl/*/*_pkg.sv 2>/dev/null | grep -v '^rtl/pkg/' || true
ls rtl/common/*.sv rtl/io/*.sv rtl/port/*.sv rtl/core/*.sv rtl/sdram/*.sv rtl/host/*.sv rtl/top/*.sv 2>/dev/null | grep -v '_pkg\.sv$'
