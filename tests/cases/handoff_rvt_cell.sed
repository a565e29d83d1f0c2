# Gives the netlist's first AO21x1 its RVT twin, which a session without the RVT views links as an empty box.
0,/ AO21x1_ASAP7_75t_L / s// AO21x1_ASAP7_75t_R /
