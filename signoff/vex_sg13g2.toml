include = "signoff/vex_sg13g2.limits.toml"
design = "designs/vex_sg13g2.json"

[files]
synth = "build/vex_sg13g2/synth/vex_sg13g2.v"
def = "build/vex_sg13g2/final.def"
gds = "build/vex_sg13g2/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vex_sg13g2_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vex_sg13g2_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL holds the scan ports with scan_out tied low"

[power]
mode = "func"
workload = "test=workload"
from_ns = "full_load_start_ns"
to_ns = "full_load_end_ns"
