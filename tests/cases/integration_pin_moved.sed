# Moves llr_valid from the west edge to the east edge.
/^ *- llr_valid + NET /,/;/s/PLACED ( [0-9]* /PLACED ( 207804 /
