s/unsent <= (unsent \& ~unsent_clear) | unsent_set;/unsent <= (unsent \& ~unsent_clear) | unsent_late;/
s/^  \/\/ records issued to no link$/  logic [15:0] unsent_late;\n\n  always_ff @(posedge clk) unsent_late <= unsent_set;\n\n  \/\/ records issued to no link/
