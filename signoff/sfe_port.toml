include = ["signoff/sfe_port.limits.toml", "signoff/sfe_port.common.toml"]
design = "designs/sfe_port.json"

[files]
synth = "build/sfe_port/synth/sfe_port.v"
def = "build/sfe_port/final/sfe_port.def"
gds = "build/sfe_port/final/sfe_port.gds"
