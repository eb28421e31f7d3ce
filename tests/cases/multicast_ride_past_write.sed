# Ride that ignores the written-before flag
s/may_ride\[j\] = competes\[j\] & ~written_before\[j\];/may_ride[j] = competes[j];/
