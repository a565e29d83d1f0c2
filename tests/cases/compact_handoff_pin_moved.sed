# Moves the abstract's res_valid pin off the east edge to x = 100 um, inside any outline of the block.
/^  PIN res_valid$/,/^  END res_valid$/ s/^\( *RECT \) *[0-9.]* \([0-9.]*\) [0-9.]* \([0-9.]*\) ;/\1100.000 \2 100.069 \3 ;/
