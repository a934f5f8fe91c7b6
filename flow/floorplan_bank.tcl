source flow/read_libs.tcl
read_verilog $::env(NETLIST)
link_design sag_bank
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# standard-cell area after the scan swap
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [$master getArea] / double($dbu * $dbu)}]
        continue
    }
    if {[regexp {^DFFHQNx(\d)_(.*)$} [$master getName] -> drive flavor]} {
        set master [[ord::get_db] findMaster SDFHx${drive}_$flavor]
    }
    set cell_area [expr {$cell_area + [$master getArea] / double($dbu * $dbu)}]
}

# outline and macros
# The core is square and sized for the starting utilization over the core less the macros. Taps are counted from a
# first trial at the size without them, then the core is sized again. A speed grade that keeps the chip's slot gives
# the core's size instead (BANK_CORE, width and height in um).
set margin $::env(CORE_MARGIN)
set halo $::env(MACRO_HALO)
set channel $::env(MACRO_CHANNEL)

proc build_floorplan {tap_area} {
    global block dbu cell_area macro_area margin halo channel core_width core_height
    set side [expr {sqrt(($cell_area + $tap_area) / $::env(UTILIZATION) + $macro_area)}]
    set core_width [expr {ceil($side / 0.054) * 0.054}]
    set core_height [expr {ceil($side / 0.27) * 0.27}]
    if {[info exists ::env(BANK_CORE)] && [llength $::env(BANK_CORE)] == 2} {
        lassign $::env(BANK_CORE) core_width core_height
    }
    set east [expr {$margin + $core_width}]
    initialize_floorplan -site asap7sc7p5t \
        -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
        -core_area [list $margin $margin $east [expr {$margin + $core_height}]]
    source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

    # The mask register files stand in a row on the south edge, flush with the east edge, and the line buffer on the
    # east edge above them. All macro pins are on the west side, so each faces the logic across a pin channel.
    set x $east
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getName] ne "fakeregfile_32x46"} continue
        set x [expr {$x - [$master getWidth] / double($dbu)}]
        $inst setPlacementStatus PLACED
        place_macro -macro_name [$inst getName] -location [list $x $margin] -orientation R0
        set x [expr {$x - $channel}]
        set top [expr {$margin + [$master getHeight] / double($dbu)}]
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getName] ne "fakeram7_64x256"} continue
        set x [expr {$east - [$master getWidth] / double($dbu)}]
        $inst setPlacementStatus PLACED
        place_macro -macro_name [$inst getName] -location [list $x [expr {$top + 2 * $halo}]] -orientation R0
    }

    # rows and taps
    # Every macro has its pins in one column on its west side, the line buffer 523 of them. The rows keep a wider
    # halo in x, so that the data wires can fan out in front of the pins.
    set pin_side [expr {$halo + $::env(MACRO_PIN_KEEPOUT)}]
    tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
        -halo_width_x $pin_side -halo_width_y $halo
    set tap_area 0.0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
            set tap_area [expr {$tap_area + [[$inst getMaster] getArea] / double($dbu * $dbu)}]
        }
    }
    return $tap_area
}

set tap_area [build_floorplan 0.0]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} { odb::dbInst_destroy $inst }
}
build_floorplan $tap_area
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

source flow/pins_sag_bank.tcl

source flow/pdn_bank.tcl
source flow/scan_swap.tcl

# utilization by the plan's definition
set std_area 0.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        set std_area [expr {$std_area + [[$inst getMaster] getArea] / double($dbu * $dbu)}]
    }
}
set free_area [expr {$core_width * $core_height - $macro_area}]
puts [format "floorplan: core %.3f x %.3f um, cells %.1f um2 (taps included), macros %.1f um2, utilization %.2f%%" \
    $core_width $core_height $std_area $macro_area [expr {100.0 * $std_area / $free_area}]]

write_db $::env(OUT_DIR)/floorplan.odb
write_def $::env(OUT_DIR)/floorplan.def
