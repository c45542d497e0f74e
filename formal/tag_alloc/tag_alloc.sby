[tasks]
prove192 tags192 prove
prove256 tags256 prove
cover192 tags192 cover

[options]
timeout 300
prove: mode prove
prove: depth 4
cover: mode cover
cover: depth 12

[engines]
smtbmc z3

[script]
tags192: read_slang -G NUM_TAGS=192 --top cre_tag_alloc cre_tag_alloc.v cre_gated_reg.v cre_tag_alloc_check.sv
tags256: read_slang -G NUM_TAGS=256 --top cre_tag_alloc cre_tag_alloc.v cre_gated_reg.v cre_tag_alloc_check.sv
prep -top cre_tag_alloc
# the assumption, five assertions and two covers of the checker; a frontend that
# drops the bind would otherwise leave nothing to prove and pass
select -assert-count 8 t:$check

[files]
../../rtl/cre_tag_alloc.v
../cre_gated_reg.v
cre_tag_alloc_check.sv
