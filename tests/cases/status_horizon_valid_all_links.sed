/3'd0: link_value = /s/horizon_valid\[link_index\]/\&horizon_valid/
