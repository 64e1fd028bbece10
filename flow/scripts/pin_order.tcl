# =============================================================================
# pin_order.tcl  pin order of a level for integration
# =============================================================================

read_db $::env(ODB)

set block [ord::get_db_block]
set die [$block getDieArea]
set rows {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set distances [list \
                west  [expr {$x - [$die xMin]}] east  [expr {[$die xMax] - $x}] \
                south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
            set edge [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
            set along [expr {$edge in {west east} ? $y : $x}]
            lappend rows [list $edge $along [$bterm getName] [$bterm getIoType] \
                [[$box getTechLayer] getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        }
    }
}

set out [open $::env(OUT) w]
puts $out "# Written by flow/scripts/pin_order.tcl"
puts $out "edge,order,pin,direction,layer,x_um,y_um"
foreach edge {north east south west} {
    set order 0
    foreach row [lsort -integer -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
        lassign $row edge along name direction layer x y
        puts $out [format "%s,%d,%s,%s,%s,%.3f,%.3f" $edge $order $name $direction $layer $x $y]
        incr order
    }
}
close $out
