# Drops the activity of every net that the flow named netN, about a quarter of the block's nets.
/^(net[0-9][0-9]* (T0 /d
