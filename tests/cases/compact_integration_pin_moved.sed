# Moves llr_valid from the west edge to the east edge of the compact's die.
/^ *- llr_valid + NET /,/;/s/FIXED ( [0-9]* /FIXED ( 192846 /
