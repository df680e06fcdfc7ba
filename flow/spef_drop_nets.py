#!/usr/bin/env python3
"""Copy a SPEF without the parasitics (the *D_NET sections) of the nets listed in a file.

The timing ECO (flow/eco_rounds.sh) reads one SPEF of the routed block in each repair session. A net
that an earlier session changed would keep that SPEF's parasitics of its old wires (run r21: a net
buffered down from 28.1 fF to 4.2 fF still read 28.1 fF in the next session, and its path's hold
slack came out 71 ps too good). Those nets are dropped from the session's copy, so that they are
timed without wires, as the nets that the session itself makes.

Names are compared with their escapes removed (the SPEF escapes brackets and dots, the database
brackets only). The script fails on a file that it can't read as a SPEF with a name map.

usage: spef_drop_nets.py --spef IN --nets LIST --out OUT
"""
import argparse
import sys


def plain(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--spef", required=True)
    parser.add_argument("--nets", required=True, help="file with one net name a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.nets) as handle:
        wanted = {plain(line.strip()) for line in handle if line.strip()}

    index = {}  # '*123' -> plain name
    section = None
    dropped = 0
    nets = 0
    skipping = False
    with open(args.spef) as source, open(args.out, "w") as out:
        for line in source:
            if line.startswith("*NAME_MAP"):
                section = "map"
                out.write(line)
                continue
            if section == "map":
                if line.startswith("*") and not line.startswith("*PORTS") and not line.startswith("*D_NET"):
                    key, _, name = line.rstrip("\n").partition(" ")
                    if name:
                        index[key] = plain(name)
                        out.write(line)
                        continue
                if line.strip() == "":
                    out.write(line)
                    continue
                section = "body"
            if line.startswith("*D_NET"):
                nets += 1
                fields = line.split()
                if len(fields) < 3:
                    sys.exit(f"spef_drop_nets: FAIL: unreadable line {line.strip()!r}")
                name = index.get(fields[1], plain(fields[1]))
                skipping = name in wanted
                if skipping:
                    dropped += 1
                    continue
            if skipping:
                if line.startswith("*END"):
                    skipping = False
                continue
            out.write(line)
    if not index or nets == 0:
        sys.exit(f"spef_drop_nets: FAIL: {args.spef} has no name map or no *D_NET section")
    if skipping:
        sys.exit(f"spef_drop_nets: FAIL: {args.spef} ends inside a *D_NET section")
    print(f"spef_drop_nets: {dropped} of {nets} nets dropped ({len(wanted)} listed, "
          f"{len(wanted) - dropped} not in the SPEF: new nets, or removed)")


if __name__ == "__main__":
    main()
