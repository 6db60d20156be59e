# ==============================================================================
# floorplan.tcl : outline, macros, rows, taps and pins of txseg
# ==============================================================================

set build $::env(BUILD)
read_db $build/synth/1_synth.odb
set_thread_count $::env(NUM_CORES)

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc um {value} { return [expr {$value / double($::dbu)}] }
proc dbu {value} { return [expr {round($value * $::dbu)}] }

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

foreach lib [[ord::get_db] getLibs] {
  if {[set site [$lib findSite asap7sc7p5t]] ne "NULL"} break
}
set site_width [$site getWidth]
set row_height [$site getHeight]

# The core is the outline frozen with the RTL, on whole sites and rows. It
# was sized at freeze for the starting utilization, and a later synthesis
# must not move it (a netlist 14 um2 larger grew the die by 51 um2).
lassign $::env(CORE_SIZE) frozen_width frozen_height
set core_width  [expr {round($frozen_width * $dbu / $site_width) * $site_width}]
set core_height [expr {round($frozen_height * $dbu / $row_height) * $row_height}]
set margin      [dbu $::env(CORE_MARGIN)]
puts [format "floorplan: starting utilization %.1f%%" \
  [expr {100.0 * ($cell_area + $macro_area) / ([um $core_width] * [um $core_height])}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 [um [expr {$core_width + 2 * $margin}]] [um [expr {$core_height + 2 * $margin}]]] \
  -core_area [list [um $margin] [um $margin] [um [expr {$margin + $core_width}]] [um [expr {$margin + $core_height}]]]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_x [$core xMin]
set core_y [$core yMin]
set core_w [$core dx]
set core_h [$core dy]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um" \
  $cell_area $macro_area [um $core_w] [um $core_h]]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

proc macros_of {master_name {pattern *}} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {![llength $found]} { error "no instance of $master_name matches $pattern" }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Offsets from the core's lower-left corner, in dbu. The SRAM pins lie 12 nm
# above a multiple of 48 nm in the macro, and the M4 tracks 12 nm above one in
# the die, so each macro's origin goes down to a multiple of 2.16 um, which
# also lies on the row grid. Off-track pins stopped the detailed router.
proc place_at {inst x y orientation} {
  set grid [dbu 2.16]
  set origin_y [expr {(($::core_y + $y) / $grid) * $grid}]
  place_macro -macro_name [$inst getName] -orientation $orientation -exact \
    -location [list [um [expr {$::core_x + $x}]] [um $origin_y]]
  $inst setPlacementStatus FIRM
}

proc snap {value grid} { return [expr {($value / $grid) * $grid}] }
proc snap_up {value grid} { return [expr {-(-$value / $grid) * $grid}] }

# Stacked macros stand a whole number of 2.16 um apart, and the sliver between
# two of them takes no cells
proc block_between {lower upper} {
  set low [$lower getBBox]
  set high [$upper getBBox]
  if {[$high yMin] > [$low yMax]} {
    odb::dbBlockage_create $::block [$low xMin] [$low yMax] [$low xMax] [$high yMin]
  }
}

# Payload A and B abut flush with the west edge, centred, with their pins
# mirrored to face the logic in the east
set payload_a [lindex [macros_of fakeram7_256x256 *payload_a*] 0]
set payload_b [lindex [macros_of fakeram7_256x256 *payload_b*] 0]
set payload_w [[$payload_a getMaster] getWidth]
set payload_h [[$payload_a getMaster] getHeight]
set payload_y [snap [expr {($core_h - 2 * $payload_h) / 2}] $row_height]
place_at $payload_a 0 $payload_y MY
place_at $payload_b 0 [expr {$payload_y + [snap_up $payload_h [dbu 2.16]]}] MY
block_between $payload_a $payload_b

# Descriptor SRAM flush north, past a channel east of the payload SRAMs
set descriptor   [lindex [macros_of fakeram_256x128] 0]
set descriptor_x [snap [expr {$payload_w + [dbu 16.75]}] $site_width]
set descriptor_w [[$descriptor getMaster] getWidth]
place_at $descriptor $descriptor_x [expr {$core_h - [[$descriptor getMaster] getHeight]}] MY

# Calendar SRAM flush north, beside the AHB logic
set calendar   [lindex [macros_of fakeram7_256x32] 0]
set calendar_x [snap [expr {$descriptor_x + $descriptor_w + [dbu 18.3]}] $site_width]
place_at $calendar $calendar_x [expr {$core_h - [[$calendar getMaster] getHeight]}] R0

# Tracker SRAM in the north-east corner, under the ack and cpl pins
set tracker   [lindex [macros_of fakeram_256x64] 0]
set tracker_w [[$tracker getMaster] getWidth]
set tracker_h [[$tracker getMaster] getHeight]
place_at $tracker [expr {$core_w - $tracker_w}] [expr {$core_h - $tracker_h}] R0

# Staging files abut in one column, lane 0 south, leaving the tx strip east of them
set staging   [macros_of fakeregfile_128x64]
set staging_w [[[lindex $staging 0] getMaster] getWidth]
set staging_h [[[lindex $staging 0] getMaster] getHeight]
set staging_x [snap [expr {$core_w - $staging_w - [dbu 25.6]}] $site_width]
set gap_rows  [expr {-(-[dbu $::env(MACRO_GAP_MIN)] / $row_height) * $row_height}]
set staging_y [expr {max($gap_rows, [snap [expr {($core_h - $tracker_h - $gap_rows - 4 * $staging_h) / 2}] $row_height])}]
set staging_pitch [snap_up $staging_h [dbu 2.16]]
foreach inst $staging {
  set lane [lindex [regexp -all -inline {\d+} [$inst getName]] end]
  set staging_lane($lane) $inst
  place_at $inst $staging_x [expr {$staging_y + $lane * $staging_pitch}] R0
}
for {set lane 1} {$lane < 4} {incr lane} {
  block_between $staging_lane([expr {$lane - 1}]) $staging_lane($lane)
}

# The north macros stand up to 2.16 um short of the core's top edge
foreach inst [list $descriptor $calendar $tracker] {
  set box [$inst getBBox]
  set top [expr {$core_y + $core_h}]
  if {$top > [$box yMax]} { odb::dbBlockage_create $block [$box xMin] [$box yMax] [$box xMax] $top }
}

foreach inst [concat $payload_a $payload_b $descriptor $calendar $tracker $staging] {
  set box [$inst getBBox]
  puts [format "macro %-40s %-20s %-3s x %8.3f .. %8.3f  y %8.3f .. %8.3f" [$inst getName] \
    [[$inst getMaster] getName] [$inst getOrient] [um [expr {[$box xMin] - $core_x}]] \
    [um [expr {[$box xMax] - $core_x}]] [um [expr {[$box yMin] - $core_y}]] [um [expr {[$box yMax] - $core_y}]]]
}

# ------------------------------------------------------------------------------
# Rows and taps
# ------------------------------------------------------------------------------

cut_rows -endcap_master TAPCELL_ASAP7_75t_L -halo_width_x 2.0 -halo_width_y 1.08

# A row piece too short for a tap pair is removed and blocked
set row_min_width [dbu 10.0]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box dx] < $row_min_width} {
    odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    puts "floorplan: blocked the short row [$row getName] ([um [$box dx]] um)"
    odb::dbRow_destroy $row
  }
}

