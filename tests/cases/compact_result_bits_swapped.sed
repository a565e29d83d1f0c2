# Swaps the drivers of result bits 0 and 1.
s/\.Y(res_data\[0\])/.Y(res_data_swapped)/
s/\.Y(res_data\[1\])/.Y(res_data[0])/
s/\.Y(res_data_swapped)/.Y(res_data[1])/
