/^COMPONENTS/,/^END COMPONENTS/s/ sg13g2_decap_[0-9]* / sg13g2_fill_2 /
