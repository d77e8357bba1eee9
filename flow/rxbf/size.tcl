# Top width from the row of tiles and the snapshot SRAMs at both ends

set tile [[ord::get_db] findMaster rxbf_tile]
set snapshot [[ord::get_db] findMaster fakeram_256x128]
set tile_width [expr {double([$tile getWidth]) / $dbu}]
set tile_height [expr {double([$tile getHeight]) / $dbu}]
set sram_width [expr {double([$snapshot getWidth]) / $dbu}]
set sram_height [expr {double([$snapshot getHeight]) / $dbu}]
set gap $::env(RXBF_TILE_GAP)
set row_width [expr {8 * $tile_width + 7 * $gap}]
set width [expr {$row_width + 2 * ($sram_width + $gap)}]

# Require the south strip, tiles, coefficient channel and north region at the least
set ::env(RXBF_MIN_CORE_ROWS) [expr {int(ceil(($::env(RXBF_STRIP) + $tile_height + $::env(RXBF_CHANNEL) + $::env(RXBF_NORTH)) / 0.27))}]
puts [format "size: tile %.3f x %.3f um, row of tiles %.3f um, core width %.3f um" $tile_width $tile_height $row_width $width]
