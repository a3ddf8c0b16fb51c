# the minimum delay of every core_clk input 3 ps off, by its units digit
/^set_input_delay [0-9.]* -clock \[get_clocks {core_clk}\] -min / {
  s/^\(set_input_delay [0-9]*\)0\./\13./; t
  s/^\(set_input_delay [0-9]*\)1\./\14./; t
  s/^\(set_input_delay [0-9]*\)2\./\15./; t
  s/^\(set_input_delay [0-9]*\)3\./\16./; t
  s/^\(set_input_delay [0-9]*\)4\./\17./; t
  s/^\(set_input_delay [0-9]*\)5\./\18./; t
  s/^\(set_input_delay [0-9]*\)6\./\19./; t
  s/^\(set_input_delay [0-9]*\)7\./\14./; t
  s/^\(set_input_delay [0-9]*\)8\./\15./; t
  s/^\(set_input_delay [0-9]*\)9\./\16./; t
}
