s/^\(      assign room_two\[s\] = cfg_stream_en\[s\] & (count_base + 9'd\)1\( < quota);\)$/\10\2/
