s/^      \/\/ third$/      if (s == 2 \&\& !sec_from_third[s] \&\& !sec_from_alloc[s]) begin\n        sec_retire[s] <= slot_done_retire;\n      end\n\n      \/\/ third/
