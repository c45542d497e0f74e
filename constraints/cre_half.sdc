# half rate: the engine runs on the gen4 link clock
set eng_master lnk4_clk
set eng_period 2000
set eng_select_pin u_clk_mux.u_mux/B2
set eng_deselect_pin u_clk_mux.u_mux/A2

source constraints/cre_functional.sdc
