# ==============================================================================
# supplies.tcl : supply pins of every cell on VDD and VSS
# ==============================================================================
#
# global_connect skips a cell marked dont_touch (ODB-0383). The west response
# delay buffers (cts.tcl) are created and marked dont_touch in one step, so
# the first build that reached sign-off with them (signoff-13) left their
# 1,040 supply pins open, and sign-off's grid check failed on them.
# connect_supplies lifts dont_touch for the connection alone, then puts it
# back, and check_supplies stops the stage on any supply pin still open,
# naming the first ones.

proc connect_supplies {block} {
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
      lappend held $inst
      $inst setDoNotTouch 0
    }
  }
  global_connect
  foreach inst $held {
    $inst setDoNotTouch 1
  }
  puts "supplies: global_connect with dont_touch lifted on [llength $held] cells for the connection"
}

proc check_supplies {block} {
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} continue
      set net [$iterm getNet]
      set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $want} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "supplies: [llength $open] supply pins not on VDD or VSS: [join [lrange $open 0 9] {, }]"
  }
  puts "supplies: every supply pin is on VDD or VSS"
}
