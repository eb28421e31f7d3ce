#!/usr/bin/env python3
# Pin activity windows from a dump of the netlist's nets

import argparse
import re
import sys


def fail(message):
    print(f"vcd_window: {message}")
    sys.exit(1)


def identifier(number):
    characters = []
    while True:
        characters.append(chr(33 + number % 94))
        number //= 94
        if number == 0:
            return "".join(characters)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("dump")
    parser.add_argument("--scope", required=True, help="dotted path of the netlist's top in the dump")
    parser.add_argument("--pins", required=True, help="net name, then its pins, tab-separated")
    parser.add_argument("--window", nargs=4, action="append", required=True,
                        metavar=("NAME", "START_NS", "END_NS", "OUTPUT"))
    arguments = parser.parse_args()

    # read the pins of each net
    net_pins = {}
    with open(arguments.pins) as pins_file:
        for line in pins_file:
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 2:
                fail(f"unparsed line in {arguments.pins}: {line.strip()}")
            net_pins[fields[0]] = fields[1:]

    # Read the header. Each bit of a net in the top scope gets an
    # identifier of its own, which names every pin on that net.
    source = open(arguments.dump)
    target = arguments.scope.split(".")
    scope = []
    timescale = None
    bits = {}
    declared = set()
    declarations = []
    count = 0
    text = ""
    for line in source:
        text += line
        if "$end" not in line:
            continue
        tokens = text.split()
        text = ""
        keyword = tokens[0]
        if keyword == "$scope":
            scope.append(tokens[2])
        elif keyword == "$upscope":
            scope.pop()
        elif keyword == "$timescale":
            timescale = "".join(tokens[1:-1])
        elif keyword == "$var" and scope == target:
            width = int(tokens[2])
            code = tokens[3]
            name = tokens[4]
            match = re.match(r"(.*?)\s*\[(\d+):(\d+)\]$", " ".join(tokens[4:-1]))
            if width == 1:
                names = [match.group(1) if match else name]
            elif match:
                base = match.group(1)
                msb = int(match.group(2))
                lsb = int(match.group(3))
                step = -1 if msb >= lsb else 1
                names = [f"{base}[{index}]" for index in range(msb, lsb + step, step)]
                if len(names) != width:
                    fail(f"range of {name} does not match its width {width}")
            else:
                fail(f"unparsed declaration: {' '.join(tokens)}")
            for position, net in enumerate(names):
                pins = [pin for pin in net_pins.get(net, []) if pin not in declared]
                if not pins:
                    continue
                new_code = identifier(count)
                count += 1
                bits.setdefault(code, (width, []))[1].append((position, new_code))
                for pin in pins:
                    declared.add(pin)
                    declarations.append(f"$var wire 1 {new_code} {pin} $end\n")
        elif keyword == "$enddefinitions":
            break
    else:
        fail(f"no $enddefinitions in {arguments.dump}")
    match = re.fullmatch(r"(\d+)(fs|ps|ns)", timescale or "")
    if not match:
        fail(f"unreadable timescale {timescale}")
    unit_ns = int(match.group(1)) * {"fs": 1e-6, "ps": 1e-3, "ns": 1.0}[match.group(2)]
    listed = sum(len(pins) for pins in net_pins.values())
    print(f"vcd_window: {len(declared)} pins on {count} net bits of {arguments.scope}, "
          f"of {len(net_pins)} nets listed")
    if not declared:
        fail(f"no net of {arguments.scope} in the dump matches a listed net")
    header = [f"$timescale {timescale} $end\n", "$scope module dut $end\n"] + declarations
    header += ["$upscope $end\n", "$enddefinitions $end\n"]

    windows = []
    for name, start_ns, end_ns, output in arguments.window:
        start = round(float(start_ns) / unit_ns)
        end = round(float(end_ns) / unit_ns)
        if end <= start:
            fail(f"window {name} ends at {end_ns} ns, not after its start at {start_ns} ns")
        windows.append({"name": name, "start": start, "end": end, "output": output,
                        "file": None, "state": "waiting", "changes": 0})

    # Keep the last value of every bit, so that each window opens with the
    # state at its start. Changes at the start time belong to that state;
    # changes up to and at the end time are copied.
    values = {}
    time = 0
    open_windows = []
    for line in source:
        first = line[:1]
        if first == "#":
            new_time = int(line[1:])
            for window in windows:
                if window["state"] == "waiting" and new_time > window["start"]:
                    if time < window["start"] and not values:
                        fail(f"window {window['name']} starts before the dump")
                    window["file"] = open(window["output"], "w")
                    window["file"].writelines(header)
                    window["file"].write(f"#{window['start']}\n$dumpvars\n")
                    window["file"].writelines(f"{value}{code}\n" for code, value in values.items())
                    window["file"].write("$end\n")
                    window["state"] = "open"
                if window["state"] == "open" and new_time > window["end"]:
                    window["file"].write(f"#{window['end']}\n")
                    window["file"].close()
                    window["state"] = "closed"
            open_windows = [window for window in windows if window["state"] == "open"]
            for window in open_windows:
                window["file"].write(line)
            time = new_time
            if all(window["state"] == "closed" for window in windows):
                break
            continue
        if first in ("b", "B"):
            parts = line.split()
            if len(parts) != 2:
                fail(f"unparsed line: {line.strip()}")
            entry = bits.get(parts[1])
            if entry is None:
                continue
            width, targets = entry
            value = parts[0][1:].lower()
            if len(value) < width:
                value = value.rjust(width, value[0] if value[0] in "xz" else "0")
            value = value[-width:] if len(value) > width else value
            changes = []
            for position, code in targets:
                bit = value[position]
                if values.get(code) != bit:
                    values[code] = bit
                    changes.append(f"{bit}{code}\n")
        elif first in ("0", "1", "x", "X", "z", "Z"):
            entry = bits.get(line[1:].strip())
            if entry is None:
                continue
            bit = first.lower()
            targets = entry[1]
            changes = []
            for _, code in targets:
                if values.get(code) != bit:
                    values[code] = bit
                    changes.append(f"{bit}{code}\n")
        elif first in ("$", "r", "R", "s", "S", "\n", ""):
            continue
        else:
            fail(f"unparsed line: {line.strip()}")
        for window in open_windows:
            window["file"].writelines(changes)
            window["changes"] += len(changes)

    # Close a window that ends exactly at the last time in the dump
    for window in windows:
        if window["state"] == "open" and time == window["end"]:
            window["file"].write(f"#{window['end']}\n")
            window["file"].close()
            window["state"] = "closed"
        if window["state"] != "closed":
            fail(f"window {window['name']} ({window['start'] * unit_ns:.3f} to {window['end'] * unit_ns:.3f} ns) "
                 f"is not inside the dump, which ends at {time * unit_ns:.3f} ns")
        print(f"vcd_window: {window['name']} from {window['start'] * unit_ns:.3f} to "
              f"{window['end'] * unit_ns:.3f} ns, {window['changes']} changes, in {window['output']}")


if __name__ == "__main__":
    main()
