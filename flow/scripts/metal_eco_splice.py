"""Splice the routed changed nets of the scratch session into the patched DEF.

usage: metal_eco_splice.py PATCHED_DEF ROUTED_DEF CHANGED_NETS OUT_DEF
"""
import re
import sys


def net_entries(path):
    """NETS entries of a DEF by net name, each as its list of lines."""
    entries = {}
    order = []
    inside = False
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                inside = False
                continue
            if not inside:
                continue
            match = re.match(r"\s*- (\S+)", line)
            if match:
                current = match.group(1)
                entries[current] = []
                order.append(current)
            entries[current].append(line)
    return entries, order


def connections(entry):
    """Pins of a net entry, ahead of its first option."""
    return sorted(re.findall(r"\( (\S+) (\S+) \)", "".join(entry).split("+")[0]))


def main():
    patched_def, routed_def, changed_file, out_def = sys.argv[1:5]
    changed = [name for name in open(changed_file).read().split() if name]
    routed, _ = net_entries(routed_def)
    patched, order = net_entries(patched_def)

    for name in changed:
        if name not in routed or not any("ROUTED" in line for line in routed[name]):
            sys.exit(f"splice: {name} is not routed in {routed_def}")
        if name not in patched:
            sys.exit(f"splice: {name} is not in {patched_def}")
        if any("ROUTED" in line for line in patched[name]):
            sys.exit(f"splice: {name} still has wiring in {patched_def}")
        # the connections must be those of the patched netlist
        if connections(routed[name]) != connections(patched[name]):
            sys.exit(f"splice: {name} joins other pins in the two files")
        patched[name] = routed[name]

    with open(patched_def) as handle, open(out_def, "w") as out:
        inside = False
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                out.write(line)
                for name in order:
                    out.writelines(patched[name])
                continue
            if line.startswith("END NETS"):
                inside = False
            if not inside:
                out.write(line)
    print(f"splice: {len(changed)} routed nets into {out_def}")


if __name__ == "__main__":
    main()
