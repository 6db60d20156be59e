#!/usr/bin/env bash
# ==============================================================================
# scan_shift.sh : shift simulation through every scan chain
# ==============================================================================
#
# Usage: tests/sim/scan_shift.sh [DATABASE.odb | NETLIST.v] [CHAIN_REPORT]
# Run from the project root. The defaults are the scan stage's database and
# report under $BUILD, and the output goes to $SIM_OUT/scan_shift.

set -eo pipefail
CHECK="SCAN SHIFT"
source $(dirname $0)/common.sh

design=${1:-$BUILD/scan/4_scan.odb}
report=${2:-$BUILD/reports/scan_chains.txt}
work=$SIM_OUT/scan_shift
rm -rf $work
mkdir -p $work

# ------------------------------------------------------------------------------
# Chains in the netlist
# ------------------------------------------------------------------------------

design_sources $design $work
NETLIST=$work/txseg.v REPORT=$report CHAINS=$work/chains.args \
  openroad -exit -no_init $(dirname $0)/scan_chains.tcl > $work/trace.log 2>&1 || true
grep -v -e '^\[INFO ODB' -e 'ORD-2011' $work/trace.log | sed -n '/^chain /,$p'
grep -q '^SCAN TRACE PASS' $work/trace.log || die "$CHECK" "chains differ from the report, see $work/trace.log"

# ------------------------------------------------------------------------------
# Shift
# ------------------------------------------------------------------------------

# The macros hold no scan flop, and their views only fill the netlist's sockets
iverilog -g2012 -o $work/scan_shift.vvp -s scan_shift_tb $(dirname $0)/scan_shift_tb.sv \
  "${SOURCES[@]}" models/fakeregfile_128x64.sv $(dirname $0)/sram_models.sv > $work/compile.log 2>&1 \
  || die "$CHECK" "compile failed, see $work/compile.log"
simulate $work/shift.log $work/scan_shift.vvp $(cat $work/chains.args) $SHIFT_ARGS || true
cat $work/shift.log
grep -q '^SCAN SHIFT PASS' $work/shift.log || die "$CHECK" "see $work/shift.log"
