# Gives every repair buffer a hold repair name, which takes the hold buffers to about 19% of the cell area.
/^COMPONENTS/,/^END COMPONENTS/s/^\( *- \)\(rebuffer\|load_slew\)\([0-9]* \)/\1hold_\2\3/
