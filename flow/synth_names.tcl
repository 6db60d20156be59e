# ==============================================================================
# synth_names.tcl : register naming hook ahead of synthesis
# ==============================================================================

# Arrays become registers now, one word each, before synthesis can merge
# their words into wider ones. The registers then carry the RTL's names
# (count[39], bit 1), so that the netlist pairs with the RTL register by
# register.
memory_collect
memory_map

# Two synchronizers of the same pin would be merged into one, which leaves
# one of them without a partner in the RTL
setattr -set keep 1 {cdc_sync*/t:$dff}
