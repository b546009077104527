#!/usr/bin/env python3
import argparse
import re
import sys

RECT = re.compile(r"(?:ROUTED|NEW)\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*(?:-?\d+\s*)?\)\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)")


def main():
    parser = argparse.ArgumentParser(description="Lists the RECT patches of every regular net in a DEF, in absolute "
                                                 "coordinates, since the router's Tcl interface reads no patch.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--start", help="DEF of the start layout")
    parser.add_argument("--changed", help="list of the changed nets")
    parser.add_argument("--top", help="top routing layer of the change")
    parser.add_argument("--landings", help="list to write of the vias from the top routing layer up on changed nets")
    args = parser.parse_args()
    text = open(args.def_file).read()
    start = re.search(r"^NETS \d+ ;\n", text, re.M)
    end = text.index("\nEND NETS", start.end())
    count = 0
    with open(args.out, "w") as out:
        for match in re.finditer(r"^    - (\S+) .*?;$", text[start.end():end], re.M | re.S):
            for layer, x, y, x1, y1, x2, y2 in RECT.findall(match.group(0)):
                x, y = int(x), int(y)
                out.write("%s %s %d %d %d %d\n" % (match.group(1), layer, x + int(x1), y + int(y1), x + int(x2), y + int(y2)))
                count += 1
    print("def_rects.py: %d patches" % count)

    # Vias that join a changed net's upper wiring to the top routing layer, where the new wiring must land.
    if args.landings:
        changed = {line.strip() for line in open(args.changed) if line.strip()}
        text = open(args.start).read()
        start = re.search(r"^NETS \d+ ;\n", text, re.M)
        end = text.index("\nEND NETS", start.end())
        landings = 0
        with open(args.landings, "w") as out:
            for match in re.finditer(r"^    - (\S+) .*?;$", text[start.end():end], re.M | re.S):
                if match.group(1) not in changed:
                    continue
                for x, y, via in re.findall(r"NEW\s+%s\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)" % args.top, match.group(0)):
                    if via.startswith("Via") and via != "RECT":
                        out.write("%s %s %s %s\n" % (match.group(1), via, x, y))
                        landings += 1
        print("def_rects.py: %d landings of upper wiring" % landings)
    return 0


if __name__ == "__main__":
    sys.exit(main())
