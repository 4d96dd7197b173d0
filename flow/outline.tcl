source $::env(SCRIPTS_DIR)/load.tcl
load_design 1_synth.odb 1_synth.sdc
source [file join [file dirname [info script]] cell_area.tcl]

set block [ord::get_db_block]
set utilization 0.52
lassign [scan_counted_area $block] cell_area flops
set needed [expr {$cell_area / $utilization}]
puts [format "cell area %.1f um2 with %d flops at their scan twins' area, L core needed %.1f um2" \
  $cell_area $flops $needed]

# margins and grid
set margins $::env(CORE_MARGIN)
if {[llength $margins] == 1} {
  set margins [lrepeat 4 $margins]
}
lassign $margins bottom top left right
set site [[lindex [[ord::get_db] getLibs] 0] findSite $::env(PLACE_SITE)]
set unit [$block getDbUnitsPerMicron]
set site_width [expr {double([$site getWidth]) / $unit}]
set row_height [expr {double([$site getHeight]) / $unit}]

# The core of a box W x H is (W - 2 mx)(H - 2 my) less the notch W/2 x H/2, so for
# W = a s and H = b s the core is 3/4 ab s^2 - 2 (a my + b mx) s + 4 mx my.
proc box_scale {a b mx my area} {
  set qa [expr {0.75 * $a * $b}]
  set qb [expr {-2.0 * ($a * $my + $b * $mx)}]
  set qc [expr {4.0 * $mx * $my - $area}]
  expr {(-$qb + sqrt($qb * $qb - 4.0 * $qa * $qc)) / (2.0 * $qa)}
}

if {$::env(PLATFORM) eq "ihp-sg13g2"} {
  # the notch holds the chip's TCM SRAM with a 10 um halo
  read_lef $::env(PLATFORM_DIR)/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef
  set sram [[ord::get_db] findMaster RM_IHPSG13_1P_1024x64_c2_bm_bist]
  set notch_width [expr {double([$sram getWidth]) / $unit + 20.0}]
  set notch_height [expr {double([$sram getHeight]) / $unit + 20.0}]
  set scale [box_scale [expr {2 * $notch_width}] [expr {2 * $notch_height}] $left $bottom $needed]
  if {$scale < 1.0} {
    puts [format "the notch sets the outline: 52%% needs a box %.0f%% the size of the least that holds the SRAM" \
      [expr {100.0 * $scale * $scale}]]
    set scale 1.0
  }
  set width [expr {2 * $notch_width * $scale}]
  set height [expr {2 * $notch_height * $scale}]
} else {
  set width [box_scale 1.0 1.0 $left $bottom $needed]
  set height $width
}

# Round up so that the notch corner and both margins fall on the site and row grid. A
# square box steps by the row height in both directions, which is a whole number of sites.
set step_x $site_width
if {$width == $height} {
  set step_x $row_height
}
set columns [expr {int(ceil(($width / 2 - $left) / $step_x))}]
set rows [expr {int(ceil(($height / 2 - $bottom) / $row_height))}]
set width [expr {2 * ($left + $columns * $step_x)}]
set height [expr {2 * ($bottom + $rows * $row_height)}]
set core [expr {($width - $left - $right) * ($height - $bottom - $top) - $width * $height / 4}]

puts [format "export DIE_AREA = 0 0 %.3f %.3f" $width $height]
puts [format "export CORE_AREA = %.3f %.3f %.3f %.3f" $left $bottom [expr {$width - $right}] [expr {$height - $top}]]
puts [format "L core %.1f um2, utilization %.1f%%, notch %.2f x %.2f um" \
  $core [expr {100.0 * $cell_area / $core}] [expr {$width / 2}] [expr {$height / 2}]]
