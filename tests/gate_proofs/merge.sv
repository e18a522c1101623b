module merge_gate_props (
  input  logic [3:0] may_pop,
  input  logic [3:0] pop
);

  // the record gates of each link queue take this as an input assumption
  (* keep *) logic assert_pop_within_may_pop;

  assign assert_pop_within_may_pop = (pop & ~may_pop) == 4'b0000;

endmodule

bind cetu_merge merge_gate_props u_gate_props (.*);
