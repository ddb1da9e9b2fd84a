include = ["signoff/sfe_port.limits.toml", "signoff/sfe_port.common.toml"]
design = "designs/sfe_port.json"

[files]
synth = "build/sfe_port/synth/sfe_port.v"
def = "build/sfe_port/final/sfe_port.def"
gds = "build/sfe_port/final/sfe_port.gds"

[[mode]]
name = "func"
sdc = ["constraints/sfe_port.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sfe_port_shift.sdc"]

# the top's lane budget and its strip buffer (constraints manual)
[[timing.port]]
name = ["lane_*"]
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

# Power at peak on the layouts closed at 7.5 ns: release 1.3's 35.21 mW and about 5% for
# the repairs of the faster clock.
[[goal]]
figure = "power_mw"
max = 37.0

# Cell area and count: release 1.3's layouts with the repairs that the faster clock calls for,
# about 7% over 1.3's figures; both grades are signed off on the same layouts.
[[goal]]
figure = "cell_area_um2"
max = 650000

[[goal]]
figure = "placed_cells"
max = 37000

# Slack kept in hand at sign-off, so that the partition's views stay valid for the top's
# timing without repairs aimed at the flow's pessimism.
[[goal]]
figure = "setup_slack_ns"
min = 0.1

[[goal]]
figure = "hold_slack_ns"
min = 0.05
