s/end else if (link_state != LINK_RUN) begin/end else if (1'b0) begin/
