#!/usr/bin/env python3
"""Compare the signal wiring of two DEF files of the same block, net by net.

Used on the ECO route: the DEF before the route and the DEF after it. Every net
of the NETS section is sorted into one of five classes: wiring equal, wiring
changed, wiring gained (none before), wiring lost (none after), and without
wiring in both; nets in only one of the files are counted as new or removed.
Nets named in --eco (one name a line) are counted apart, so the nets that the
ECO itself left without wiring are not mixed with the nets that the router
touched on its own. A missing NETS section, an unparsed line in it or a net
statement that does not end is an error.

usage: eco_route_compare.py BEFORE.def AFTER.def [--eco NETS.txt] [--changed OUT.txt]
                            [--ignore-taper] [--only-eco]
"""
import argparse
import hashlib
import re
import sys


def read_nets(path, ignore_taper=False):
    nets = {}
    inside = False
    name = None
    text = []
    with open(path) as handle:
        for line in handle:
            if not inside:
                if re.match(r"^NETS\s+\d+\s*;", line):
                    inside = True
                continue
            if line.startswith("END NETS"):
                if name is not None:
                    raise SystemExit(f"{path}: net {name} does not end before END NETS")
                return nets
            stripped = line.strip()
            if name is None:
                if not stripped:
                    continue
                if not stripped.startswith("- "):
                    raise SystemExit(f"{path}: unparsed line in NETS: {stripped[:80]}")
                name = stripped.split()[1]
                text = [stripped]
            else:
                text.append(stripped)
            if stripped.endswith(";"):
                body = " ".join(text)
                routing = ""
                match = re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD) ", body)
                if match:
                    routing = body[match.start():]
                    routing = re.sub(r"\s+\+ (USE|WEIGHT|SOURCE|PROPERTY|NONDEFAULTRULE)\b.*$", " ;", routing)
                if ignore_taper:
                    routing = re.sub(r"\bTAPERRULE \S+", " ", routing)
                    routing = re.sub(r"\bTAPER\b", " ", routing)
                words = routing.split()
                nets[name] = hashlib.sha1(" ".join(words).encode()).hexdigest() if routing else None
                name = None
    raise SystemExit(f"{path}: no complete NETS section")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--eco", help="nets that the ECO left without wiring, one a line")
    parser.add_argument("--changed", help="write the names of the nets whose wiring changed here")
    parser.add_argument("--ignore-taper", action="store_true",
                        help="compare the wiring without its TAPER and TAPERRULE marks (the shapes alone)")
    parser.add_argument("--only-eco", action="store_true",
                        help="exit 1 if any net outside --eco changed, lost or gained wiring, or is new or removed")
    args = parser.parse_args()
    before = read_nets(args.before, args.ignore_taper)
    after = read_nets(args.after, args.ignore_taper)
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    eco = set()
    if args.eco:
        with open(args.eco) as handle:
            eco = {line.strip().replace("\\", "") for line in handle if line.strip()}
        missing = eco - {name.replace("\\", "") for name in after}
        if missing:
            raise SystemExit(f"{len(missing)} ECO nets are not in the DEF, first {sorted(missing)[:5]}")
    classes = {}
    changed = []
    for name in sorted(set(before) & set(after)):
        old, new = before[name], after[name]
        if old is None and new is None:
            kind = "without wiring in both"
        elif old is None:
            kind = "wiring gained"
        elif new is None:
            kind = "wiring lost"
        elif old == new:
            kind = "wiring equal"
        else:
            kind = "wiring changed"
            changed.append(name)
        group = "ECO nets" if name.replace("\\", "") in eco else "other nets"
        classes[(group, kind)] = classes.get((group, kind), 0) + 1
    print(f"nets: {len(before)} before, {len(after)} after, {len(added)} new, {len(removed)} removed, ECO nets: {len(eco)}")
    for group in ("ECO nets", "other nets"):
        for kind in ("wiring equal", "wiring changed", "wiring gained", "wiring lost", "without wiring in both"):
            print(f"{group:10s}  {kind:24s}  {classes.get((group, kind), 0)}")
    outside = sum(n for (group, kind), n in classes.items()
                  if group == "other nets" and kind in ("wiring changed", "wiring lost", "wiring gained"))
    outside += len([n for n in added + removed if n.replace("\\", "") not in eco])
    print(f"nets outside the ECO whose wiring changed, was lost or gained, or that are new or removed: {outside}")
    if args.changed:
        with open(args.changed, "w") as handle:
            handle.write("".join(name + "\n" for name in changed))
    if args.only_eco and outside:
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
