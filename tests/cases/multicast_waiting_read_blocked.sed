# Read counted as blocked while an older read of its word waits
/blocked\[j\] = blocked\[j\] & ~read_waits\[j\];/d
