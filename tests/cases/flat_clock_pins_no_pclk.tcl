array set cetu_clock_pin {clk_base {0.0689 0.0761}}
