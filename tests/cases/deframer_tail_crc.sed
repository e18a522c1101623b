s/assign tail_match = tail_crc == flit\[15:0\];/assign tail_match = tail_crc == (flit[15:0] ^ 16'h0001);/
