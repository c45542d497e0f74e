s/^\( *\)DFFLQNx1_ASAP7_75t_R \(\\u_clk_mux\.u_en[45] \)/\1DFFHQNx1_ASAP7_75t_R \2/
