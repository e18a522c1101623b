/^  assign release_now = replay_en/i\
  logic released_once;\
  logic [39:0] last_released;\
  logic [3:0] older;\
\
  always_comb\
    for (int i = 0; i < 4; i++)\
      older[i] = released_once && stamp_before(head_stamp[i], last_released);\
\
  always_ff @(posedge clk or negedge rst_n)\
    if (!rst_n)\
      released_once <= 1'b0;\
    else if (release_now)\
      released_once <= 1'b1;\
\
  always_ff @(posedge clk)\
    for (int i = 0; i < 4; i++)\
      if (release_now && winner[i] && !older[i])\
        last_released <= head_stamp[i];\

s/^  assign release_now = replay_en \(.*\);$/  assign release_now = replay_en \1 \&\& !(|(winner \& older));/
