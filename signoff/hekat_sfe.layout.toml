design = "designs/hekat_sfe.json"

[files]
synth = "build/hekat_sfe/synth/hekat_sfe.v"
def = "build/hekat_sfe/final/hekat_sfe.def"
gds = "build/hekat_sfe/final/hekat_sfe.gds"

# the routed partition's views; an early run may point at the placed ones
[vars]
port_views = "build/sfe_port/views"

[[macro]]
name = "sfe_port"
lef = "$port_views/sfe_port.lef"
gds = "build/sfe_port/final/sfe_port.gds"
lib = { slow = "$port_views/sfe_port_slow.lib", typical = "$port_views/sfe_port_typ.lib", fast = "$port_views/sfe_port_fast.lib" }
report = "build/signoff/sfe_port/report.json"

# Power and drop at the specification's peak load, over the peak run's steady window. Each
# partition is a load at its supply pins with the power of the partition's own sign-off run
# on that run (power_mw at the typical corner, as u_port0, the copy whose lane outputs toggle
# most); its Liberty view carries no power.
[power]
workload = "test=peak,runs=3"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"
macro_mw.sfe_port = 35.209
