/^      if (buffer_write) begin$/{
N
s/^      if (buffer_write) begin\(\n        last_high <= rec\.stamp\[39:27\];\)$/      if (1'b1) begin\1/
}
