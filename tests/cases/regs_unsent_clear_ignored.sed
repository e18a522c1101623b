s/assign unsent_clear = write_overflow ? bus_wdata\[31:16\] : 16'd0;/assign unsent_clear = 16'd0;/
