# Moves the first routed net in NETS 100 um east, which the comparison with the base must catch
/^NETS /,/^END NETS/{
/+ ROUTED /{
x
/^moved$/{
x
b
}
s/.*/moved/
x
s/+ ROUTED \(M[0-9]\) ( \([0-9][0-9]*\) /+ ROUTED \1 ( 1\2 /
}
}
