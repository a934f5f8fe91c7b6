source flow/read_libs.tcl
read_verilog $::env(NETLIST)
link_design sag_top
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { expr {$value / double($::dbu)} }

# outline
# The hub strip carries every wire of the north bank at 44 wires per um, and a quarter of it is kept for the top's
# registers on those paths. The strip is rounded up to a whole um, then both it and the channels to sites and rows.
set bank [[ord::get_db] findMaster sag_bank]
set bank_width [microns [$bank getWidth]]
set bank_height [microns [$bank getHeight]]
set bank_pins 0
foreach mterm [$bank getMTerms] { if {[$mterm getSigType] eq "SIGNAL"} { incr bank_pins } }
set strip [expr {ceil(max($::env(HUB_STRIP_MIN), $bank_pins / 44.0 / 0.75))}]
set strip [expr {ceil($strip / 0.054) * 0.054}]
set channel [expr {floor($::env(CHANNEL_WIDTH) / 0.27) * 0.27}]
set width [expr {2 * ($bank_width + $strip)}]
set height [expr {3 * $bank_height + 2 * $channel}]
set notch_x [expr {$width / 2}]
set notch_y [expr {floor($height / 2 / 0.27) * 0.27}]
puts [format "floorplan: bank %.3f x %.3f um with %d signal pins, hub strip %.3f um, channel %.3f um, die %.3f x %.3f um" \
    $bank_width $bank_height $bank_pins $strip $channel $width $height]

# The directory slice takes the northeast quarter, so the die is an L. The banks reach the die's edges, and the
# core keeps a margin inside them, so that no rail or strap end lies beyond the die.
set outline [list 0 0 $width 0 $width $notch_y $notch_x $notch_y $notch_x $height 0 $height]
set margin $::env(CORE_MARGIN)
set core_x [expr {$notch_x - $margin}]
set core_y [expr {$notch_y - $margin}]
set core_top [expr {$height - $margin}]
set core_east [expr {$width - $margin}]
set core [list $margin $margin $core_east $margin $core_east $core_y $core_x $core_y $core_x $core_top $margin $core_top]
initialize_floorplan -site asap7sc7p5t -die_area $outline -core_area $core
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# notch blocked on every layer
# The blockage starts 0.2 um beyond the notch edges, so that the pins on them keep their spacing to it.
set notch [list [expr {round(($notch_x + 0.2) * $dbu)}] [expr {round(($notch_y + 0.2) * $dbu)}] \
    [expr {round($width * $dbu)}] [expr {round($height * $dbu)}]]
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} { odb::dbObstruction_create $block $layer {*}$notch }
}
odb::dbBlockage_create $block {*}$notch

# banks
# Three banks stand in a column on the west edge, the north one beside the hub strip, and the fourth, mirrored,
# in the southeast corner. All face the hub with their pins. They reach the die's edges, outside the core, so they
# are placed directly, each at a multiple of 0.192 um in y to keep their M4 and M6 pins on the top's tracks.
set places [dict create \
    u_bank2 [list 0 0 R0] \
    u_bank1 [list 0 [expr {$bank_height + $channel}] R0] \
    u_bank0 [list 0 [expr {2 * ($bank_height + $channel)}] R0] \
    u_bank3 [list [expr {$width - $bank_width}] 0 MY]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sag_bank"} continue
    lassign [dict get $places [$inst getName]] x y orientation
    $inst setOrient $orientation
    $inst setLocation [expr {round($x * $dbu)}] [expr {round(floor($y / 0.192) * 0.192 * $dbu)}]
    $inst setPlacementStatus FIRM
}

# header store
# The two header macros stand side by side in the band above the mirrored bank, below the notch's south edge,
# with their pins to the west, toward the retry queue and the reissue unit.
set halo $::env(MACRO_HALO)
set x [expr {$width - $margin}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ne "fakeram7_128x64"} continue
    set x [expr {$x - [microns [$master getWidth]]}]
    set y [expr {$core_y - [microns [$master getHeight]]}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
    $inst setPlacementStatus FIRM
    set x [expr {$x - $::env(MACRO_CHANNEL)}]
}

# rows and taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo -halo_width_y $halo

source flow/pins_sag_top.tcl
source flow/pdn_top.tcl
source flow/scan_swap.tcl

# utilization by the plan's definition, over the L of the core less the macros in it
set parts [list [list $margin $margin $core_east $core_y] [list $margin $core_y $core_x $core_top]]
set core_area 0.0
foreach part $parts {
    lassign $part x1 y1 x2 y2
    set core_area [expr {$core_area + ($x2 - $x1) * ($y2 - $y1)}]
}
set std_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set std_area [expr {$std_area + [$master getArea] / double($dbu * $dbu)}]
        continue
    }
    set box [$inst getBBox]
    foreach part $parts {
        lassign $part x1 y1 x2 y2
        set dx [expr {min($x2, [microns [$box xMax]]) - max($x1, [microns [$box xMin]])}]
        set dy [expr {min($y2, [microns [$box yMax]]) - max($y1, [microns [$box yMin]])}]
        if {$dx > 0 && $dy > 0} { set macro_area [expr {$macro_area + $dx * $dy}] }
    }
}
puts [format "floorplan: core %.1f um2, cells %.1f um2 (taps included), macros %.1f um2 in the core, utilization %.2f%%" \
    $core_area $std_area $macro_area [expr {100.0 * $std_area / ($core_area - $macro_area)}]]

write_db $::env(OUT_DIR)/floorplan.odb
write_def $::env(OUT_DIR)/floorplan.def
