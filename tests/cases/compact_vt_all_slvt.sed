# Puts every standard cell, LVT or RVT, on its SLVT twin.
s/\(^ *- [^ ]* [A-Za-z0-9]*_ASAP7_75t\)_[LR] /\1_SL /
