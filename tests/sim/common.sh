# ==============================================================================
# common.sh : netlists and cell views for the simulation checks
# ==============================================================================

BUILD=${BUILD:-build/txseg}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
SIM_OUT=${SIM_OUT:-$BUILD/sim}
KIT=$FLOW_HOME/platforms/asap7
MACROS=$(sed -n 's/^MACROS *= *//p' flow/config.mk)
SIM_TIMEOUT=${SIM_TIMEOUT:-1800}
export FLOW_HOME MACROS

die() {
  echo "$1 FAIL: $2"
  exit 1
}

[ -n "$MACROS" ] || die "$CHECK" "no MACROS in flow/config.mk"

for tool in iverilog vvp openroad; do
  command -v $tool > /dev/null || die "$CHECK" "no $tool on PATH"
done

# ------------------------------------------------------------------------------
# Cell views
# ------------------------------------------------------------------------------

# The kit ships Verilog views of its RVT cells only. The design uses LVT and
# SLVT cells of the same function, so the views are copied under the build
# folder with the suffix renamed. Flop outputs get 10 ps of clock-to-Q,
# because a zero-delay netlist would otherwise race through its clock gates.
cell_views() {
  local dir=$1 view name flavour
  mkdir -p $dir
  CELLS=()
  for view in $KIT/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v; do
    [ -r $view ] || die "$CHECK" "no cell views in $KIT/verilog/stdcell"
    name=$(basename $view)
    for flavour in L SL; do
      sed -E -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
             -e 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #0.01 (\2, \3);/' \
             $view > $dir/${name/RVT/${flavour}VT}
      CELLS+=($dir/${name/RVT/${flavour}VT})
    done
  done
}

# ------------------------------------------------------------------------------
# Design under test
# ------------------------------------------------------------------------------

# A database is written out as a netlist, and a netlist is taken as it is
gate_netlist() {
  local design=$1 netlist=$2
  [ -r "$design" ] || die "$CHECK" "cannot read $design"
  case $design in
    *.odb)
      DATABASE=$design NETLIST=$netlist openroad -exit -no_init $(dirname $0)/netlist.tcl \
        > $netlist.log 2>&1 || die "$CHECK" "netlist not written, see $netlist.log"
      ;;
    *.v)
      cp $design $netlist
      ;;
    *)
      die "$CHECK" "$design is neither a database (.odb) nor a netlist (.v)"
      ;;
  esac
}

# The RTL, or a netlist, with the cell views that both instantiate
design_sources() {
  local design=$1 work=$2
  cell_views $work/cells
  if [ "$design" = rtl ]; then
    SOURCES=(rtl/txseg_pkg.sv $(ls rtl/*.sv | grep -v txseg_pkg.sv) "${CELLS[@]}")
  else
    gate_netlist $design $work/txseg.v
    SOURCES=($work/txseg.v "${CELLS[@]}")
  fi
}

# Icarus stops on a time-out with nothing printed, which then fails
simulate() {
  local log=$1
  shift
  timeout $SIM_TIMEOUT vvp -n "$@" > $log 2>&1
}
