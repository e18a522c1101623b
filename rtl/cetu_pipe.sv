module cetu_pipe #(
  parameter int WIDTH = 8,
  parameter int STAGES = 1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic out_valid,
  output logic [WIDTH-1:0] out_data
);

  logic [STAGES-1:0] valid_q;
  logic [STAGES-1:0][WIDTH-1:0] data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
      data_q <= '0;
    end else begin
      valid_q[0] <= in_valid;
      data_q[0] <= in_data;
      for (int i = 1; i < STAGES; i++) begin
        valid_q[i] <= valid_q[i-1];
        data_q[i] <= data_q[i-1];
      end
    end
  end

  assign out_valid = valid_q[STAGES-1];
  assign out_data = data_q[STAGES-1];

endmodule
