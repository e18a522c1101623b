s/        select_links = select_links | domain_links\[d\];/        select_links = select_links | links_late[d];/
s/^  \/\/ lowest domain of the head mask$/  logic [15:0][3:0] links_late;\n\n  always_ff @(posedge clk) links_late <= domain_links;\n\n  \/\/ lowest domain of the head mask/
