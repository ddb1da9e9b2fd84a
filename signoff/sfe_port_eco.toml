include = ["signoff/sfe_port.limits.toml", "signoff/sfe_port.common.toml"]
design = "build/eco/err_count/sfe_port.json"

# release 1.1: the partition of release 1.0 with the functional ECO of eco/err_count.patch
[files]
synth = "build/eco/err_count/sfe_port/synth/sfe_port.v"
def = "build/eco/err_count/sfe_port/final/sfe_port.def"
gds = "build/eco/err_count/sfe_port/final/sfe_port.gds"

# The top places the partition without changing its own layout, so the partition keeps its
# pins, their order, its outline, its clock tree and its supply grid on the top metals.
[frozen]
start = "build/sfe_port/final/sfe_port.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "functional ECO on the routed partition of release 1.0"
