# Every signal pin is on the east edge, toward the hub, on M4 and M6. The line buffer stands on that edge between
# the DAT pins to the north and the completion and mask-copy pins to the south, so the two 256-bit buses run round
# its ends to its pins on the west side, not over it. The other pins follow the placement.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set height [expr {[[$block getDieArea] yMax] / double($dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_64x256"} { set line_ram [$inst getBBox] }
}
set ram_south [expr {[$line_ram yMin] / double($dbu)}]
set ram_north [expr {[$line_ram yMax] / double($dbu)}]
set_io_pin_constraint -pin_names [get_ports {dat_*}] -region right:[expr {$ram_north - 12}]-$height
set_io_pin_constraint -pin_names [get_ports {cpl_* reply_*}] -region right:0-[expr {$ram_south + 14}]
# keep pins clear of the M6 supply straps, whose ends lie on the east edge
# A top wire that reaches a pin beside a strap end breaks the M6 end-of-line and spacing rules at the top level.
set strap_gaps {}
foreach net [$block getNets] {
    if {![$net isSpecial]} { continue }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} { continue }
            set low [expr {[$box yMin] / double($dbu) - 0.3}]
            set high [expr {[$box yMax] / double($dbu) + 0.3}]
            lappend strap_gaps -exclude right:[format %.3f $low]-[format %.3f $high]
        }
    }
}

place_pins -hor_layers {M4 M6} -ver_layers {M5} -exclude top:* -exclude bottom:* -exclude left:* {*}$strap_gaps
