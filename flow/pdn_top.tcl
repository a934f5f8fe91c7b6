# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# rails and straps
# The M7 straps run over the banks too, and the chip's M8 straps feed them at their crossings. Each bank's current
# comes up through its M6 pins, so the M7 straps stand at 5.4 um, and every pin lies within 2.7 um of a strap of its
# net. The offset keeps them 1.6 um clear of the banks' pin edges, where straps blocked the router's way to the pins.
define_pdn_grid -name top -pins {M7}
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(TOP_M5_PITCH) -offset 0.3
# A band of the core may take a second set of M5 straps halfway between those above (TOP_M5_BAND, its west and
# east ends in um from the core's west edge).
if {[llength $::env(TOP_M5_BAND)] == 2} {
    lassign $::env(TOP_M5_BAND) band_west band_east
    set half [expr {$::env(TOP_M5_PITCH) / 2.0}]
    set band_offset [expr {0.3 + $half + ceil(($band_west - 0.3 - $half) / $::env(TOP_M5_PITCH)) * $::env(TOP_M5_PITCH)}]
    set band_straps [expr {int(floor(($band_east - $band_offset) / $::env(TOP_M5_PITCH))) + 1}]
    add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(TOP_M5_PITCH) -offset $band_offset \
        -number_of_straps $band_straps
}
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
lassign $::env(TOP_M7_STRAP) m7_width m7_spacing m7_offset
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing -pitch 5.4 -offset $m7_offset
# The top's drop analysis draws each bank's whole current at the middle of its supply pins, and from there the
# current runs along the bank's 0.288 um M6 pins (0.38 ohm a square) to the nearest M7 strap of its net. The
# regular straps leave that middle up to 1.34 um from a strap of one net, in the west column VDD and at the
# mirrored bank VSS. With TOP_M7_BANK_STRAPS = 1, the net whose regular strap misses the middle gets one more
# strap beside the other net's strap there, TOP_M7_BANK_GAP um from it, on the middle's side, where that strap
# comes nearer the middle than the regular one.
set m7_extra {}
if {$::env(TOP_M7_BANK_STRAPS)} {
    set m7_first [expr {$margin + $m7_offset}]
    set m7_pair [expr {$m7_width + $m7_spacing}]
    set middles {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "sag_bank"} continue
        set box [$inst getBBox]
        lappend middles [format %.3f [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]]]
    }
    foreach middle [lsort -real -unique $middles] {
        foreach net {VSS VDD} base [list $m7_first [expr {$m7_first + $m7_pair}]] {
            set centre($net) [expr {$base + round(($middle - $base) / 5.4) * 5.4}]
        }
        foreach net {VSS VDD} other {VDD VSS} {
            if {abs($middle - $centre($net)) <= $m7_width / 2.0} continue
            set side [expr {$middle >= $centre($other) ? 1 : -1}]
            set extra [expr {$centre($other) + $side * ($m7_width + $::env(TOP_M7_BANK_GAP))}]
            if {abs($extra - $middle) >= abs($centre($net) - $middle)} continue
            if {abs($extra - $centre($net)) < $m7_width + $::env(TOP_M7_BANK_GAP)} {
                error "floorplan: an extra $net strap at $extra um would come too near the strap at $centre($net) um"
            }
            add_pdn_stripe -grid top -layer M7 -width $m7_width -pitch 5.4 -offset [expr {$extra - $margin}] \
                -number_of_straps 1 -nets $net
            lappend m7_extra $net [expr {round($extra * $dbu)}]
            puts [format "floorplan: extra M7 %s strap at x = %.3f um, %.3f um from the bank pins' middle at %.3f um (regular %.3f um)" \
                $net $extra [expr {abs($extra - $middle)}] $middle [expr {abs($centre($net) - $middle)}]]
        }
    }
}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# pdngen's V6 cuts stand closer than the V6 spacing rule
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078

# banks, joined from M7 to their M6 pins
define_pdn_grid -name banks -macro -cells sag_bank
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch 0.078

# header macros, whose M4 supply bars the M5 straps cross
define_pdn_grid -name headers -macro -cells fakeram7_128x64 -halo {2 2 2 2}
add_pdn_connect -grid headers -layers {M4 M5}

pdngen

# pdngen leaves out, without a message, a strap that it finds too near another net's strap (0.144 um was too near,
# 0.152 um was not), so each extra strap is looked for in the database.
foreach {net x} $m7_extra {
    set found 0
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M7" && ([$box xMin] + [$box xMax]) / 2 == $x} {
                set found 1
            }
        }
    }
    if {!$found} { error "floorplan: the extra M7 $net strap at x = [microns $x] um was not drawn" }
}

# pdngen lays the last M6 strap of the south part in the margin between its rows and the notch, under the
# completion pins, where the router's access to them shorts to it. No row lies there, so supply shapes in that
# margin are removed, and a strap that runs into it from the west part is cut back to the west part's core edge.
set margin_y [expr {round($core_y * $dbu)}]
set margin_x [expr {round($core_x * $dbu)}]
set trimmed 0
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box yMin] < $margin_y || [$box xMax] <= $margin_x} continue
            if {[$box xMin] < $margin_x && ![$box isVia]} {
                odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [$box yMin] $margin_x [$box yMax] \
                    [$box getWireShapeType]
            }
            odb::dbSBox_destroy $box
            incr trimmed
        }
    }
}
puts "floorplan: $trimmed supply shapes taken out of the margin below the notch"
