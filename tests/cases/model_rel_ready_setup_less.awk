# copy of a timing model whose rel_ready setup tables ask 7 ps less, which the model comparison must fail
/pin\("?rel_ready"?\)/ {
  in_pin = 1
}
in_pin && /timing_type : setup_rising/ {
  in_setup = 1
}
in_setup && /values\(/ {
  in_values = 1
}
in_values {
  line = $0
  out = ""
  while (match(line, /-?[0-9]+(\.[0-9]+)?/)) {
    out = out substr(line, 1, RSTART - 1) sprintf("%.2f", substr(line, RSTART, RLENGTH) - 7)
    line = substr(line, RSTART + RLENGTH)
  }
  $0 = out line
  if ($0 ~ /\);/) {
    in_values = 0
    tables++
    if (tables == 2) {
      in_setup = 0
      in_pin = 0
    }
  }
}
{
  print
}
END {
  if (tables != 2) {
    print "model_rel_ready_setup_less: found " tables + 0 " setup tables of rel_ready, not 2" > "/dev/stderr"
    exit 1
  }
}
