# OUTLINE
# Bounding box W x H with W = 2H; the northeast quarter is the compression engine's notch.
# At 50% starting utilization of the L, whose area is 0.75 W H = 1.5 H^2:
#   H = sqrt((cell area + macro area) / 0.75)
# Synthesis of RTL revision 2 (RT_ENTRIES = 8) gave 19,307 um2 of cells. The 14 macros take 9,854 um2
# (4 x 8.36 x 33.6, 8 x 16.72 x 42.0, 2 x 33.25 x 46.8). H is rounded down to 4 rows (1.08 um), so that
# the outline starts at 50% or a little above.
set cell_area 19307.0
set macro_area 9854.0
set row_height 0.27
set site_width 0.054
set height [expr {floor(sqrt(($cell_area + $macro_area) / 0.75) / 1.08) * 1.08}]
set width [expr {2 * $height}]

# Rows start 1.08 um inside the outline and inside the notch walls.
set margin 1.08

# The strip outline widens the notch to the west by 8% of the L: 0.08 x 1.5 H^2 / (H / 2) = 0.24 H.
set strip_width [expr {round(0.24 * $height / $site_width) * $site_width}]
set variant [expr {[info exists ::env(VARIANT)] ? $::env(VARIANT) : "base"}]
switch $variant {
  base { set notch_x [expr {$width / 2}] }
  strip { set notch_x [expr {$width / 2 - $strip_width}] }
  default { error "unknown outline variant $variant" }
}
set notch_y [expr {$height / 2}]

# Macros and kept pins stay west of the strip in both outlines.
set strip_x [expr {$width / 2 - $strip_width}]
