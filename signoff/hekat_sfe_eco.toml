include = ["signoff/hekat_sfe.limits.toml", "signoff/hekat_sfe.common.toml"]
design = "build/eco/err_count/hekat_sfe.json"

# release 1.1: the top of release 1.0 with the ECO'd partitions
[files]
synth = "build/eco/err_count/hekat_sfe/synth/hekat_sfe.v"
def = "build/eco/err_count/hekat_sfe/final/hekat_sfe.def"
gds = "build/eco/err_count/hekat_sfe/final/hekat_sfe.gds"

[vars]
port_views = "build/eco/err_count/sfe_port/views"

[[macro]]
name = "sfe_port"
lef = "$port_views/sfe_port.lef"
gds = "build/eco/err_count/sfe_port/final/sfe_port.gds"
lib = { slow = "$port_views/sfe_port_slow.lib", typical = "$port_views/sfe_port_typ.lib", fast = "$port_views/sfe_port_fast.lib" }
report = "build/signoff/sfe_port_eco/report.json"

# the top's own layout is that of release 1.0, cell for cell and wire for wire
[frozen]
start = "build/hekat_sfe/final/hekat_sfe.def"
keep = ["ports", "netlist", "clock_tree", "logic", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "the partitions change inside their outlines only"

# power and drop at peak load as for release 1.0, with the ECO'd partition's own power (run eco-1)
[power]
workload = "test=peak"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"
macro_mw.sfe_port = 37.78

# the top's own layout does not change at all
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0
