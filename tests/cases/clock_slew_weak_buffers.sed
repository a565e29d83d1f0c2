# Puts the leaf buffers of the decoder clock tree on the smallest inverter, which is far too weak for them.
s/^\( *- clkbuf_leaf_[0-9]*_clk_dec\) BUFx[0-9]*f\{0,1\}_ASAP7_75t_L /\1 INVxp33_ASAP7_75t_L /
