/\$var wire 1 [^ ]* gated_clk \$end/s/gated_clk/gated_out/
