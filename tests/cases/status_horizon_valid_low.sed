/3'd0: link_value = /s/horizon_valid\[link_index\]/1'b0/
