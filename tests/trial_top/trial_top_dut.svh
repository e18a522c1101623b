`define CETU_DUT trial_top
