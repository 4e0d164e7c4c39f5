# LEF abstract with fr_data[0] and rx_in_data[0] traded, so each pin sits on the other's edge and layer
s/^\(  \(PIN\|END\) \)fr_data\[0\]$/\1views_swap/
s/^\(  \(PIN\|END\) \)rx_in_data\[0\]$/\1fr_data[0]/
s/^\(  \(PIN\|END\) \)views_swap$/\1rx_in_data[0]/
