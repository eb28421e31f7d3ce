#!/usr/bin/env python3
"""Process memory sampler

usage: memory_sampler.py PID OUT.csv [INTERVAL_S]
"""
import os
import sys
import time

ARENA = 64 * 1024 * 1024


# Resident memory by kind of map, in kB
# glibc gives each thread's malloc arena a map of at most 64 MB on a 64 MB
# boundary, so such anonymous maps are counted apart from the main heap.
def sample(pid):
    heap = arenas = anon = files = 0
    with open(f"/proc/{pid}/smaps") as smaps:
        start = end = 0
        name = ""
        for line in smaps:
            fields = line.split()
            if "-" in fields[0] and len(fields) >= 5 and ":" not in fields[0]:
                low, high = fields[0].split("-")
                start, end = int(low, 16), int(high, 16)
                name = fields[5] if len(fields) > 5 else ""
            elif fields[0] == "Rss:":
                kb = int(fields[1])
                if name == "[heap]":
                    heap += kb
                elif name == "" and start % ARENA == 0 and end - start <= ARENA:
                    arenas += kb
                elif name == "" or name.startswith("["):
                    anon += kb
                else:
                    files += kb
    return heap, arenas, anon, files


def main():
    pid = int(sys.argv[1])
    out = sys.argv[2]
    interval = float(sys.argv[3]) if len(sys.argv) > 3 else 10.0
    start = time.time()
    rows = 0
    with open(out, "w") as csv:
        csv.write("seconds,rss_mb,heap_mb,arenas_mb,other_anon_mb,file_mb\n")
        while True:
            try:
                heap, arenas, anon, files = sample(pid)
            except (FileNotFoundError, ProcessLookupError, PermissionError):
                break
            total = heap + arenas + anon + files
            if total == 0:
                break
            csv.write(f"{time.time() - start:.0f},{total / 1024:.0f},{heap / 1024:.0f},"
                      f"{arenas / 1024:.0f},{anon / 1024:.0f},{files / 1024:.0f}\n")
            csv.flush()
            rows += 1
            time.sleep(interval)
    if rows == 0:
        print(f"memory_sampler: no sample of process {pid}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
