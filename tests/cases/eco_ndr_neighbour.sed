# Adds to the ECO's new net load_slew26235 an M4 wire on the track below the clock root net clknet_0__008606_,
# 24 nm from the root's wire where its rule of double spacing asks for 48 nm, over 3.12 um.
/^ *- load_slew26235 (/,/;$/s/^\( *\)+ ROUTED /\1+ ROUTED M4 ( 104000 59004 ) ( 107120 * )\n\1NEW /
