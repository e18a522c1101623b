s/assign release_now = replay_en \&\& /assign release_now = 1'b1 \&\& /
