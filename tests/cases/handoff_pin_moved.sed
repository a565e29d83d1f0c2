# Pulls the abstract's res_valid pin 46 nm in from the east edge of the die.
/^  PIN res_valid$/,/^  END res_valid$/ s/ 207\.846 / 207.8 /
