include = ["signoff/sfe_port.limits.toml", "signoff/sfe_port.common.toml"]
design = "build/eco/err_count/sfe_port.json"

# release 1.1: the partition of release 1.0 with the functional ECO of eco/err_count.patch
[files]
synth = "build/eco/err_count/sfe_port/synth/sfe_port.v"
def = "build/eco/err_count/sfe_port/final/sfe_port.def"
gds = "build/eco/err_count/sfe_port/final/sfe_port.gds"

# The top places the partition without changing its own layout, so the partition keeps its
# pins, their order, its outline, its clock tree and its supply grid on the top metals. The
# four registers that the patch adds join existing clock leaves, which the clock-tree
# comparison counts as new sinks.
[frozen]
start = "build/sfe_port/final/sfe_port.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
except = ["u_rx.bc_was_open$_DFF_PN0_", "u_rx.data_was_open$_DFF_PN0_", "u_rx.was_ebf$_DFF_PN0_", "u_rx.was_sbf$_DFF_PN0_"]
reason = "functional ECO on the routed partition of release 1.0; the listed registers are the patch's new ones"

# The ECO's own bounds. It adds the patch's 71 cells and 4 registers, and the buffers that its
# repair puts on the new wires (47 in run eco-1), and removes the old ERR_COUNT cone (44 cells);
# no start cell is resized or moved. Besides the 171 nets that it routes again, the router
# re-wires the neighbours that it crosses (791 nets in all in eco-1); the bound keeps that under
# 3% of the partition's 36,440 nets.
[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_removed"
max = 60

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1000
