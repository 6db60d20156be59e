# ==============================================================================
# via_guard.tcl : keep routed V1 cuts off the diagonal of the clock gates' pin cuts
# ==============================================================================

# The dual-clock gates (ICG*DC) carry V1 cuts and M2 straps inside their
# pins. The kit's rule V1.S.2 asks 23 nm corner to corner between two V1 cuts
# that both have a 5 nm M2 end cap, but the technology LEF gives the detailed
# router only 18 nm of cut spacing. On signoff-04's final layout the router
# put the access via of each of three clock nets on the M2 track beside a gate's
# CLK cut, 18 nm above or below it and 4 to 10 nm to the side (20.6 nm corner
# to corner at the worst), and sign-off's deck found one of them.
#
# Each pin cut of every such gate therefore gets a V1 routing obstruction: the
# cut grown by 15 nm along M2 (x) and by 1 nm across it (y). A routed cut on an
# adjacent M2 track (18 nm away in y) is then 17 nm from the obstruction
# wherever it lies within 15 nm of the pin cut in x, and under 18 nm from its
# corner up to about 21 nm, so the router's own 18 nm rule keeps it at more
# than the 14.3 nm in x that 23 nm corner to corner needs. The obstructions lie
# inside the gates and block no M1 or M2; the pins stay reachable on their M2
# straps and on their other M1 shapes. The finish stage deletes them.

proc guard_clock_gate_vias {block} {
  set v1 [[[ord::get_db] getTech] findLayer V1]
  set grow_x 15
  set grow_y 1
  set gates 0
  set cuts 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match ICG*DC_* [$master getName]]} continue
    incr gates
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set width [$master getWidth]
    set height [$master getHeight]
    set orient [$inst getOrient]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
          set layer [$shape getTechLayer]
          if {$layer eq "NULL" || [$layer getName] ne "V1"} continue
          set xl [$shape xMin]
          set xh [$shape xMax]
          set yl [$shape yMin]
          set yh [$shape yMax]
          switch $orient {
            R0   { set cut [list [expr {$x0 + $xl}] [expr {$y0 + $yl}] [expr {$x0 + $xh}] [expr {$y0 + $yh}]] }
            MX   { set cut [list [expr {$x0 + $xl}] [expr {$y0 + $height - $yh}] [expr {$x0 + $xh}] [expr {$y0 + $height - $yl}]] }
            MY   { set cut [list [expr {$x0 + $width - $xh}] [expr {$y0 + $yl}] [expr {$x0 + $width - $xl}] [expr {$y0 + $yh}]] }
            R180 { set cut [list [expr {$x0 + $width - $xh}] [expr {$y0 + $height - $yh}] [expr {$x0 + $width - $xl}] [expr {$y0 + $height - $yl}]] }
            default { error "via_guard: [$inst getName] has orientation $orient" }
          }
          lassign $cut cx0 cy0 cx1 cy1
          odb::dbObstruction_create $block $v1 \
            [expr {$cx0 - $grow_x}] [expr {$cy0 - $grow_y}] [expr {$cx1 + $grow_x}] [expr {$cy1 + $grow_y}]
          incr cuts
        }
      }
    }
  }
  if {$gates && !$cuts} { error "via_guard: $gates dual-clock gates but no V1 pin cut found" }
  puts "via_guard: $cuts V1 obstructions over the pin cuts of $gates dual-clock gates"
  return $cuts
}

proc remove_routing_obstructions {block} {
  set obstructions [$block getObstructions]
  foreach obstruction $obstructions { odb::dbObstruction_destroy $obstruction }
  puts "via_guard: [llength $obstructions] routing obstructions deleted"
}
