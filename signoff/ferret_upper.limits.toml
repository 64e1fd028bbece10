# Ferret-DRS switched partition (VDD_Q): limits from the specification

kind = "block"
kit  = "asap7"

# Ceiling on the synthesized netlist: twice the partition's estimate of 6,000 cells.
cells = 12000

[limits]
# The partition's share of the 2.4% at peak power; the top level takes 2.0%.
ir_drop_pct = 0.4

[routing]
top_layer        = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeram7_256x256 = 4.0
macro_mw.fakeram7_256x34  = 1.2

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.033]

# ---------------------------------------------------------------------------
# Outline, fixed at RTL freeze
# ---------------------------------------------------------------------------

# The switched region of the top's outline: 73.548 x 182.250 um.
[[goal]]
figure = "die_area_um2"
max    = 13405
