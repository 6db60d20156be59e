#!/usr/bin/env bash
# ==============================================================================
# slot_latency.sh : slot_sync to header latency at the lane pins
# ==============================================================================
#
# Usage: tests/sim/slot_latency.sh [rtl | DATABASE.odb] [OUTPUT]
# Run from the project root. OUTPUT defaults to SLOT_LATENCY_OUT, else
# $SIM_OUT/slot_latency, and receives report.txt. A database is simulated as
# its netlist and with its SS and FF delays from the SPEF beside it
# (SLOT_LATENCY_SPEF).

set -eo pipefail
CHECK="SLOT LATENCY"
source $(dirname $0)/common.sh

design=${1:-rtl}
out=${2:-${SLOT_LATENCY_OUT:-$SIM_OUT/slot_latency}}
limit=${SLOT_LATENCY_LIMIT:-4}
phase_step=${SLOT_LATENCY_PHASE_STEP:-25}
jobs=${SLOT_LATENCY_JOBS:-3}
report=$out/report.txt
here=$(dirname $0)

mkdir -p $out
rm -rf $out/report.txt $out/rtl $out/netlist $out/slow $out/fast $out/cells $out/cells_delayed

# Every way out leaves the verdict as the report's last line
fail() {
  trap - ERR
  echo "$CHECK FAIL: $1" | tee -a $report
  exit 1
}
trap 'fail "stopped at line $LINENO of $0"' ERR

# The limit may be tightened for a test, never loosened
[[ $limit =~ ^[0-9]+$ ]] && [ $limit -le 4 ] || fail "SLOT_LATENCY_LIMIT = $limit, a whole number up to 4 is needed"
for tool in python3 awk timeout; do
  command -v $tool > /dev/null || fail "no $tool on PATH"
done

{
  echo "design      $([ "$design" = rtl ] && echo RTL || realpath -m $design)"
  echo "limit       $limit tx_clk cycles"
  echo "runs        3 a configuration, tx_clk started 0, 296.3 and 592.6 ps after clk_core"
  echo "            run 1 with a tx reset in traffic"
  echo "memories    calendar, descriptor, tracker and payload SRAMs power up pseudo-random, seeded by the run"
  echo
} > $report

# ------------------------------------------------------------------------------
# Cell views
# ------------------------------------------------------------------------------

# The delayed netlists carry every delay in their own wires, so their cells
# lose the 10 ps clock-to-Q of the zero-delay views
cell_views $out/cells
ZERO_DELAY_CELLS=("${CELLS[@]}")
mkdir -p $out/cells_delayed
DELAYED_CELLS=()
for view in "${ZERO_DELAY_CELLS[@]}"; do
  sed -e 's/buf #0.01 (/buf (/' $view > $out/cells_delayed/$(basename $view)
  DELAYED_CELLS+=($out/cells_delayed/$(basename $view))
done
MODELS=(models/fakeregfile_128x64.sv $here/sram_models.sv)

# ------------------------------------------------------------------------------
# Configurations
# ------------------------------------------------------------------------------

declare -A SOURCES_OF CALENDAR_OF REFERENCE_OF
if [ "$design" = rtl ]; then
  configurations=(rtl)
  SOURCES_OF[rtl]="rtl/txseg_pkg.sv $(ls rtl/*.sv | grep -v txseg_pkg.sv | tr '\n' ' ') ${ZERO_DELAY_CELLS[*]}"
  CALENDAR_OF[rtl]=dut.scheduler.calendar_sram.macro.ram.memory
  printf "%-10s %s\n" rtl "RTL, launch flops as cell views with 10 ps clock-to-Q" >> $report
