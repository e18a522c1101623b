s/^  assign tx_record = buffer_pop;/  assign tx_record = buffer_pop \&\& run;/
