s/^    - llr_data\[4\] \+ NET llr_data\[4\] /    - swapped + NET llr_data[4] /
s/^    - llr_data\[10\] \+ NET llr_data\[10\] /    - llr_data[4] + NET llr_data[10] /
s/^    - swapped \+ NET llr_data\[4\] /    - llr_data[10] + NET llr_data[4] /
