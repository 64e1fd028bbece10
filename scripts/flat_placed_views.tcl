# =============================================================================
# flat_placed_views.tcl  placed netlist and estimated parasitics of one level
# =============================================================================

source flow/scripts/setup.tcl

set out_dir $::env(VIEW_DIR)
file mkdir $out_dir/layout $out_dir/parasitics

read_db $level_dir/placed.odb
read_views SS
set_parasitics

# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

# Taps and other cells without signal pins have no Liberty, so they stay out
# of the netlist, as in the sign-off export
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach term [$master getMTerms] {
            incr signals [expr {[$term getSigType] ni {POWER GROUND}}]
        }
        if {!$signals} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $out_dir/layout/final.v

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

# The platform gives one set of layer RC values, so every corner gets the same
# placement estimate
estimate_parasitics -placement -spef_file $out_dir/parasitics/estimate.spef

# Names hold the hierarchy's slashes as plain characters, so the divider is
# declared as "|", as in the sign-off extraction
set handle [open $out_dir/parasitics/estimate.spef]
set text [read $handle]
close $handle
regsub -line {^\*DIVIDER /$} $text {*DIVIDER |} text
foreach corner {SS TT FF} {
    set handle [open $out_dir/parasitics/$corner.spef w]
    puts -nonewline $handle $text
    close $handle
}
file delete $out_dir/parasitics/estimate.spef

puts "placed views of $level in $out_dir"
