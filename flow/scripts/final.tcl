# =============================================================================
# final.tcl  fill, extraction and hand-off netlist and DEF
# =============================================================================

source flow/scripts/setup.tcl

# FINAL_FROM names another stage's database than the Vt swaps'
set source [expr {[info exists ::env(FINAL_FROM)] ? $::env(FINAL_FROM) : "swap"}]
read_db $level_dir/$source.odb
read_views SS

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------

# Each Vt has its own fill, because the filler must continue the implant of
# its neighbours
set fill_cells {}
foreach vt {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fill_cells
check_placement -verbose
global_connect
save_stage final

# -----------------------------------------------------------------------------
# Netlist and DEF
# -----------------------------------------------------------------------------

# Written ahead of extraction, which drops the router's patches
set physical_cells {TAPCELL* FILLER* DECAP*}
write_verilog -remove_cells $physical_cells $level_dir/final.v
write_def $level_dir/final.def

# -----------------------------------------------------------------------------
# Extraction
# -----------------------------------------------------------------------------

# The kit has one set of extraction rules, so both corners share one SPEF
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $level_dir/final.SS.spef
foreach corner {TT FF} {
    file copy -force $level_dir/final.SS.spef $level_dir/final.$corner.spef
}
