s/    .enable(may_pop || !head_valid),/    .enable(may_pop),/
