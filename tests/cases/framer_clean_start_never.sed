s/^      head_clean_next\[write_slot\] = written_in_run && write_distance\[39:27\] != 13'd0;$/      head_clean_next[write_slot] = 1'b0;/
