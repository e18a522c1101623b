s/assign rx_lost_clear\[n\] = write_link_status\[n\] \&\& bus_wdata\[6\];/assign rx_lost_clear[n] = 1'b0;/
