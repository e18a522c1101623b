# finding: 1 registers of u_regs.bus_rdata out of reach of every read pool
s/^\( *- u_regs\.bus_rdata\\\[0\\\]\$_DFFE_PP_ sg13g2_sdfrbpq_1 + PLACED ( \)[0-9]* /\1100000 /
