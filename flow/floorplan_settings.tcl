# =============================================================================
# floorplan_settings.tcl  floorplan targets of both levels
# =============================================================================

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

set core_utilization 0.52
set core_aspect      1.5

# Core frozen with the RTL, whose synthesis at commit 0f6052c gave it. The
# die areas derived from it are locked limits, so a later RTL change fills
# the same core a little more densely.
set frozen_core_width  280.908
set frozen_core_height 182.250

# Rows (0.27 um) and the M4, M6 and M8 tracks all repeat every 8.64 um, so a
# margin of that size keeps the partition's pins on the top's tracks.
set die_margin 8.64

# Limits held by the floorplan check. The partition is as narrow as its
# macros allow, so its macros take half of its core.
set placed_utilization_max(ferret_drs)   0.62
set placed_utilization_max(ferret_upper) 0.70
set aspect_tolerance 0.1

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

set link_macro   fakeram7_256x34
set cursor_macro fakeram7_256x256
set upper_master ferret_upper

# FinFET macros turn by mirror or 180 degrees only
set macro_orientations {R0 R180 MX MY}

set macro_halo         1.08
set pin_channel_min    10.0
set column_channel_min 10.0
set row_min            14.0

# Channels that hold cells are a row length plus the halos beside them
set upper_link_channel   15.12
set upper_cursor_channel 16.20
set dead_channel         10.80

# Synthesized cell area over the list file pocket beside the partition. Scan
# flops, ties and buffers add about 45% in placement, which brings the pocket
# to the placer's density of 0.6.
set pocket_density 0.40

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

# First matching pattern gives the edge
set pin_edges(ferret_drs) {
    dma_*  north
    in_*   west
    st_*   west
    *      south
}
set pin_edges(ferret_upper) {
    *      west
}

# -----------------------------------------------------------------------------
# Bumps
# -----------------------------------------------------------------------------

# Supply bumps on M9, with one bump column centred on the partition's west
# half and the next on its east half
set bump_pitch 50.0

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

set max_signal_layer(ferret_drs)   M7
set max_signal_layer(ferret_upper) M6
