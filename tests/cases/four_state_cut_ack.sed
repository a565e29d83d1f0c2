# Cuts the driver of reg_ack, which then floats in the four-state check.
s/\.Y(reg_ack)/.Y(reg_ack_cut)/
