# slack, skew and limits of the stage at each corner
set out $::env(OUT_DIR)
set stage $::env(STAGE)
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {slow}}]

set summary [open $out/$stage.slack w]
foreach corner $corners {
    foreach {side path_delay} {setup max hold min} {
        with_output_to_variable text [list report_checks -path_delay $path_delay -scenes $corner -format slack_only -digits 1]
        puts $summary "$corner $side"
        puts $summary [string trim $text]
    }
}
close $summary
report_tns -max -digits 1 >> $out/$stage.slack
report_tns -min -digits 1 >> $out/$stage.slack

foreach corner $corners {
    report_checks -path_delay max -scenes $corner -group_path_count 10 -fields {slew cap fanout} -digits 1 \
        > $out/${stage}_setup_$corner.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 10 -digits 1 > $out/${stage}_hold_$corner.rpt
    report_clock_skew -scenes $corner -digits 1 > $out/${stage}_skew_$corner.rpt
    report_clock_latency -scenes $corner -digits 1 >> $out/${stage}_skew_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/${stage}_electrical.rpt
report_design_area > $out/${stage}_area.rpt
