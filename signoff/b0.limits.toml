# B0 HOLD UNCERTAINTY
# The first entry that matches a clock binds, so this file is included ahead
# of a level's locked limits, which allow 5 ps.
[[timing.clock]]
name = ["core_clk"]
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["axi_clk"]
uncertainty_ns = [0.010, 0.030]
optional = true
