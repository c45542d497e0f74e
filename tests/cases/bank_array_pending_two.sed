s/^\(  localparam PENDING = \)3;$/\12;/
