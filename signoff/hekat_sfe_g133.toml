include = ["signoff/hekat_sfe_g133.limits.toml", "signoff/hekat_sfe.common.toml", "signoff/hekat_sfe.layout.toml"]
design = "designs/hekat_sfe_g133.json"

[[mode]]
name = "func"
sdc = ["constraints/hekat_sfe_g133.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hekat_sfe_shift.sdc"]

[[macro]]
name = "sfe_port"
lef = "$port_views/sfe_port.lef"
gds = "build/sfe_port/final/sfe_port.gds"
lib = { slow = "$port_views/sfe_port_slow.lib", typical = "$port_views/sfe_port_typ.lib", fast = "$port_views/sfe_port_fast.lib" }
report = "build/signoff/sfe_port_g133/report.json"

# Power and drop at the specification's peak load, over the peak run's steady window. Each
# partition is a load at its supply pins with the power of this grade's partition run on that
# run (power_mw at the typical corner, as u_port0, the copy whose lane outputs toggle most);
# its Liberty view carries no power.
[power]
workload = "test=peak,runs=3"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"
macro_mw.sfe_port = 38.903

# the kit's extra rules are left to the partitions' own runs, as at a release; over 50,000
# cells and 9 mm2 they would add about an hour to each run of the top. signoff/hekat_sfe_drc.toml
# checks the merged top GDS with them.
[decks]
extra_rules = false

# Power at the grade's peak: release 1.3's 193.03 mW scaled by the clock (205.9 mW) and about
# 4% for the repairs of the faster clock.
[[goal]]
figure = "power_mw"
max = 215.0

# Cell area and count: release 1.3's layouts with the repairs that the faster clock calls for,
# about 7% over 1.3's figures; both grades are signed off on the same layouts.
[[goal]]
figure = "cell_area_um2"
max = 1230000

[[goal]]
figure = "placed_cells"
max = 50000

# Slack kept in hand at sign-off, so that the partition's views stay valid for the top's
# timing without repairs aimed at the flow's pessimism.
[[goal]]
figure = "setup_slack_ns"
min = 0.1

[[goal]]
figure = "hold_slack_ns"
min = 0.05