else
  [[ $design == *.odb && -r $design ]] || fail "$design is not a readable database (.odb)"
  spef=${SLOT_LATENCY_SPEF:-${design%.odb}.spef}
  [ -r $spef ] || fail "no SPEF at $spef, so no layout delays"
  SLOW_LIBS=${SLOW_LIBS:-$(make -s --no-print-directory --eval='slow_libs: ; @echo $(SLOW_LIBS)' slow_libs)}
  FAST_LIBS=${FAST_LIBS:-$(make -s --no-print-directory --eval='fast_libs: ; @echo $(FAST_LIBS)' fast_libs)}
  [ -n "$SLOW_LIBS" ] && [ -n "$FAST_LIBS" ] || fail "no SLOW_LIBS or FAST_LIBS"

  # Netlist and SDF of each corner, one OpenROAD session each
  for corner in slow fast; do
    libraries=$SLOW_LIBS
    [ $corner = fast ] && libraries=$FAST_LIBS
    DATABASE=$design SPEF=$spef CORNER_LIBS="$libraries" NETLIST=$out/txseg_$corner.v SDF=$out/txseg_$corner.sdf \
      timeout -k 30 $SIM_TIMEOUT openroad -exit -no_init $here/slot_latency_sdf.tcl > $out/sdf_$corner.log 2>&1 \
      || fail "no SDF at $corner, see $out/sdf_$corner.log"
  done
  cmp -s $out/txseg_slow.v $out/txseg_fast.v || fail "the two OpenROAD sessions wrote different netlists"

  # Icarus cannot annotate this netlist, so the delays go into it as wires
  for corner in slow fast; do
    python3 $here/slot_latency_sdf.py --corner $corner --sdf $out/txseg_$corner.sdf --netlist $out/txseg_slow.v \
      --out $out/txseg_${corner}_delays.v > $out/delays_$corner.log 2>&1 \
      || fail "delays of $corner not written, see $out/delays_$corner.log"
  done

  configurations=(netlist slow fast)
  SOURCES_OF[netlist]="$out/txseg_slow.v ${ZERO_DELAY_CELLS[*]}"
  SOURCES_OF[slow]="$out/txseg_slow_delays.v ${DELAYED_CELLS[*]}"
  SOURCES_OF[fast]="$out/txseg_fast_delays.v ${DELAYED_CELLS[*]}"
  for configuration in netlist slow fast; do
    CALENDAR_OF[$configuration]=dut.scheduler_calendar_sram_macro.ram.memory
  done
  printf "%-10s %s\n" netlist "final netlist, zero delay with 10 ps clock-to-Q" >> $report
  for corner in slow fast; do
    read drivers loads unlisted < <(awk '/^(drivers|loads|unlisted) / {printf "%s ", $2} END {print ""}' \
      $out/delays_$corner.log)
    REFERENCE_OF[$corner]=$(awk '/^clock / {printf "+%s_reference_ps=%s ", $2 == "clk_core" ? "core" : \
      $2 == "tx_clk" ? "tx" : $2, $3}' $out/delays_$corner.log)
    printf "%-10s %s %s\n" $corner "final netlist, $corner SDF and SPEF wires written in as delays ($drivers" \
      "cell outputs, $loads loads with a wire of their own, $unlisted SRAM pins with none)" >> $report
    printf "%-10s %s\n" "" "mean clock arrival at the registers $(awk '/^clock / {printf "%s%s %s ps", \
      n++ ? ", " : "", $2, $3}' $out/delays_$corner.log)" >> $report
  done
fi
echo >> $report

# ------------------------------------------------------------------------------
# Simulations
# ------------------------------------------------------------------------------

for configuration in "${configurations[@]}"; do
  mkdir -p $out/$configuration
  iverilog -g2012 -DCALENDAR=${CALENDAR_OF[$configuration]} -o $out/$configuration/slot_latency.vvp \
    -s slot_latency_tb $here/slot_latency_tb.sv ${SOURCES_OF[$configuration]} "${MODELS[@]}" \
    > $out/$configuration/compile.log 2>&1 &
done
for configuration in "${configurations[@]}"; do
  wait -n || fail "a configuration did not compile, see $out/*/compile.log"
done

# Run 1 of each configuration holds the tx reset in traffic and runs longest,
# so those go first. At most $jobs simulations run at once, and a run that
# times out leaves no verdict line, which the report counts as incomplete.
offsets=(0 296.296 592.593)
running=0
for run in 1 2 3; do
  for configuration in "${configurations[@]}"; do
    if [ $running -ge $jobs ]; then
      wait -n || true
      running=$((running - 1))
    fi
    program=$([ $run = 1 ] || echo +phase_run)
    timeout -k 30 $SIM_TIMEOUT vvp -n $out/$configuration/slot_latency.vvp +seed=$run +sram_fill_seed=$run $program \
      +tx_offset_ps=${offsets[$((run - 1))]} +limit=$limit ${REFERENCE_OF[$configuration]} \
      > $out/$configuration/run$run.log 2>&1 &
    running=$((running + 1))
  done
done
wait || true

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

verdicts=()
for configuration in "${configurations[@]}"; do
  awk -v name=$configuration -v limit=$limit -v phase_step=$phase_step -v core_period=888.889 -v runs=3 \
    -f $here/slot_latency_report.awk $out/$configuration/run[123].log > $out/$configuration/report.txt \
    || fail "no report for $configuration"
  cat $out/$configuration/report.txt >> $report
  echo >> $report
  verdicts+=("$(tail -n 1 $out/$configuration/report.txt)")
done

worst=$(awk '/^worst latency/ && $3 ~ /^[0-9]+$/ && $3 > worst {worst = $3} END {print worst + 0}' $report)
failed=$(printf "%s\n" "${verdicts[@]}" | awk '$2 ~ /^FAIL/ {printf "%s%s", n++ ? ", " : "", $1}')
cat $report
[ -z "$failed" ] || fail "$failed, see $report"
echo "$CHECK PASS: worst $worst tx_clk cycles, limit $limit" | tee -a $report
