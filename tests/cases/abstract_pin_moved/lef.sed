# flush_data[101] of the slice's abstract one M4 track (0.096 um) north of its place in the GDS
/^  PIN flush_data\[101\]$/,/^  END flush_data\[101\]$/ s/RECT  219\.858 35\.136 219\.942 35\.16 ;/RECT  219.858 35.232 219.942 35.256 ;/
