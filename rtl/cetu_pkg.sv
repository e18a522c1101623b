package cetu_pkg;

  localparam int STAMP_BITS = 40;
  localparam int LOW_BITS = 27;
  localparam int LINKS = 4;
  localparam int DOMAINS = 16;

  // ID[5:4], raised by a change of the metal layers alone
  localparam logic [1:0] METAL_REVISION = 2'd0;

  // link states
  localparam logic [1:0] LINK_DISABLED = 2'd0;
  localparam logic [1:0] LINK_INIT1 = 2'd1;
  localparam logic [1:0] LINK_INIT2 = 2'd2;
  localparam logic [1:0] LINK_RUN = 2'd3;

  // flit types
  localparam logic [3:0] FLIT_RECORD = 4'hA;
  localparam logic [3:0] FLIT_BOUND = 4'hB;
  localparam logic [3:0] FLIT_INIT1 = 4'hC;
  localparam logic [3:0] FLIT_INIT2 = 4'hD;

  typedef struct packed {
    logic [39:0] stamp;
    logic [3:0] domain;
    logic polarity;
    logic [31:0] bnd;
  } record_t;

  // serial-number order modulo 2^40
  function automatic logic stamp_before(input logic [39:0] a, input logic [39:0] b);
    logic [39:0] diff;
    diff = a - b;
    return diff[39];
  endfunction

  // crc-16/ccitt-false, msb first
  function automatic logic [15:0] crc16_step16(input logic [15:0] crc, input logic [15:0] data);
    logic [15:0] next;
    next = crc;
    for (int i = 15; i >= 0; i--) begin
      if (next[15] ^ data[i])
        next = {next[14:0], 1'b0} ^ 16'h1021;
      else
        next = {next[14:0], 1'b0};
    end
    return next;
  endfunction

  function automatic logic [15:0] crc16_step32(input logic [15:0] crc, input logic [31:0] data);
    return crc16_step16(crc16_step16(crc, data[31:16]), data[15:0]);
  endfunction

endpackage
