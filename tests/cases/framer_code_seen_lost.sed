s/code_seen <= 1'b1;/code_seen <= 1'b0;/
