[files]
synth = "build/hekat_sfe/synth/hekat_sfe.v"
def = "build/hekat_sfe/final/hekat_sfe.def"
gds = "build/hekat_sfe/final/hekat_sfe.gds"

# the routed partition's views; an early run may point at the placed ones
[vars]
port_views = "build/sfe_port/views"
