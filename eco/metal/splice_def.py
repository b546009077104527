#!/usr/bin/env python3
import argparse
import re
import sys

SECTIONS = ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
LAYER = re.compile(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)")
VIA = re.compile(r"\)\s+(Via\w*|via\w*)")


def section(text, keyword):
    start = re.search(r"^%s \d+ ;\n" % keyword, text, re.M)
    if start is None:
        return None, None, None
    end = text.index("\nEND %s" % keyword, start.end())
    return start.start(), start.end(), end


def nets(text):
    """The NETS entries by name, and the text around them."""
    _, body_start, body_end = section(text, "NETS")
    entries = {}
    order = []
    for match in re.finditer(r"^    - (\S+) .*?;$", text[body_start:body_end], re.M | re.S):
        entries[match.group(1)] = match.group(0)
        order.append(match.group(1))
    return entries, order, body_start, body_end


LANDING = re.compile(r"\s*\(\s*PIN\s+metal_landing_\d+\s*\)")


def head(entry):
    return sorted(CONNECTION.findall(LANDING.sub("", entry.split(" + ", 1)[0])))


def upper_lines(entry, allowed_layers, allowed_vias):
    """Route statements of an entry on layers above those allowed: wires on an upper layer and vias to it."""
    wiring = entry.split(" + ROUTED", 1)
    if len(wiring) == 1:
        return []
    kept = []
    for statement in re.split(r"\s+NEW\s+", " " + wiring[1].rstrip(" ;\n")):
        statement = statement.strip()
        if not statement:
            continue
        layer = statement.split()[0]
        via = VIA.findall(statement)
        if layer not in allowed_layers or (via and not via[0].startswith(tuple(allowed_vias))):
            kept.append(statement)
    return kept


def layers(entry):
    wiring = entry.split(" + ROUTED", 1)
    if len(wiring) == 1:
        return set(), set()
    routing = "ROUTED" + wiring[1]
    return set(LAYER.findall(routing)), set(VIA.findall(routing))


def main():
    parser = argparse.ArgumentParser(description="Puts the wiring of the rerouted nets into the patched DEF, and "
                                                 "checks that nothing else differs from the start.")
    parser.add_argument("--start", required=True, help="DEF of the start layout")
    parser.add_argument("--patched", required=True, help="DEF after the edits, changed nets without wires")
    parser.add_argument("--routed", required=True, help="DEF of the routing session")
    parser.add_argument("--changed", required=True, help="list of the changed nets")
    parser.add_argument("--layers", required=True, nargs="+", help="routing layers that the changed nets may use")
    parser.add_argument("--vias", required=True, nargs="+", help="via prefixes that the changed nets may use")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    start = open(args.start).read()
    patched = open(args.patched).read()
    routed = open(args.routed).read()
    changed = [line.strip() for line in open(args.changed) if line.strip()]
    problems = []

    for keyword in SECTIONS:
        ranges = [section(text, keyword) for text in (start, patched)]
        bodies = [text[r[1]:r[2]] if r[0] is not None else None for text, r in zip((start, patched), ranges)]
        if bodies[0] != bodies[1]:
            problems.append("section %s differs from the start" % keyword)

    start_nets, _, _, _ = nets(start)
    patched_nets, order, body_start, body_end = nets(patched)
    routed_nets, _, _, _ = nets(routed)
    changed_set = set(changed)
    held = [name for name in order if name not in changed_set]
    for name in held:
        if start_nets.get(name) != patched_nets[name]:
            problems.append("held net %s differs from the start" % name)
    for name in start_nets:
        if name not in patched_nets:
            problems.append("net %s of the start is gone" % name)

    spliced = dict(patched_nets)
    kept_upper = {}
    for name in changed:
        if name not in patched_nets:
            problems.append("changed net %s is not in the patched DEF" % name)
            continue
        entry = routed_nets.get(name)
        if entry is not None:
            entry = LANDING.sub("", entry)
        if entry is None:
            problems.append("changed net %s is not in the routed DEF" % name)
            continue
        if head(entry) != head(patched_nets[name]):
            problems.append("changed net %s has other pins in the routed DEF" % name)
        used_layers, used_vias = layers(entry)
        if len(head(entry)) > 1 and not used_layers:
            problems.append("changed net %s has no wiring" % name)
        for layer in used_layers - set(args.layers):
            problems.append("changed net %s uses %s" % (name, layer))
        for via in used_vias:
            if not via.startswith(tuple(args.vias)):
                problems.append("changed net %s uses via %s" % (name, via))
        # A changed net keeps its wiring on the upper layers as it was, so that those masks stay. The router
        # joins the pins below it, so the upper piece may be left joined to the net at its vias alone.
        upper = upper_lines(start_nets.get(name, ""), args.layers, args.vias)
        if upper:
            kept_upper[name] = len(upper)
            if " + ROUTED" in entry:
                entry = entry.rstrip(" ;\n") + "".join("\n      NEW %s" % line for line in upper) + " ;"
            else:
                entry = entry.rstrip(" ;\n") + "\n      + ROUTED " + "\n      NEW ".join(upper) + " ;"
        spliced[name] = entry

    if problems:
        for problem in problems[:50]:
            print("splice_def.py: error: %s" % problem, file=sys.stderr)
        print("splice_def.py: %d problems" % len(problems), file=sys.stderr)
        return 1

    body = "\n".join(spliced[name] for name in order)
    open(args.out, "w").write(patched[:body_start] + body + patched[body_end:])
    print("splice_def.py: %d nets held as in the start, %d rerouted on %s" %
          (len(held), len(changed), " ".join(sorted(set(args.layers) & set().union(*(layers(spliced[n])[0] for n in changed))))))
    for name, count in sorted(kept_upper.items()):
        print("splice_def.py: %s keeps %d upper route statements of the start" % (name, count))
    return 0


if __name__ == "__main__":
    sys.exit(main())
