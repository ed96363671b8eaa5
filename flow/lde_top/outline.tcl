# Outline from the partitions, with the west zone sized for the top's own cells

set partition_master [[ord::get_db] findMaster lde_vote]
set partition_width [ord::dbu_to_microns [$partition_master getWidth]]
set partition_height [ord::dbu_to_microns [$partition_master getHeight]]
set partition_count 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $partition_master} {
    incr partition_count
  }
}

# The partition's width leaves a channel that completes a whole number of
# TopMetal1 pitches, so that the partitions' supply columns share one grid.
set partition_channel [expr {ceil($partition_width / $topmetal1_pitch) * $topmetal1_pitch - $partition_width}]
if {$partition_channel > 30.0} {
  error "partition width $partition_width leaves a channel of $partition_channel um"
}

set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]
set core_height [expr {ceil((2 * $bus_strip_height + $partition_height + $north_strip_height) / $row_height) * $row_height}]
set row_length [expr {$partition_count * $partition_width + ($partition_count - 1) * $partition_channel}]

# The west zone takes the top's own cells and the line buffer at the
# starting utilization. The strips and the east zone are left for the
# partition stages, the line output and repair.
set own_area [expr {$cell_area + $macro_area - $partition_count * $partition_width * $partition_height}]
set west_zone_width [expr {ceil($own_area / $utilization / $core_height / $site_width) * $site_width}]
set core_width [expr {$west_zone_width + $row_length + $east_zone_width}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "West zone %.1f um for %.0f um2 of own cells and line buffer" $west_zone_width $own_area]
