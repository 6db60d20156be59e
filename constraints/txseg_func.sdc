# ==============================================================================
# txseg_func.sdc : functional mode constraints of txseg
# ==============================================================================

set txseg_mode func
source constraints/txseg_common.sdc
