#!/usr/bin/env bash
# ==============================================================================
# slot_latency.sh : slot_sync to header latency at the lane pins
# ==============================================================================
#
# Usage: tests/sim/slot_latency.sh [rtl | DATABASE.odb | NETLIST.v] [PLUSARGS...]
# Run from the project root. The default is the RTL, and the output goes to
# $SIM_OUT/slot_latency.

set -eo pipefail
CHECK="SLOT LATENCY"
source $(dirname $0)/common.sh

design=${1:-rtl}
shift || true
work=$SIM_OUT/slot_latency
rm -rf $work
mkdir -p $work

design_sources $design $work
iverilog -g2012 -o $work/slot_latency.vvp -s slot_latency_tb $(dirname $0)/slot_latency_tb.sv \
  "${SOURCES[@]}" models/fakeregfile_128x64.sv $(dirname $0)/sram_models.sv > $work/compile.log 2>&1 \
  || die "$CHECK" "compile failed, see $work/compile.log"
simulate $work/slot_latency.log $work/slot_latency.vvp "$@" || true
grep -v '\$finish called' $work/slot_latency.log
grep -q '^SLOT LATENCY PASS' $work/slot_latency.log || die "$CHECK" "see $work/slot_latency.log"
