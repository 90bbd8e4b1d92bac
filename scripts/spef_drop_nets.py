"""Copy a SPEF without the D_NET sections of the named nets."""
import argparse
import sys


def unescape(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("nets", nargs="*")
    parser.add_argument("--net-file", help="more net names, one a line")
    parser.add_argument("--new-ok", action="store_true",
                        help="nets that the SPEF does not hold (made after it) are counted, not an error")
    args = parser.parse_args()
    wanted = {unescape(net) for net in args.nets}
    if args.net_file:
        with open(args.net_file) as names:
            wanted |= {unescape(line.strip()) for line in names if line.strip()}
    dropped_ids = set()
    found = set()
    skipping = False
    with open(args.source) as spef_in, open(args.target, "w") as spef_out:
        in_map = False
        names = {}
        for line in spef_in:
            if line.startswith("*D_NET"):
                in_map = False
                fields = line.split()
                name = names.get(fields[1], unescape(fields[1]))
                if fields[1] in dropped_ids or name in wanted:
                    skipping = True
                    found.add(name)
                    continue
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and " " in line:
                index, name = line.split(None, 1)
                name = unescape(name.strip())
                names[index] = name
                if name in wanted:
                    dropped_ids.add(index)
            if skipping:
                if line.startswith("*END"):
                    skipping = False
                continue
            spef_out.write(line)
    missing = len(wanted - found)
    print(f"spef_drop_nets: {len(found)} of {len(wanted)} nets left out of {args.target}, {missing} not in the SPEF")
    if missing and not args.new_ok:
        sys.exit(1)


if __name__ == "__main__":
    main()
