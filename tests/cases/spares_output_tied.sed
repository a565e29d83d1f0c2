# Moves the input of spare buffer spare_010_03 on its tie net to the buffer's output.
/^NETS/,/^END NETS/s/( spare_010_03 A )/( spare_010_03 Y )/
