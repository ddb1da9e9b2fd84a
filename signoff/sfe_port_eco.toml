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
