[tasks]
queue bank_array prove_pdr
release release prove_induction
cover_queue bank_array cover
cover_release release cover

[options]
timeout 600
prove_pdr: mode prove
# the counterexample is replayed on z3, since yices stalled on replays of 10 to 12 steps
prove_pdr: aigsmt z3
prove_induction: mode prove
prove_induction: depth 4
cover: mode cover
cover: depth 12

[engines]
prove_pdr: abc pdr
prove_induction: smtbmc yices
cover: smtbmc yices

[script]
bank_array: read_slang --top cre_bank_array cre_bank_array.v cre_bank_ram.v cre_gated_reg.v cre_bank_array_check.sv
bank_array: prep -top cre_bank_array
release: read_slang --top cre_release cre_release.v cre_gated_reg.v cre_release_check.sv
release: prep -top cre_release
# a frontend that drops the bind would leave nothing to prove and pass, so the
# checker's statements are counted: two assumptions, two assertions and three
# covers on the bank array, one assumption, four assertions and two covers on
# the release
bank_array: select -assert-count 7 t:$check
release: select -assert-count 7 t:$check

[files]
../../rtl/cre_bank_array.v
cre_bank_ram.v
../cre_gated_reg.v
cre_bank_array_check.sv
../../rtl/cre_release.v
cre_release_check.sv
