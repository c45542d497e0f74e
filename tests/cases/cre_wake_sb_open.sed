s/^\(  assign wake_sb = \).*;$/\11'b1;/
