# Strip
set strip_ratio 6.0
set strip_channel 30.0
set strip_south_margin 20.0
set partition_count 4
