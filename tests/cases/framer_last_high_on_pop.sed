/^      if (buffer_write) begin$/{
N
s/^      if (buffer_write) begin\(\n        last_written <= rec\.stamp;\)$/      if (1'b1) begin\1/
}
