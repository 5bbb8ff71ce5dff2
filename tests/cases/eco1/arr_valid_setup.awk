# The top's Liberty with 5 ps more on every value of arr_valid's setup arc

/^ *(pin|bus)\(/ {
  in_port = ($0 ~ /^ *pin\("arr_valid"\)/)
  in_setup = 0
}
in_port && /timing_type :/ {
  in_setup = ($0 ~ /timing_type : setup_rising;/)
}
in_port && in_setup && /"-?[0-9][-0-9.,]*"/ {
  rest = $0
  line = ""
  while (match(rest, /-?[0-9]+(\.[0-9]+)?/)) {
    line = line substr(rest, 1, RSTART - 1) sprintf("%.2f", substr(rest, RSTART, RLENGTH) + 5)
    rest = substr(rest, RSTART + RLENGTH)
  }
  $0 = line rest
}
{ print }
