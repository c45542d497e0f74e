[tasks]
prove
cover

[options]
multiclock on
prove: mode prove
cover: mode cover
cover: depth 40

[engines]
prove: abc pdr
cover: smtbmc z3

[script]
read_slang --top cre_clk_mux_check cells.v cre_clk_mux.v cre_clk_mux_check.sv
prep -top cre_clk_mux_check

[files]
cells.v
../../rtl/cre_clk_mux.v
cre_clk_mux_check.sv
