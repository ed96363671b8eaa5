# Core from the cell and bank area at the starting utilization

# The width is rounded so that a partition and one channel span a whole
# number of TopMetal1 pitches. The supply columns of all four partitions
# then fall on one grid, which the top continues through its own zones.
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]
set die_width [expr {sqrt($core_area * $aspect_ratio) + 2 * $margin_x}]
set die_width [expr {ceil(($die_width + $partition_channel) / $topmetal1_pitch) * $topmetal1_pitch - $partition_channel}]
set core_width [expr {$die_width - 2 * $margin_x}]
set core_height [expr {round($core_area / $core_width / $row_height) * $row_height}]
set die_height [expr {$core_height + 2 * $margin_y}]
