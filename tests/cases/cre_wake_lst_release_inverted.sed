s/^\(  assign wake_lst = wake_tag_alloc | wake_stream_lists | wake_bank_array | \)wake_release\( | wake_meta_store;\)$/\1~wake_release\2/
