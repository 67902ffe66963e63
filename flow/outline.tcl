set channel_um 10.0
set strip_um 4.05
set edge_um 2.16
set sram_row_um 30.0
set band_um $::env(LMX_BAND_UM)

# die measures of the top that do not scale with a partition
set across_um [expr {3 * $channel_um + 2 * $edge_um}]
set up_um [expr {2 * $edge_um + $strip_um + $band_um + $sram_row_um}]
