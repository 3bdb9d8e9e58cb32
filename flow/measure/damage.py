#!/usr/bin/env python3
"""Broken copies of measurement inputs, for the damaged-input targets."""
import re
import sys


def spef_without_clock_nets(source, target):
    """Drops the parasitics of every net whose name holds 'clk'."""
    names = {}
    dropped = 0
    with open(source) as spef, open(target, "w") as out:
        skipping = False
        for line in spef:
            match = re.match(r"^\*(\d+) (\S+)$", line)
            if match:
                names["*" + match.group(1)] = match.group(2)
            if line.startswith("*D_NET "):
                net = line.split()[1]
                skipping = "clk" in names.get(net, net)
                dropped += skipping
            if not skipping:
                out.write(line)
            if skipping and line.startswith("*END"):
                skipping = False
    if not dropped:
        sys.exit("no clock nets found in " + source)
    print(f"dropped {dropped} clock nets")


def scaled_spef(source, target, factor):
    """Scales every resistance and capacitance of a SPEF."""
    scaled = 0
    section = ""
    with open(source) as spef, open(target, "w") as out:
        for line in spef:
            if line.startswith("*"):
                section = line.split()[0]
                if section == "*D_NET":
                    fields = line.split()
                    line = f"{fields[0]} {fields[1]} {float(fields[2]) * factor:.6g}\n"
            elif section in ("*CAP", "*RES") and line.strip():
                fields = line.split()
                fields[-1] = f"{float(fields[-1]) * factor:.6g}"
                line = " ".join(fields) + "\n"
                scaled += 1
            out.write(line)
    if not scaled:
        sys.exit("no parasitics found in " + source)
    print(f"scaled {scaled} values by {factor}")


def scaled_rc(source, target, factor):
    """Scales every resistance and capacitance of a set_layer_rc or set_wire_rc table."""
    scaled = 0
    with open(source) as table, open(target, "w") as out:
        for line in table:
            if line.startswith(("set_layer_rc", "set_wire_rc")):
                line, count = re.subn(r"(-(?:resistance|capacitance)) (\S+)",
                                      lambda m: f"{m.group(1)} {float(m.group(2)) * factor:.6g}", line)
                scaled += count
            out.write(line)
    if not scaled:
        sys.exit("no RC values found in " + source)
    print(f"scaled {scaled} values by {factor}")


if __name__ == "__main__":
    if sys.argv[1:2] == ["spef"] and len(sys.argv) == 4:
        spef_without_clock_nets(sys.argv[2], sys.argv[3])
    elif sys.argv[1:2] == ["spef-scale"] and len(sys.argv) == 5:
        scaled_spef(sys.argv[2], sys.argv[3], float(sys.argv[4]))
    elif sys.argv[1:2] == ["rc"] and len(sys.argv) == 5:
        scaled_rc(sys.argv[2], sys.argv[3], float(sys.argv[4]))
    else:
        sys.exit("usage: damage.py spef IN OUT | spef-scale IN OUT FACTOR | rc IN OUT FACTOR")
