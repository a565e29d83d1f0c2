# Cuts the last figure off the first instance of a power table.
2s/\t[^\t]*$//
