"""Puts the routed changed nets of the scratch session into the patched DEF."""

import argparse
import re
import sys


def sections(text, name):
    """Start and end offsets of a DEF section's body."""
    match = re.search(r"^%s \d+ ;\n" % name, text, re.M)
    end = re.search(r"^END %s\n" % name, text, re.M)
    if not match or not end:
        sys.exit("no %s section" % name)
    return match.end(), end.start()


def net_blocks(text):
    """Each net of the NETS section, by name, as its text up to its ';'."""
    start, stop = sections(text, "NETS")
    blocks = {}
    order = []
    for match in re.finditer(r"^[ \t]*- (\S+) .*?;[ \t]*$", text[start:stop], re.M | re.S):
        blocks[match.group(1)] = match.group(0)
        order.append(match.group(1))
    return blocks, order, start, stop


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    patched = open(args.patched).read()
    routed = open(args.routed).read()
    changed = [line.strip() for line in open(args.changed) if line.strip()]

    # Both files hold the same cells in the same places.
    for section in ("COMPONENTS", "PINS"):
        a = patched[slice(*sections(patched, section))]
        b = routed[slice(*sections(routed, section))]
        if a != b:
            sys.exit("%s differ between %s and %s" % (section, args.patched, args.routed))

    blocks, order, start, stop = net_blocks(patched)
    routed_blocks, _, _, _ = net_blocks(routed)
    for name in changed:
        if name not in blocks or name not in routed_blocks:
            sys.exit("changed net %s is missing from a DEF" % name)
        if "+ ROUTED" not in routed_blocks[name] and routed_blocks[name].count("(") > 2:
            sys.exit("changed net %s has no routing in %s" % (name, args.routed))
        if "+ ROUTED" in blocks[name]:
            sys.exit("changed net %s still has its old wires in %s" % (name, args.patched))
        # The spacing rule only steered the router: the wires have the
        # layers' own width, and the patched DEF does not define the rule.
        blocks[name] = re.sub(r"\s*\+ NONDEFAULTRULE \S+", "", routed_blocks[name])

    body = "".join(blocks[name] + "\n" for name in order)
    with open(args.out, "w") as out:
        out.write(patched[:start] + body + patched[stop:])
    print("splice: %d of %d nets from %s" % (len(changed), len(order), args.routed))


if __name__ == "__main__":
    main()
