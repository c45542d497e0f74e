/\\u_gate_rel\.u_icg /,/;/s/\.ENA([^)]*)/.ENA(1'b1)/
