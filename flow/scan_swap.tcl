# scan flops
# Each DFFHQNx flop takes its SDFHx twin in place, with D, CLK and QN kept and SE on scan_en. SI stays open
# until the chains are stitched after placement.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_(.*)$} [[$inst getMaster] getName] -> drive flavor]} continue
    set name [$inst getName]
    set twin [[ord::get_db] findMaster SDFHx${drive}_$flavor]
    set pins {}
    foreach term {D CLK QN} { dict set pins $term [[$inst findITerm $term] getNet] }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {term net} $pins { if {$net ne "NULL"} { [$scan findITerm $term] connect $net } }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}
global_connect
puts "scan: $swapped flops swapped"
