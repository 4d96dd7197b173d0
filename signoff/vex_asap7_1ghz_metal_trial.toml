include = "signoff/vex_asap7_1ghz.limits.toml"
name = "vex_asap7_1ghz_metal_$change"
design = "designs/vex_asap7_1ghz.json"

[vars]
change = "trial_rev23"

[files]
synth = "build/vex_asap7_1ghz/metal_$change/synth/vex_asap7_1ghz.v"
def = "build/vex_asap7_1ghz/metal_$change/final.def"
gds = "build/vex_asap7_1ghz/metal_$change/final.gds"

[frozen]
start = "build/vex_asap7_1ghz/final.def"
keep = ["ports", "pins", "outline", "base_layers"]
layers = ["V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "a metal-only change routes its nets again on the signal layers, below the supply grid, whose layers stay as released"

[[mode]]
name = "func"
sdc = ["constraints/vex_asap7_1ghz_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vex_asap7_1ghz_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL holds the scan ports with scan_out tied low"

[[allow]]
what = "unread_input"
names = ["issue_op[37]", "issue_op[38]", "issue_op[39]", "issue_op[40]", "issue_op[41]", "issue_op[42]", "issue_op[43]", "issue_op[44]", "issue_op[45]", "issue_op[46]", "issue_op[47]", "issue_op[48]", "issue_op[49]", "issue_op[50]", "issue_op[51]", "issue_op[52]", "issue_op[53]", "issue_op[54]", "issue_op[55]", "issue_op[56]", "issue_op[57]", "issue_op[58]", "issue_op[59]", "issue_op[60]", "issue_op[61]", "issue_op[62]", "issue_op[63]"]
reason = "bits [63:37] of the operation encoding are reserved and ignored, as the interface description states"

[power]
# the feed points of signoff/vex_asap7_1ghz.toml, since a metal-only change leaves the grid as released
sources.VDD = [["M9", 17.280, 17.280], ["M9", 17.280, 38.880], ["M9", 17.280, 60.480], ["M9", 17.280, 82.080], ["M9", 38.880, 17.280], ["M9", 38.880, 38.880], ["M9", 38.880, 60.480], ["M9", 38.880, 82.080], ["M9", 60.480, 17.280], ["M9", 60.480, 38.880], ["M9", 82.080, 17.280], ["M9", 82.080, 38.880]]
sources.VSS = [["M9", 6.480, 6.480], ["M9", 6.480, 28.080], ["M9", 6.480, 49.680], ["M9", 6.480, 71.280], ["M9", 6.480, 92.880], ["M9", 28.080, 6.480], ["M9", 28.080, 28.080], ["M9", 28.080, 49.680], ["M9", 28.080, 71.280], ["M9", 28.080, 92.880], ["M9", 49.680, 6.480], ["M9", 49.680, 28.080], ["M9", 49.680, 49.680], ["M9", 71.280, 6.480], ["M9", 71.280, 28.080], ["M9", 92.880, 6.480], ["M9", 92.880, 28.080]]
