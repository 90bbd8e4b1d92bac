"""Copy a SPEF without the D_NET sections of the named nets."""
import sys


def unescape(name):
    return name.replace("\\", "")


def main():
    source, target, *nets = sys.argv[1:]
    wanted = {unescape(net) for net in nets}
    dropped_ids = set()
    dropped = 0
    skipping = False
    with open(source) as spef_in, open(target, "w") as spef_out:
        in_map = False
        for line in spef_in:
            if line.startswith("*D_NET"):
                in_map = False
                fields = line.split()
                if fields[1] in dropped_ids or unescape(fields[1]) in wanted:
                    skipping = True
                    dropped += 1
                    continue
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and " " in line:
                index, name = line.split(None, 1)
                if unescape(name.strip()) in wanted:
                    dropped_ids.add(index)
            if skipping:
                if line.startswith("*END"):
                    skipping = False
                continue
            spef_out.write(line)
    print(f"spef_drop_nets: {dropped} of {len(wanted)} nets left out of {target}")
    if dropped != len(wanted):
        sys.exit(1)


if __name__ == "__main__":
    main()
