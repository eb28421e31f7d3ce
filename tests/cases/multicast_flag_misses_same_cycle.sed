# Written-before flag that misses writes of lower ports entering in the same cycle
s/(write_held\[t \/ DEPTH\] | write_entering\[t \/ DEPTH\])/write_held[t \/ DEPTH]/
