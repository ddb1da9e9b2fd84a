include = "signoff/sfe_port.limits.toml"
design = "designs/sfe_port.json"
patience = 3

[files]
synth = "build/sfe_port/synth/sfe_port.v"
def = "build/sfe_port/final/sfe_port.def"
gds = "build/sfe_port/final/sfe_port.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/sfe_port.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sfe_port_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched after the floorplan"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the partition receives the core reset already synchronized at the top; it is asserted asynchronously"
