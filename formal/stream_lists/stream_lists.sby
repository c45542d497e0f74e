[tasks]
lists192 lists lists192_files prove
lists256 lists lists256_files prove
scoreboard192 scoreboard scoreboard192_files prove
scoreboard256 scoreboard scoreboard256_files prove
bank192 bank bank192_files prove
bank256 bank bank256_files prove
cover_lists lists lists192_files cover
cover_scoreboard scoreboard scoreboard192_files cover
cover_bank bank bank192_files cover

[options]
timeout 600
prove: mode prove
prove: depth 5
cover: mode cover
cover: depth 10

[engines]
smtbmc yices

[script]
lists192_files: read_slang -G NUM_TAGS=192 --top cre_stream_lists cre_stream_lists.v cre_gated_reg.v cre_stream_lists_check.sv
lists256_files: read_slang -G NUM_TAGS=256 --top cre_stream_lists cre_stream_lists.v cre_gated_reg.v cre_stream_lists_check.sv
scoreboard192_files: read_slang -G NUM_TAGS=192 --top cre_scoreboard cre_scoreboard.v cre_gated_reg.v cre_scoreboard_check.sv
scoreboard256_files: read_slang -G NUM_TAGS=256 --top cre_scoreboard cre_scoreboard.v cre_gated_reg.v cre_scoreboard_check.sv
bank192_files: read_slang -D TAGS=192 --top cre_bank_array cre_bank_array.v cre_bank_ram.v cre_gated_reg.v cre_bank_array_tags.sv
bank256_files: read_slang -D TAGS=256 --top cre_bank_array cre_bank_array.v cre_bank_ram.v cre_gated_reg.v cre_bank_array_tags.sv
lists: prep -top cre_stream_lists
scoreboard: prep -top cre_scoreboard
bank: prep -top cre_bank_array
# a frontend that drops a bind would leave nothing to prove and pass, so each
# checker's statements are counted: on the lists seven assumptions, 67
# assertions, a cover and one assertion per link entry, on the scoreboard one
# assumption, seven assertions and a cover, on the bank array two assumptions,
# four assertions and a cover
lists192_files: select -assert-count 267 t:$check
lists256_files: select -assert-count 331 t:$check
scoreboard: select -assert-count 9 t:$check
bank: select -assert-count 7 t:$check

[files]
../../rtl/cre_stream_lists.v
../../rtl/cre_scoreboard.v
../../rtl/cre_bank_array.v
../bank_queue/cre_bank_ram.v
../cre_gated_reg.v
cre_stream_lists_check.sv
cre_scoreboard_check.sv
cre_bank_array_tags.sv
