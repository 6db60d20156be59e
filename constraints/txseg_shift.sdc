# ==============================================================================
# txseg_shift.sdc : scan shift mode constraints of txseg
# ==============================================================================

set txseg_mode shift
source constraints/txseg_common.sdc
