# Instance boxes for the layout picture

set db_file $::env(PICTURE_DB)
set box_file $::env(PICTURE_BOXES)
read_db $db_file
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

# Write the die, then every placed instance with its kind
set out [open $box_file w]
set die [$block getDieArea]
puts $out [format "die %.3f %.3f %.3f %.3f" [expr {[$die xMin] / double($unit)}] [expr {[$die yMin] / double($unit)}] \
    [expr {[$die xMax] / double($unit)}] [expr {[$die yMax] / double($unit)}]]
set count 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        continue
    }
    set master [$inst getMaster]
    set kind cell
    if {[$master isBlock]} {
        set kind macro
    } elseif {[string match "TAPCELL*" [$master getName]] || [string match "FILL*" [$master getName]]} {
        set kind tap
    }
    set box [$inst getBBox]
    puts $out [format "%s %.3f %.3f %.3f %.3f" $kind [expr {[$box xMin] / double($unit)}] \
        [expr {[$box yMin] / double($unit)}] [expr {[$box xMax] / double($unit)}] [expr {[$box yMax] / double($unit)}]]
    incr count
}
close $out
puts "export_boxes: wrote $count instances to $box_file"
