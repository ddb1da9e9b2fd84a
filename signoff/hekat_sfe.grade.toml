design = "designs/hekat_sfe.json"

[[mode]]
name = "func"
sdc = ["constraints/hekat_sfe.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hekat_sfe_shift.sdc"]

[[macro]]
name = "sfe_port"
lef = "$port_views/sfe_port.lef"
gds = "build/sfe_port/final/sfe_port.gds"
lib = { slow = "$port_views/sfe_port_slow.lib", typical = "$port_views/sfe_port_typ.lib", fast = "$port_views/sfe_port_fast.lib" }
report = "build/signoff/sfe_port/report.json"

# Power and drop at the specification's peak load, over the peak run's steady window. Each
# partition is a load at its supply pins with the power of this grade's partition run on that
# run (power_mw at the typical corner, as u_port0, the copy whose lane outputs toggle most);
# its Liberty view carries no power.
[power]
workload = "test=peak,runs=3"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"
macro_mw.sfe_port = 36.074
