# the layout stages run ahead of the extraction that measures the arrivals at the block's clock pins, so they take
# them as zero. output hold then reads optimistic by the top's clock wire delay, which sign-off times as measured
array set cetu_clock_pin {clk_base {0.0 0.0} pclk {0.0 0.0}}
