s/assign flit_ignored = flit_valid \&\& !enabled;/assign flit_ignored = flit_valid;/
