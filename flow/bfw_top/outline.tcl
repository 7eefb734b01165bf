# Strip outline from the partitions: one row of five with channels, a band above and below
set slice [[ord::get_db] findMaster qr_slice]
set vector [[ord::get_db] findMaster vector_partition]
set slice_width [microns [$slice getWidth]]
set vector_width [microns [$vector getWidth]]
set partition_height [microns [expr {max([$slice getHeight], [$vector getHeight])}]]

set core_width [expr {4 * $slice_width + $vector_width + 4 * $channel_width}]
set core_height [expr {$south_band + $partition_height + $north_band}]
set core_sites [expr {int(ceil($core_width / 0.054))}]
set core_rows [expr {int(ceil($core_height / 0.27))}]
