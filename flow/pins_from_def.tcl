# Each signal pin takes the layer and shape that it has in the DEF of TOP_PIN_SOURCE, and is fixed there.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set source [open $::env(TOP_PIN_SOURCE)]
set text [read $source]
close $source
if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> section]} { error "pins: no PINS section in $::env(TOP_PIN_SOURCE)" }

set shape {LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;}
set placed 0
foreach entry [regexp -all -inline {\n\s*- \S+ \+ NET [^;]*;} $section] {
    regexp -- {- (\S+) } $entry -> name
    if {[string match "*+ SPECIAL*" $entry]} continue
    if {![regexp $shape $entry -> layer x1 y1 x2 y2 x y]} { error "pins: no shape for $name in $::env(TOP_PIN_SOURCE)" }
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "pins: $name of $::env(TOP_PIN_SOURCE) is no port of the design" }
    foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
    $bpin setPlacementStatus LOCKED
    incr placed
}

# every signal port must have its pin
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![llength [$bterm getBPins]]} { error "pins: [$bterm getName] has no pin in $::env(TOP_PIN_SOURCE)" }
}
puts "pins: $placed pins as in $::env(TOP_PIN_SOURCE)"
