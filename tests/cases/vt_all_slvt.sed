# Puts every standard cell on its SLVT twin.
s/\(^ *- [^ ]* [A-Za-z0-9]*_ASAP7_75t\)_L /\1_SL /
