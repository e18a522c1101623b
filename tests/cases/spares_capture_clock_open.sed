# finding: spare spare_capture_dfrbpq_1_1 input CLK is not tied at its site
s/ ( spare_capture_dfrbpq_1_1 CLK )//
