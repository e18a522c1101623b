s/assign link_reinit = write_ctrl ? bus_wdata\[11:8\] : 4'd0;/assign link_reinit = write_ctrl ? bus_wdata[11:8] \& bus_wdata[7:4] : 4'd0;/
