# Top width from the row of tiles

# The tile row spans the core from edge to edge, so that no channel beside a tile is wider than
# the gap between tiles. The snapshot SRAMs stand above the end tiles.
set tile [[ord::get_db] findMaster rxbf_tile]
set tile_width [expr {double([$tile getWidth]) / $dbu}]
set tile_height [expr {double([$tile getHeight]) / $dbu}]
set gap $::env(RXBF_TILE_GAP)
set width [expr {8 * $tile_width + 7 * $gap}]

# Require the south strip, tiles, coefficient channel and north region at the least
set ::env(RXBF_MIN_CORE_ROWS) [expr {int(ceil(($::env(RXBF_STRIP) + $tile_height + $::env(RXBF_CHANNEL) + $::env(RXBF_NORTH)) / 0.27))}]
puts [format "size: tile %.3f x %.3f um, %.1f um gaps, core width %.3f um" $tile_width $tile_height $gap $width]
