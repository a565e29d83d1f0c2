# Moves the east end of one M2 segment of net _006070_ by 36 nm, so that a net which no list names is rewired.
# _006070_ leads from the list unit's slot_syndrome[105] flop to two gates and no flop or scan pin, away from hold
# and slew repair.
/^ *- _006070_ (/,/;$/s/( 161541 49059 ) ( 161757 \* )/( 161541 49059 ) ( 161793 * )/
