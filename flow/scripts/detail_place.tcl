# =============================================================================
# detail_place.tcl  electrical repair and legal placement
# =============================================================================

source flow/scripts/setup.tcl

read_db $level_dir/global.odb
read_views SS
read_constraints $::env(FUNC_SDC)
set_parasitics
estimate_parasitics -placement

repair_design

join_region_groups

# Buffers that timing-driven placement left over a macro column may need more
# than the default reach to find a row
detailed_placement -max_displacement {60 40}
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_design_area

# Cells added since the grid need their supply pins joined
global_connect

save_stage placed
