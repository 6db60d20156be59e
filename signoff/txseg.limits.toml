# ==============================================================================
# txseg.limits.toml : sign-off limits of the JAMBU-TXSEG block
# ==============================================================================

kind  = "block"
kit   = "asap7"
cells = 100000                       # size ceiling, twice the 50,000-instance estimate

[limits]
ir_drop_pct = 3.0

[routing]
top_layer        = "M7"              # M8 and M9 belong to the chip-level grid
top_supply_layer = "M7"

# ------------------------------------------------------------------------------
# Clocks by mode
# ------------------------------------------------------------------------------

# The forwarded clocks capture only their own lane's data pins, launched by the
# same tx_clk edge, so period jitter is common to both sides of that check.
# The 8 ps on each side is taken out of the +/-30 ps pin window.
[[timing.clock]]
name           = "tx_fclk*"
modes          = ["func"]
period_ns      = 2.409406
uncertainty_ns = [0.008, 0.008]

[[timing.clock]]
name           = "tx_fclk*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.3]
optional       = true

[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 0.888889
uncertainty_ns = [0.008, 0.026667]

[[timing.clock]]
name           = "tx_clk"
modes          = ["func"]
period_ns      = 1.204703
uncertainty_ns = [0.008, 0.036141]

[[timing.clock]]
name           = "hclk"
modes          = ["func"]
period_ns      = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.15]

# ------------------------------------------------------------------------------
# Port budgets by interface
# ------------------------------------------------------------------------------

# East lanes: data and valid switch within 30 ps of their lane's tx_fclk edge.
[[timing.port]]
name       = ["tx_data*", "tx_valid*"]
modes      = ["func"]
output_ns  = [0.030, -0.030]
against    = "pin"
both_edges = true

[[timing.port]]
name      = ["slot_sync"]
modes     = ["func"]
input_pct = [0.0, 45.0]

# West host read interface
[[timing.port]]
name       = ["rdreq_*", "rdrsp_*"]
modes      = ["func"]
input_pct  = [0.0, 65.0]
output_pct = [0.0, 65.0]

# North interfaces
[[timing.port]]
name       = ["desc_*"]
modes      = ["func"]
input_pct  = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name       = ["ack_*"]
modes      = ["func"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name       = ["cpl_*"]
modes      = ["func"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name       = ["h*"]
modes      = ["func"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

# South test ports, and every port while shifting
[[timing.port]]
name       = ["scan_*", "test_mode"]
modes      = ["func"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# ------------------------------------------------------------------------------
# SRAM power for IR analysis
# ------------------------------------------------------------------------------

[power.macro_mw]
fakeram7_256x256   = 4.0
fakeram_256x128    = 2.0
fakeram_256x64     = 1.5
fakeregfile_128x64 = 1.5
fakeram7_256x32    = 1.0

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

# Sustained workload: tx_clk cycles per slot that leaves with four segments
[[goal]]
figure = "bench_slot_cycles"
max    = 36.0

# slot_sync at the pin to the first header word at the pins, worst run
[[goal]]
figure = "bench_max_slot_sync_latency_cycles"
max    = 4.0

# Outline fixed at RTL freeze: die of 144.288 x 229.500 um, 1.6:1 tall
[[goal]]
figure = "die_area_um2"
max    = 33114.1

[[goal]]
figure = "die_aspect"
value  = "die_height_um / die_width_um"
min    = 1.58
max    = 1.62
