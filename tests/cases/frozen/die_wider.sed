# Puts a 1 in front of the die's width in database units, which makes the die about 1 mm wider.
/^DIEAREA/s/) ( \([0-9]\)/) ( 1\1/
