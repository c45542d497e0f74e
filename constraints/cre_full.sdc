# full rate: the engine runs on the gen5 link clock
set eng_master lnk5_clk
set eng_period 1000
set eng_select_pin u_clk_mux.u_mux/A2
set eng_deselect_pin u_clk_mux.u_mux/B2

source constraints/cre_functional.sdc
