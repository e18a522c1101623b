s/_horizon_now\[i\]\[j\] = horizon_valid\[j\] \&\& entry_before/_horizon_now[i][j] = !horizon_valid[j] || entry_before/
