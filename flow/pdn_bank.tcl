# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# rails and straps
# The straps cross the register files at a pitch under their 6.08 um width, so each gets an M5 strap.
define_pdn_grid -name bank -pins {M6}
add_pdn_stripe -grid bank -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid bank -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid bank -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(BANK_M5_PITCH) -offset 0.3
# A band of the core may take a second set of M5 straps halfway between those above (BANK_M5_BAND, its west and
# east ends in um from the core's west edge).
if {[llength $::env(BANK_M5_BAND)] == 2} {
    lassign $::env(BANK_M5_BAND) band_west band_east
    set half [expr {$::env(BANK_M5_PITCH) / 2.0}]
    set band_offset [expr {0.3 + $half + ceil(($band_west - 0.3 - $half) / $::env(BANK_M5_PITCH)) * $::env(BANK_M5_PITCH)}]
    set band_straps [expr {int(floor(($band_east - $band_offset) / $::env(BANK_M5_PITCH))) + 1}]
    add_pdn_stripe -grid bank -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(BANK_M5_PITCH) -offset $band_offset \
        -number_of_straps $band_straps
}
# The M6 straps are the bank's supply pins, and the top's M7 straps take the bank's current from them.
lassign $::env(BANK_M6_STRAP) m6_width m6_spacing
add_pdn_stripe -grid bank -layer M6 -width $m6_width -spacing $m6_spacing -pitch 5.4 -offset 0.513
add_pdn_connect -grid bank -layers {M1 M2}
add_pdn_connect -grid bank -layers {M2 M5}
add_pdn_connect -grid bank -layers {M5 M6}

# macros
# Their supply pins are M4 bars, which the core's M5 straps cross. Those cross a register file's 6 um only once,
# so the register files get M5 straps of their own at a fifth of that pitch, joined to the bars and the M6 straps.
define_pdn_grid -name line_buffer -macro -cells fakeram7_64x256 -halo {2 2 2 2}
add_pdn_connect -grid line_buffer -layers {M4 M5}
define_pdn_grid -name register_files -macro -cells fakeregfile_32x46 -halo {2 2 2 2}
add_pdn_stripe -grid register_files -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}

pdngen
