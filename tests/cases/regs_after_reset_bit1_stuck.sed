s/^\(  assign launch = ~req_q & ~ack_sync & ~fab_rst & \)(after_reset_q == 4'd0);$/\1({after_reset_q[3:2], 1'b0, after_reset_q[0]} == 4'd0);/
