s/rx_lost <= (rx_lost \& ~rx_lost_clear) | flit_ignored;/rx_lost <= rx_lost \& ~rx_lost_clear;/
