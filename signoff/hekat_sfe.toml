include = "signoff/hekat_sfe.limits.toml"
design = "designs/hekat_sfe.json"
patience = 4

[files]
synth = "build/hekat_sfe/synth/hekat_sfe.v"
def = "build/hekat_sfe/final/hekat_sfe.def"
gds = "build/hekat_sfe/final/hekat_sfe.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "sfe_port"
lef = "build/sfe_port/views/sfe_port.lef"
gds = "build/sfe_port/final/sfe_port.gds"
lib = { slow = "build/sfe_port/views/sfe_port_slow.lib", typical = "build/sfe_port/views/sfe_port_typ.lib", fast = "build/sfe_port/views/sfe_port_fast.lib" }
report = "build/signoff/sfe_port/report.json"

[[mode]]
name = "func"
sdc = ["constraints/hekat_sfe.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hekat_sfe_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched after the floorplan"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous resets, released through sfe_reset_sync in their own domains"
