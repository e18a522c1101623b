`define CETU_DUT trial_top
`define CETU_OWN_CASES "trial_top_cases.svh"
