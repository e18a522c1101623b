# finding: spare spare_regs_nor4_1_1 lies
s/^\( *- spare_regs_nor4_1_1 sg13g2_nor4_1 + FIXED ( \)[0-9]* /\1100000 /
