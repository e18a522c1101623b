s/^        horizon_q <= commit_stamp\[i\];$/        horizon_q <= i == 0 ? commit_stamp[i] \& ~40'h4 : commit_stamp[i];/
