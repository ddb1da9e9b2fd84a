include = ["signoff/sfe_port.limits.toml", "signoff/sfe_port.common.toml"]
design = "designs/sfe_port.json"

[files]
synth = "build/sfe_port/synth/sfe_port.v"
def = "build/sfe_port/final/sfe_port.def"
gds = "build/sfe_port/final/sfe_port.gds"

# Goals of release 1.2, the buffering recovered on the function, floorplan and grid of 1.1
# (1.1 figures of run eco-1: 37.78 mW, 659,084 um2, 36,020 cells, +0.116 and +0.098 ns).
# Power and area: the repeaters that the trees and repairs added beyond what fanout, length
# and slack need (records cells-1 and cells-2).
[[goal]]
figure = "power_mw"
max = 36.5

[[goal]]
figure = "cell_area_um2"
max = 645000

[[goal]]
figure = "placed_cells"
max = 34000

# Slack kept in hand at sign-off, so that the partition's views stay valid for the top's
# timing without repairs aimed at the flow's pessimism.
[[goal]]
figure = "setup_slack_ns"
min = 0.1

[[goal]]
figure = "hold_slack_ns"
min = 0.05
