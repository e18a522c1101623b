s/end else if (grant_waits && queue_empty) begin/end else if (1'b0) begin/
