#!/usr/bin/env python3
"""Replace the nets named in a list in one SPEF with those nets from another.

An ECO times the nets that it changed on the global router's estimate and every
other net on the extraction before it. OpenSTA keeps one SPEF a corner, so both go
into one file, in the units of the first.
"""
import re
import sys

SCALES = {"C_UNIT": {"PF": 1e-12, "FF": 1e-15}, "R_UNIT": {"OHM": 1.0, "KOHM": 1e3}}


def units(lines):
    found = {}
    for line in lines:
        fields = line.split()
        if len(fields) == 3 and fields[0][1:] in SCALES:
            found[fields[0][1:]] = float(fields[1]) * SCALES[fields[0][1:]][fields[2].upper()]
    if set(found) != set(SCALES):
        sys.exit("spef_nets: no capacitance or resistance unit in the header")
    return found


def split(path):
    """Header lines, name map and the D_NET blocks by net name (names unescaped)."""
    header, names, blocks = [], {}, {}
    current = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*D_NET"):
                token = line.split()[1]
                current = names.get(token, token).replace("\\", "")
                blocks[current] = [line]
            elif current is not None:
                blocks[current].append(line)
            else:
                header.append(line)
                match = re.match(r"(\*\d+)\s+(\S+)", line)
                if match:
                    names[match.group(1)] = match.group(2)
    return header, names, blocks


def rescaled(block, capacitance, resistance):
    """A block with its values scaled, for a file without a name map."""
    out = []
    section = None
    for line in block:
        fields = line.split()
        if line.startswith("*D_NET"):
            fields[2] = f"{float(fields[2]) * capacitance:.6g}"
            line = " ".join(fields) + "\n"
        elif line.startswith("*"):
            section = fields[0] if fields else None
        elif fields and section in ("*CAP", "*RES"):
            scale = capacitance if section == "*CAP" else resistance
            fields[-1] = f"{float(fields[-1]) * scale:.6g}"
            line = " ".join(fields) + "\n"
        out.append(line)
    return out


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: spef_nets.py BASE.spef NAMES OTHER.spef OUT.spef")
    base_path, names_path, other_path, out_path = sys.argv[1:]
    with open(names_path) as handle:
        listed = {line.strip().replace("\\", "") for line in handle if line.strip()}
    header, _, blocks = split(base_path)
    other_header, other_names, other_blocks = split(other_path)
    if other_names:
        sys.exit("spef_nets: the second file has a name map, which this script does not merge")
    base_units, other_units = units(header), units(other_header)
    capacitance = other_units["C_UNIT"] / base_units["C_UNIT"]
    resistance = other_units["R_UNIT"] / base_units["R_UNIT"]
    missing = sorted(name for name in listed if name not in other_blocks)
    # A listed net that the estimate left out keeps its extracted parasitics.
    with open(out_path, "w") as out:
        out.writelines(header)
        for name, block in blocks.items():
            if name not in listed or name in missing:
                out.writelines(block)
        for name in sorted(listed):
            if name in other_blocks:
                out.writelines(rescaled(other_blocks[name], capacitance, resistance))
    print(f"spef_nets: {len(listed) - len(missing)} nets from {other_path}, "
          f"{len(missing)} listed nets kept as extracted: {' '.join(missing[:10])}")


if __name__ == "__main__":
    main()
