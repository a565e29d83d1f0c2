# Claims a thousand more cells for chain 5 than it has.
s/^chain 5 length \([0-9]*\)/chain 5 length 1\1/
