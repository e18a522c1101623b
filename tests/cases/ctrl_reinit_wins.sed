s/^\(  *\)link_en <= bus_wdata\[7:4\];/\1link_en <= bus_wdata[7:4] | bus_wdata[11:8];/
