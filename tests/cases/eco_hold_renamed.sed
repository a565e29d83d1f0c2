# Gives every repair buffer of the layout a hold name, so hold buffers take far more than 10% of the cells.
s/^\( *- \)\(rebuffer\|load_slew\)\([0-9]* BUF\)/\1hold_\2\3/
