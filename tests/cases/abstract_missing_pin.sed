# expect: port in_valid has no pin
/^  PIN in_valid$/,/^  END in_valid$/d
