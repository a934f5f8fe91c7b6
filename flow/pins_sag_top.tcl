# A speed grade keeps the pins of the top that is already in the chip's slot (TOP_PIN_SOURCE, its DEF).
if {[info exists ::env(TOP_PIN_SOURCE)]} {
    source flow/pins_from_def.tcl
    return
}

# edges of the L and of the bank column, by query
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign $point x y
    if {$x > 0 && $y > 0 && $x < [$die xMax] && $y < [$die yMax]} {
        set notch_x [expr {$x / double($dbu)}]
        set notch_y [expr {$y / double($dbu)}]
    }
}
set column {}
set corner_bank ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sag_bank"} continue
    if {[$inst getOrient] eq "R0"} { lappend column [$inst getBBox] } else { set corner_bank [$inst getBBox] }
}
set column [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $column]
set hub_west [expr {[[lindex $column 0] xMax] / double($dbu)}]
set hub_east [expr {[$corner_bank xMin] / double($dbu)}]
set channel_south [expr {[[lindex $column 0] yMax] / double($dbu)}]
set channel_north [expr {[[lindex $column 1] yMin] / double($dbu)}]

# mesh on the south edge of the hub, in the mesh owner's order
# Each pin takes the layer and position of its row in MESH_PIN_ORDER, with the shape that the pin placer gives that
# layer (its width, and the least length that its minimum area allows), and is fixed there. The pins keep 1 um from
# the banks' edges, so that their wires keep the wide-metal spacing to the banks' obstructions.
set mesh_ports [lsort [lmap port [get_ports {rsp_* dat_* snp_*}] { get_full_name $port }]]
set table [open $::env(MESH_PIN_ORDER)]
set rows [lsearch -all -inline -regexp [split [read $table] "\n"] {^[^#,]+,(input|output),}]
close $table
set mesh_placed {}
foreach row $rows {
    lassign [split $row ,] name direction edge layer position
    if {$edge ne "south" || [lsearch -exact -sorted $mesh_ports $name] < 0} {
        error "pins: $name of $::env(MESH_PIN_ORDER) is no mesh port on the south edge"
    }
    if {$position < $hub_west + 1 || $position > $hub_east - 1} {
        error "pins: $name at $position um of $::env(MESH_PIN_ORDER) is outside the hub"
    }
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set thickness [$tech_layer getWidth]
    set length [expr {int(ceil([$tech_layer getArea] / double($thickness)))}]
    set x [expr {round($position * $dbu)}]
    set bterm [$block findBTerm $name]
    foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $tech_layer [expr {$x - $thickness / 2}] 0 [expr {$x + $thickness / 2}] $length
    $bpin setPlacementStatus LOCKED
    lappend mesh_placed $name
}
if {[lsort -unique $mesh_placed] ne $mesh_ports} {
    error "pins: $::env(MESH_PIN_ORDER) places [llength [lsort -unique $mesh_placed]] of [llength $mesh_ports] mesh ports"
}

# completion on the notch's south edge, allocation on its west edge near the inner corner
# The pin placer keeps to the outer edges, so these are placed one by one in bus order, alternating between two
# layers, on the tracks of the design. They are fixed, and place_pins leaves them. The router takes the notch for an
# obstruction, so each pin stops 0.1 um short of the notch edge, beyond the 0.072 um spacing that wide metal needs.
proc place_along {pattern layers start end fixed horizontal} {
    set names [lmap port [get_ports $pattern] { get_full_name $port }]
    set names [lsort -command {apply {{a b} {
        regexp {^([^[]*)(?:\[(\d+)\])?$} $a -> base_a index_a
        regexp {^([^[]*)(?:\[(\d+)\])?$} $b -> base_b index_b
        if {$base_a ne $base_b} { return [string compare $base_a $base_b] }
        expr {($index_a eq "" ? 0 : $index_a) - ($index_b eq "" ? 0 : $index_b)}
    }}} $names]
    set step [expr {($end - $start) / double([llength $names])}]
    set position [expr {$start + $step / 2}]
    set depth 0.192
    set inside [expr {$fixed - 0.1 - $depth / 2}]
    set i 0
    foreach name $names {
        set layer [lindex $layers [expr {$i % 2}]]
        set tech_layer [[ord::get_db_tech] findLayer $layer]
        set grid [$::block findTrackGrid $tech_layer]
        if {$horizontal} {
            lassign [$grid getGridPatternX 0] origin count pitch
        } else {
            lassign [$grid getGridPatternY 0] origin count pitch
        }
        set origin [expr {$origin / double($::dbu)}]
        set pitch [expr {$pitch / double($::dbu)}]
        set on_track [expr {$origin + round(($position - $origin) / $pitch) * $pitch}]
        set thickness [expr {[$tech_layer getWidth] / double($::dbu)}]
        if {$horizontal} {
            place_pin -pin_name $name -layer $layer -location [list $on_track $inside] -pin_size [list $thickness $depth]
        } else {
            place_pin -pin_name $name -layer $layer -location [list $inside $on_track] -pin_size [list $depth $thickness]
        }
        set position [expr {$position + $step}]
        incr i
    }
}
place_along {cpl_*} {M5 M7} [expr {$notch_x + 2}] [expr {$width - 2}] $notch_y 1
place_along {alloc_*} {M4 M6} [expr {$notch_y + 2}] [expr {$notch_y + 40}] $notch_x 0

# AHB-Lite, clocks, resets and scan in the west channel between the two southern banks
set_io_pin_constraint -pin_names [get_ports {h* clk rst_n scan_* test_mode}] -region left:$channel_south-$channel_north

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -notch_edges
