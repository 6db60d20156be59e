#!/usr/bin/env bash
# ==============================================================================
# xcheck.sh : four-state simulation of the outputs after reset
# ==============================================================================
#
# Usage: tests/sim/xcheck.sh [rtl | DATABASE.odb | NETLIST.v] [PLUSARGS...]
# Run from the project root. The default is the scan stage's database under
# $BUILD, and the output goes to $SIM_OUT/xcheck.

set -eo pipefail
CHECK="FOUR-STATE"
source $(dirname $0)/common.sh

design=${1:-$BUILD/scan/4_scan.odb}
shift || true
work=$SIM_OUT/xcheck
rm -rf $work
mkdir -p $work

design_sources $design $work
iverilog -g2012 -o $work/xcheck.vvp -s xcheck_tb $(dirname $0)/xcheck_tb.sv \
  "${SOURCES[@]}" models/fakeregfile_128x64.sv $(dirname $0)/sram_models.sv > $work/compile.log 2>&1 \
  || die "$CHECK" "compile failed, see $work/compile.log"
simulate $work/xcheck.log $work/xcheck.vvp "$@" || true
grep -v '\$finish called' $work/xcheck.log
grep -q '^FOUR-STATE PASS' $work/xcheck.log || die "$CHECK" "see $work/xcheck.log"
