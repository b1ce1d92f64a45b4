#!/usr/bin/env python3
"""Drop the short end points of routed wires from a DEF before it is streamed to GDS.

The detailed router sometimes ends a wire with a point a few nanometres past the one before, with
an explicit extension of 0, for example '( 46740 * ) ( 46737 * 0 )'. OpenROAD draws the point before
it with the default half-width extension, which already covers the end point. The DEF reader of
KLayout joins such a path and draws its end with no extension, so the GDS loses up to half a wire
width of metal that the database has. Each end point that lies within that extension is dropped
here, which leaves the database's metal as it is.

Usage: def_wire_ends.py IN.def OUT.def
"""

import re
import sys

# Half the narrowest routing width (M1 to M3, 18 nm) in DEF units of 1 nm: an end point within this
# of the point before it is covered on every layer.
COVERED = 9

TOKEN = re.compile(r"\([^()]*\)|[^\s()]+")
NUMBER = re.compile(r"-?\d+$")
PATH_START = {"ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD", "SHIELD"}


def point(token):
    fields = token[1:-1].split()
    if len(fields) not in (2, 3) or not all(NUMBER.match(f) or f == "*" for f in fields[:2]):
        return None
    if len(fields) == 3 and not NUMBER.match(fields[2]):
        return None
    return fields


def drop_ends(nets):
    """Return the NETS section with covered end points removed, and their count."""
    spans = []
    current = None
    previous_is_point = False
    path_points = 0
    for match in TOKEN.finditer(nets):
        token = match.group()
        if token in PATH_START:
            previous_is_point = False
            path_points = 0
            continue
        fields = point(token) if token.startswith("(") else None
        if fields is None:
            # A via, a layer, a keyword or a connection ends the run of plain points.
            previous_is_point = False
            continue
        x = current[0] if fields[0] == "*" else int(fields[0])
        y = current[1] if fields[1] == "*" else int(fields[1])
        if len(fields) == 3 and previous_is_point and path_points >= 2:
            distance = abs(x - current[0]) + abs(y - current[1])
            if distance + int(fields[2]) <= COVERED:
                start = match.start()
                while start > 0 and nets[start - 1] in " \t":
                    start -= 1
                spans.append((start, match.end()))
        current = (x, y)
        previous_is_point = True
        path_points += 1
    # Only the last point of a path is dropped: one that a path continues from is kept.
    kept = []
    for start, end in spans:
        rest = nets[end:end + 80].lstrip()
        if rest.startswith(";") or rest.startswith("NEW") or rest.startswith("+"):
            kept.append((start, end))
    out = []
    last = 0
    for start, end in kept:
        out.append(nets[last:start])
        last = end
    out.append(nets[last:])
    return "".join(out), kept


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: def_wire_ends.py IN.def OUT.def")
    with open(sys.argv[1]) as handle:
        text = handle.read()
    begin = text.find("\nNETS ")
    end = text.find("\nEND NETS", begin)
    if begin < 0 or end < 0:
        sys.exit(f"def_wire_ends: no NETS section in {sys.argv[1]}")
    nets, dropped = drop_ends(text[begin:end])
    with open(sys.argv[2], "w") as handle:
        handle.write(text[:begin] + nets + text[end:])
    for start, stop in dropped:
        line = text.count("\n", 0, begin + start) + 1
        print(f"def_wire_ends: line {line}: dropped {text[begin + start:begin + stop].strip()}")
    print(f"def_wire_ends: {len(dropped)} end points dropped")


if __name__ == "__main__":
    main()
