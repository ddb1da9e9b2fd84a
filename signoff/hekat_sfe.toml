include = ["signoff/hekat_sfe.limits.toml", "signoff/hekat_sfe.common.toml", "signoff/hekat_sfe.layout.toml", "signoff/hekat_sfe.grade.toml"]

# the kit's extra rules are left to the partitions' own runs, as at a release; over 50,000
# cells and 9 mm2 they would add about an hour to each run of the top. signoff/hekat_sfe_drc.toml
# checks the merged top GDS with them.
[decks]
extra_rules = false

# Power at peak on the layouts closed at 7.5 ns: release 1.3's 193.03 mW and about 5% for
# the repairs of the faster clock.
[[goal]]
figure = "power_mw"
max = 203.0

# Cell area and count: release 1.3's layouts with the repairs that the faster clock calls for,
# about 7% over 1.3's figures; both grades are signed off on the same layouts.
[[goal]]
figure = "cell_area_um2"
max = 1230000

[[goal]]
figure = "placed_cells"
max = 50000

# Slack kept in hand at sign-off, so that the partition's views stay valid for the top's
# timing without repairs aimed at the flow's pessimism, as in the partition.
[[goal]]
figure = "setup_slack_ns"
min = 0.1

[[goal]]
figure = "hold_slack_ns"
min = 0.05
