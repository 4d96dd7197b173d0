include = "signoff/vex_sg13g2.limits.toml"
name = "vex_sg13g2_metal_$change"
design = "designs/vex_sg13g2.json"

[vars]
change = "trial_rev23"

[files]
synth = "build/vex_sg13g2/metal_$change/synth/vex_sg13g2.v"
def = "build/vex_sg13g2/metal_$change/final.def"
gds = "build/vex_sg13g2/metal_$change/final.gds"

[frozen]
start = "build/vex_sg13g2/final.def"
keep = ["ports", "pins", "outline", "base_layers"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a metal-only change routes its nets again on the signal layers, below the supply grid, whose layers stay as released"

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

[[allow]]
what = "unread_input"
names = ["issue_op[37]", "issue_op[38]", "issue_op[39]", "issue_op[40]", "issue_op[41]", "issue_op[42]", "issue_op[43]", "issue_op[44]", "issue_op[45]", "issue_op[46]", "issue_op[47]", "issue_op[48]", "issue_op[49]", "issue_op[50]", "issue_op[51]", "issue_op[52]", "issue_op[53]", "issue_op[54]", "issue_op[55]", "issue_op[56]", "issue_op[57]", "issue_op[58]", "issue_op[59]", "issue_op[60]", "issue_op[61]", "issue_op[62]", "issue_op[63]"]
reason = "bits [63:37] of the operation encoding are reserved and ignored, as the interface description states"

[power]
# the feed points of signoff/vex_sg13g2.toml, since a metal-only change leaves the grid as released
sources.VDD = [["TopMetal1", 59.080, 37.800], ["TopMetal1", 59.080, 113.400], ["TopMetal1", 59.080, 189.000], ["TopMetal1", 59.080, 264.600], ["TopMetal1", 59.080, 340.200], ["TopMetal1", 59.080, 415.800], ["TopMetal1", 59.080, 491.400], ["TopMetal1", 59.080, 567.000], ["TopMetal1", 59.080, 642.600], ["TopMetal1", 59.080, 718.200], ["TopMetal1", 134.680, 37.800], ["TopMetal1", 134.680, 113.400], ["TopMetal1", 134.680, 189.000], ["TopMetal1", 134.680, 264.600], ["TopMetal1", 134.680, 340.200], ["TopMetal1", 134.680, 415.800], ["TopMetal1", 134.680, 491.400], ["TopMetal1", 134.680, 567.000], ["TopMetal1", 134.680, 642.600], ["TopMetal1", 134.680, 718.200], ["TopMetal1", 210.280, 37.800], ["TopMetal1", 210.280, 113.400], ["TopMetal1", 210.280, 189.000], ["TopMetal1", 210.280, 264.600], ["TopMetal1", 210.280, 340.200], ["TopMetal1", 210.280, 415.800], ["TopMetal1", 210.280, 491.400], ["TopMetal1", 210.280, 567.000], ["TopMetal1", 210.280, 642.600], ["TopMetal1", 210.280, 718.200], ["TopMetal1", 285.880, 37.800], ["TopMetal1", 285.880, 113.400], ["TopMetal1", 285.880, 189.000], ["TopMetal1", 285.880, 264.600], ["TopMetal1", 285.880, 340.200], ["TopMetal1", 285.880, 415.800], ["TopMetal1", 285.880, 491.400], ["TopMetal1", 285.880, 567.000], ["TopMetal1", 285.880, 642.600], ["TopMetal1", 285.880, 718.200], ["TopMetal1", 361.480, 37.800], ["TopMetal1", 361.480, 113.400], ["TopMetal1", 361.480, 189.000], ["TopMetal1", 361.480, 264.600], ["TopMetal1", 361.480, 340.200], ["TopMetal1", 361.480, 415.800], ["TopMetal1", 361.480, 491.400], ["TopMetal1", 361.480, 567.000], ["TopMetal1", 361.480, 642.600], ["TopMetal1", 361.480, 718.200], ["TopMetal1", 437.080, 37.800], ["TopMetal1", 437.080, 113.400], ["TopMetal1", 437.080, 189.000], ["TopMetal1", 437.080, 264.600], ["TopMetal1", 437.080, 340.200], ["TopMetal1", 437.080, 415.800], ["TopMetal1", 437.080, 491.400], ["TopMetal1", 437.080, 567.000], ["TopMetal1", 437.080, 642.600], ["TopMetal1", 437.080, 718.200], ["TopMetal1", 512.680, 37.800], ["TopMetal1", 512.680, 113.400], ["TopMetal1", 512.680, 189.000], ["TopMetal1", 512.680, 264.600], ["TopMetal1", 512.680, 340.200], ["TopMetal1", 512.680, 415.800], ["TopMetal1", 512.680, 491.400], ["TopMetal1", 512.680, 567.000], ["TopMetal1", 512.680, 642.600], ["TopMetal1", 512.680, 718.200], ["TopMetal1", 588.280, 37.800], ["TopMetal1", 588.280, 113.400], ["TopMetal1", 588.280, 189.000], ["TopMetal1", 588.280, 264.600], ["TopMetal1", 588.280, 340.200], ["TopMetal1", 588.280, 415.800], ["TopMetal1", 588.280, 491.400], ["TopMetal1", 588.280, 567.000], ["TopMetal1", 588.280, 642.600], ["TopMetal1", 588.280, 718.200], ["TopMetal1", 663.880, 37.800], ["TopMetal1", 663.880, 113.400], ["TopMetal1", 663.880, 189.000], ["TopMetal1", 663.880, 264.600], ["TopMetal1", 663.880, 340.200], ["TopMetal1", 663.880, 415.800], ["TopMetal1", 663.880, 491.400], ["TopMetal1", 663.880, 567.000], ["TopMetal1", 663.880, 642.600], ["TopMetal1", 663.880, 718.200], ["TopMetal1", 739.480, 37.800], ["TopMetal1", 739.480, 113.400], ["TopMetal1", 739.480, 189.000], ["TopMetal1", 739.480, 264.600], ["TopMetal1", 739.480, 340.200], ["TopMetal1", 739.480, 415.800], ["TopMetal1", 739.480, 491.400], ["TopMetal1", 739.480, 567.000], ["TopMetal1", 739.480, 642.600], ["TopMetal1", 739.480, 718.200], ["TopMetal1", 815.080, 37.800], ["TopMetal1", 815.080, 113.400], ["TopMetal1", 815.080, 189.000], ["TopMetal1", 815.080, 264.600], ["TopMetal1", 815.080, 340.200], ["TopMetal1", 815.080, 415.800], ["TopMetal1", 815.080, 491.400], ["TopMetal1", 815.080, 567.000], ["TopMetal1", 815.080, 642.600], ["TopMetal1", 815.080, 718.200], ["TopMetal1", 890.680, 37.800], ["TopMetal1", 890.680, 113.400], ["TopMetal1", 890.680, 189.000], ["TopMetal1", 890.680, 264.600], ["TopMetal1", 890.680, 340.200], ["TopMetal1", 966.280, 37.800], ["TopMetal1", 966.280, 113.400], ["TopMetal1", 966.280, 189.000], ["TopMetal1", 966.280, 264.600], ["TopMetal1", 966.280, 340.200], ["TopMetal1", 1041.880, 37.800], ["TopMetal1", 1041.880, 113.400], ["TopMetal1", 1041.880, 189.000], ["TopMetal1", 1041.880, 264.600], ["TopMetal1", 1041.880, 340.200], ["TopMetal1", 1117.480, 37.800], ["TopMetal1", 1117.480, 113.400], ["TopMetal1", 1117.480, 189.000], ["TopMetal1", 1117.480, 264.600], ["TopMetal1", 1117.480, 340.200], ["TopMetal1", 1193.080, 37.800], ["TopMetal1", 1193.080, 113.400], ["TopMetal1", 1193.080, 189.000], ["TopMetal1", 1193.080, 264.600], ["TopMetal1", 1193.080, 340.200], ["TopMetal1", 1268.680, 37.800], ["TopMetal1", 1268.680, 113.400], ["TopMetal1", 1268.680, 189.000], ["TopMetal1", 1268.680, 264.600], ["TopMetal1", 1268.680, 340.200], ["TopMetal1", 1344.280, 37.800], ["TopMetal1", 1344.280, 113.400], ["TopMetal1", 1344.280, 189.000], ["TopMetal1", 1344.280, 264.600], ["TopMetal1", 1344.280, 340.200], ["TopMetal1", 1419.880, 37.800], ["TopMetal1", 1419.880, 113.400], ["TopMetal1", 1419.880, 189.000], ["TopMetal1", 1419.880, 264.600], ["TopMetal1", 1419.880, 340.200], ["TopMetal1", 1495.480, 37.800], ["TopMetal1", 1495.480, 113.400], ["TopMetal1", 1495.480, 189.000], ["TopMetal1", 1495.480, 264.600], ["TopMetal1", 1495.480, 340.200], ["TopMetal1", 1571.080, 37.800], ["TopMetal1", 1571.080, 113.400], ["TopMetal1", 1571.080, 189.000], ["TopMetal1", 1571.080, 264.600], ["TopMetal1", 1571.080, 340.200], ["TopMetal1", 1646.680, 37.800], ["TopMetal1", 1646.680, 113.400], ["TopMetal1", 1646.680, 189.000], ["TopMetal1", 1646.680, 264.600], ["TopMetal1", 1646.680, 340.200]]
sources.VSS = [["TopMetal1", 21.280, 75.600], ["TopMetal1", 21.280, 151.200], ["TopMetal1", 21.280, 226.800], ["TopMetal1", 21.280, 302.400], ["TopMetal1", 21.280, 378.000], ["TopMetal1", 21.280, 453.600], ["TopMetal1", 21.280, 529.200], ["TopMetal1", 21.280, 604.800], ["TopMetal1", 21.280, 680.400], ["TopMetal1", 96.880, 75.600], ["TopMetal1", 96.880, 151.200], ["TopMetal1", 96.880, 226.800], ["TopMetal1", 96.880, 302.400], ["TopMetal1", 96.880, 378.000], ["TopMetal1", 96.880, 453.600], ["TopMetal1", 96.880, 529.200], ["TopMetal1", 96.880, 604.800], ["TopMetal1", 96.880, 680.400], ["TopMetal1", 172.480, 75.600], ["TopMetal1", 172.480, 151.200], ["TopMetal1", 172.480, 226.800], ["TopMetal1", 172.480, 302.400], ["TopMetal1", 172.480, 378.000], ["TopMetal1", 172.480, 453.600], ["TopMetal1", 172.480, 529.200], ["TopMetal1", 172.480, 604.800], ["TopMetal1", 172.480, 680.400], ["TopMetal1", 248.080, 75.600], ["TopMetal1", 248.080, 151.200], ["TopMetal1", 248.080, 226.800], ["TopMetal1", 248.080, 302.400], ["TopMetal1", 248.080, 378.000], ["TopMetal1", 248.080, 453.600], ["TopMetal1", 248.080, 529.200], ["TopMetal1", 248.080, 604.800], ["TopMetal1", 248.080, 680.400], ["TopMetal1", 323.680, 75.600], ["TopMetal1", 323.680, 151.200], ["TopMetal1", 323.680, 226.800], ["TopMetal1", 323.680, 302.400], ["TopMetal1", 323.680, 378.000], ["TopMetal1", 323.680, 453.600], ["TopMetal1", 323.680, 529.200], ["TopMetal1", 323.680, 604.800], ["TopMetal1", 323.680, 680.400], ["TopMetal1", 399.280, 75.600], ["TopMetal1", 399.280, 151.200], ["TopMetal1", 399.280, 226.800], ["TopMetal1", 399.280, 302.400], ["TopMetal1", 399.280, 378.000], ["TopMetal1", 399.280, 453.600], ["TopMetal1", 399.280, 529.200], ["TopMetal1", 399.280, 604.800], ["TopMetal1", 399.280, 680.400], ["TopMetal1", 474.880, 75.600], ["TopMetal1", 474.880, 151.200], ["TopMetal1", 474.880, 226.800], ["TopMetal1", 474.880, 302.400], ["TopMetal1", 474.880, 378.000], ["TopMetal1", 474.880, 453.600], ["TopMetal1", 474.880, 529.200], ["TopMetal1", 474.880, 604.800], ["TopMetal1", 474.880, 680.400], ["TopMetal1", 550.480, 75.600], ["TopMetal1", 550.480, 151.200], ["TopMetal1", 550.480, 226.800], ["TopMetal1", 550.480, 302.400], ["TopMetal1", 550.480, 378.000], ["TopMetal1", 550.480, 453.600], ["TopMetal1", 550.480, 529.200], ["TopMetal1", 550.480, 604.800], ["TopMetal1", 550.480, 680.400], ["TopMetal1", 626.080, 75.600], ["TopMetal1", 626.080, 151.200], ["TopMetal1", 626.080, 226.800], ["TopMetal1", 626.080, 302.400], ["TopMetal1", 626.080, 378.000], ["TopMetal1", 626.080, 453.600], ["TopMetal1", 626.080, 529.200], ["TopMetal1", 626.080, 604.800], ["TopMetal1", 626.080, 680.400], ["TopMetal1", 701.680, 75.600], ["TopMetal1", 701.680, 151.200], ["TopMetal1", 701.680, 226.800], ["TopMetal1", 701.680, 302.400], ["TopMetal1", 701.680, 378.000], ["TopMetal1", 701.680, 453.600], ["TopMetal1", 701.680, 529.200], ["TopMetal1", 701.680, 604.800], ["TopMetal1", 701.680, 680.400], ["TopMetal1", 777.280, 75.600], ["TopMetal1", 777.280, 151.200], ["TopMetal1", 777.280, 226.800], ["TopMetal1", 777.280, 302.400], ["TopMetal1", 777.280, 378.000], ["TopMetal1", 777.280, 453.600], ["TopMetal1", 777.280, 529.200], ["TopMetal1", 777.280, 604.800], ["TopMetal1", 777.280, 680.400], ["TopMetal1", 852.880, 75.600], ["TopMetal1", 852.880, 151.200], ["TopMetal1", 852.880, 226.800], ["TopMetal1", 852.880, 302.400], ["TopMetal1", 928.480, 75.600], ["TopMetal1", 928.480, 151.200], ["TopMetal1", 928.480, 226.800], ["TopMetal1", 928.480, 302.400], ["TopMetal1", 1004.080, 75.600], ["TopMetal1", 1004.080, 151.200], ["TopMetal1", 1004.080, 226.800], ["TopMetal1", 1004.080, 302.400], ["TopMetal1", 1079.680, 75.600], ["TopMetal1", 1079.680, 151.200], ["TopMetal1", 1079.680, 226.800], ["TopMetal1", 1079.680, 302.400], ["TopMetal1", 1155.280, 75.600], ["TopMetal1", 1155.280, 151.200], ["TopMetal1", 1155.280, 226.800], ["TopMetal1", 1155.280, 302.400], ["TopMetal1", 1230.880, 75.600], ["TopMetal1", 1230.880, 151.200], ["TopMetal1", 1230.880, 226.800], ["TopMetal1", 1230.880, 302.400], ["TopMetal1", 1306.480, 75.600], ["TopMetal1", 1306.480, 151.200], ["TopMetal1", 1306.480, 226.800], ["TopMetal1", 1306.480, 302.400], ["TopMetal1", 1382.080, 75.600], ["TopMetal1", 1382.080, 151.200], ["TopMetal1", 1382.080, 226.800], ["TopMetal1", 1382.080, 302.400], ["TopMetal1", 1457.680, 75.600], ["TopMetal1", 1457.680, 151.200], ["TopMetal1", 1457.680, 226.800], ["TopMetal1", 1457.680, 302.400], ["TopMetal1", 1533.280, 75.600], ["TopMetal1", 1533.280, 151.200], ["TopMetal1", 1533.280, 226.800], ["TopMetal1", 1533.280, 302.400], ["TopMetal1", 1608.880, 75.600], ["TopMetal1", 1608.880, 151.200], ["TopMetal1", 1608.880, 226.800], ["TopMetal1", 1608.880, 302.400], ["TopMetal1", 1684.480, 75.600], ["TopMetal1", 1684.480, 151.200], ["TopMetal1", 1684.480, 226.800], ["TopMetal1", 1684.480, 302.400]]
