#!/usr/bin/env bash
# ==============================================================================
# handoff_check.sh : read back each hand-off view of txseg once
# ==============================================================================

# handoff_check.sh HANDOFF: a missing or empty view, a failed read, or any
# warning or error in a reader's log fails the check

set -uo pipefail

handoff=$1
export HANDOFF=$handoff
export HANDOFF_CHECK=$handoff/check
mkdir -p "$HANDOFF_CHECK"

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

status=0
for view in txseg.gds txseg.lef txseg.v txseg_physical.v txseg.spef txseg_SS.lib txseg_FF.lib \
            txseg_func.sdc txseg_shift.sdc; do
  if [ ! -s "$handoff/$view" ]; then
    echo "FAIL $view: missing or empty"
    status=1
  fi
done
[ $status -eq 0 ] || exit 1

# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------

read_back() {
  local name=$1
  shift
  local log=$HANDOFF_CHECK/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1 && ! grep -q -E '^\[(WARNING|ERROR)|^(Warning|Error)' "$log"; then
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    echo "FAIL $name ($((SECONDS - start)) s), $log:"
    grep -E '^\[(WARNING|ERROR)|^(Warning|Error)|^Traceback|^[a-z_]+\.(gds|lef)' "$log" | head -n 5 | sed 's/^/  /'
    tail -n 1 "$log" | sed 's/^/  /'
    status=1
  fi
  grep -E '^(abstract|test top|physical netlist|netlist|parasitics|model [a-zA-Z_]+|timing [a-z]+ [A-Z]+ [a-z]+|gds):' "$log" |
    sed 's/^/  /'
}

openroad=(openroad -exit -no_init -no_splash -threads 1)

read_back lef      "${openroad[@]}" flow/handoff_check_lef.tcl
read_back physical "${openroad[@]}" flow/handoff_check_netlist.tcl
read_back gds      "$PYTHON_EXE" scripts/handoff_check_gds.py "$handoff/txseg.gds" "$handoff/txseg.lef"
for corner in SS FF; do
  for mode in func shift; do
    read_back "timing_${mode}_$corner" env HANDOFF_CORNER=$corner HANDOFF_MODE=$mode \
      sta -no_init -no_splash -exit flow/handoff_check_timing.tcl
  done
done

# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------

# The physical netlist less its fill, decap and tap cells is the logical one
logical=$(sed -n 's/^netlist: \([0-9]*\) instances.*/\1/p' "$HANDOFF_CHECK/timing_func_SS.log")
physical=$(sed -n 's/^physical netlist: \([0-9]*\) instances with a function/\1/p' "$HANDOFF_CHECK/physical.log")
if [ -n "$logical" ] && [ "$logical" = "$physical" ]; then
  echo "PASS netlists: $logical instances with a function in both"
else
  echo "FAIL netlists: ${logical:-no count} in txseg.v, ${physical:-no count} in txseg_physical.v less its physical cells"
  status=1
fi

exit $status
