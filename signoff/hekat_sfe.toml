include = ["signoff/hekat_sfe.limits.toml", "signoff/hekat_sfe.common.toml", "signoff/hekat_sfe.layout.toml"]

# the kit's extra rules are left to the partitions' own runs, as at a release; over 50,000
# cells and 9 mm2 they would add about an hour to each run of the top. signoff/hekat_sfe_drc.toml
# checks the merged top GDS with them.
[decks]
extra_rules = false

# Goals of release 1.2, the buffering recovered on the function, floorplan and grid of 1.1
# (1.1 figures of run eco-1: 209.36 mW, 1,226,790 um2, 53,066 cells, +0.180 and +0.053 ns).
# Power and area: the repeaters that the trees and repairs added beyond what fanout, length
# and slack need (records cells-1 and cells-2).
[[goal]]
figure = "power_mw"
max = 200.0

[[goal]]
figure = "cell_area_um2"
max = 1150000

[[goal]]
figure = "placed_cells"
max = 46000

# Slack kept in hand at sign-off, as in the partition.
[[goal]]
figure = "setup_slack_ns"
min = 0.1

[[goal]]
figure = "hold_slack_ns"
min = 0.05