tapcell -distance $::env(TAP_DISTANCE) -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

set die    [$block getDieArea]
set die_w  [$die dx]
set die_h  [$die dy]

proc pins_matching {pattern} {
  set found {}
  foreach bterm [$::block getBTerms] {
    if {[regexp "^(${pattern})$" [$bterm getName]]} { lappend found [$bterm getName] }
  }
  return [lsort -dictionary $found]
}

# One pin on the edge, at an offset along it from the die's lower-left corner
proc pin_on {name side offset layer} {
  set along [um $offset]
  switch $side {
    west  { set location [list 0 $along] }
    east  { set location [list [um $::die_w] $along] }
    south { set location [list $along 0] }
    north { set location [list $along [um $::die_h]] }
  }
  if {$layer in {M4 M6}} { set size {0.12 0.032} } else { set size {0.032 0.12} }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
}

# A group of pins spread evenly over a span along the edge
proc pins_over {names side first last layer} {
  set count [llength $names]
  set step [expr {$count > 1 ? ($last - $first) / double($count - 1) : 0}]
  for {set i 0} {$i < $count} {incr i} {
    pin_on [lindex $names $i] $side [expr {round($first + $i * $step)}] $layer
  }
}

proc centre {inst axis} {
  set box [$inst getBBox]
  return [expr {$axis eq "x" ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
}

# West: each response bit on M6 over the payload SRAM that takes it, level
# with the SRAM's own write data pin
for {set bit 0} {$bit < 512} {incr bit} {
  set quarter [expr {$bit / 128}]
  set macro   [expr {$quarter % 2 ? $payload_b : $payload_a}]
  set column  [expr {$bit % 128 + ($quarter / 2) * 128}]
  set box     [[$macro findITerm "wd_in\[$column\]"] getBBox]
  pin_on "rdrsp_data\[$bit\]" west [expr {([$box yMin] + [$box yMax]) / 2}] M6
}

# West: response control and the read request below payload A
set west_top [expr {$core_y + $payload_y - [dbu 1.0]}]
set west_names [concat [pins_matching {rdrsp_(valid|tag\[\d+\]|last)}] [pins_matching {rdreq_.*}]]
pins_over [lreverse $west_names] west [expr {$west_top - [llength $west_names] * [dbu 0.288]}] $west_top M4

# North, west to east: descriptors, core clock and reset, AHB, acknowledgments
# and completions, each over the SRAM that it serves
set pitch [dbu 0.192]
set names [pins_matching {desc_.*}]
set middle [centre $descriptor x]
pins_over $names north [expr {$middle - [llength $names] * $pitch / 2}] [expr {$middle + [llength $names] * $pitch / 2}] M5

set middle [expr {([[$descriptor getBBox] xMax] + [[$calendar getBBox] xMin]) / 2}]
pins_over {clk_core rst_core_n} north [expr {$middle - [dbu 1.0]}] [expr {$middle + [dbu 1.0]}] M5

set names [concat hclk hresetn [pins_matching {h(sel|addr\[\d+\]|trans\[\d+\]|write|size\[\d+\]|burst\[\d+\]|prot\[\d+\]|mastlock|wdata\[\d+\]|ready|readyout|resp|rdata\[\d+\])}]]
set middle [centre $calendar x]
pins_over $names north [expr {$middle - [llength $names] * $pitch / 2}] [expr {$middle + [llength $names] * $pitch / 2}] M5

set names [concat [pins_matching {ack_.*}] [pins_matching {cpl_.*}]]
set last [expr {min([centre $tracker x] + [llength $names] * $pitch / 2, $die_w - [dbu 1.0])}]
pins_over $names north [expr {$last - [llength $names] * $pitch}] $last M5

# East: each lane's pins face its staging file, its forwarded clock in the middle
for {set lane 0} {$lane < 4} {incr lane} {
  set names [concat [lrange [pins_matching "tx_data${lane}\\\[\\d+\\\]"] 0 31] "tx_fclk\[$lane\]" \
    "tx_valid\[$lane\]" [lrange [pins_matching "tx_data${lane}\\\[\\d+\\\]"] 32 end]]
  set middle [centre $staging_lane($lane) y]
  set span [expr {$staging_h * 9 / 20}]
  pins_over $names east [expr {$middle - $span}] [expr {$middle + $span}] M4
}

# East: the lane clock between the four groups, the slot strobe and reset beside it
set middle [expr {[[$staging_lane(1) getBBox] yMax]}]
pins_over {slot_sync tx_clk tx_rst_n} east [expr {$middle - [dbu 1.0]}] [expr {$middle + [dbu 1.0]}] M4

# South: each chain's input and output side by side, the test straps in the middle
set chains [llength [pins_matching {scan_in\[\d+\]}]]
for {set chain 0} {$chain < $chains} {incr chain} {
  set middle [expr {$core_x + ($chain + 0.5) * $core_w / $chains}]
  pins_over [list "scan_in\[$chain\]" "scan_out\[$chain\]"] south [expr {round($middle - [dbu 0.5])}] [expr {round($middle + [dbu 0.5])}] M5
}
set middle [expr {$core_x + $core_w / 2}]
pins_over {scan_en test_mode} south [expr {$middle - [dbu 0.5]}] [expr {$middle + [dbu 0.5]}] M5

set unplaced {}
foreach bterm [$block getBTerms] {
  if {![llength [$bterm getBPins]]} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} { error "pins left unplaced: [lrange $unplaced 0 9]" }

file mkdir $build/floorplan
write_db $build/floorplan/2_floorplan.odb
