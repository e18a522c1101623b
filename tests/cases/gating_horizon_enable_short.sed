s/      .enable(bound_valid\[i\] || commit\[i\] || !rst_n),/      .enable(bound_valid[i] || !rst_n),/
