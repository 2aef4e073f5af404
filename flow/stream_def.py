"""Copy of a routed DEF for streaming, with the database's wire shapes.

The database draws each segment of a routed path with its own end extensions:
half the wire width at a plain point, or the value given at a point. KLayout
draws the whole path as one, with extensions at its two ends only. Where the
router ends a path with a stub that, with its explicit extension, stays within
half the narrowest wire width of the last corner, as in '( 74670 * ) ( 74673 * 0 )', the database's shape
reaches half a width past the last corner and KLayout's stops at the stub, so
the GDS misses a few nanometres of metal that the router checked.

Dropping such a last point leaves KLayout's path ending at the corner with the
default extension, which is the database's shape. Nothing else changes.

usage: python3 flow/stream_def.py IN.def OUT.def
"""
import re
import sys

# the narrowest routing wire of the platform is 18 nm (M1 to M3); its half
# width is the least default extension of any layer
LEAST_HALF_WIDTH = 9

# a point and the path's last point, with its extension, before the end of
# the path (";", "NEW" or a "+" property)
POINT_PAIR = re.compile(r"\( (\S+) (\S+) \)(\s+)\( (\S+) (\S+) (\d+) \)(?=\s+(?:;|NEW\b|\+))")


def main(source, target):
    text = open(source).read()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    dropped = 0

    def replace(match):
        nonlocal dropped
        x0, y0, space, x1, y1, extension = match.groups()
        if "*" not in (x1, y1) or (x1 == "*") == (y1 == "*"):
            return match.group(0)
        moved = (y0, y1) if x1 == "*" else (x0, x1)
        if "*" in moved:
            return match.group(0)
        if abs(int(moved[1]) - int(moved[0])) + int(extension) >= LEAST_HALF_WIDTH:
            return match.group(0)
        dropped += 1
        return f"( {x0} {y0} )"

    nets = POINT_PAIR.sub(replace, text[start:end])
    open(target, "w").write(text[:start] + nets + text[end:])
    print(f"stream_def: {dropped} stub points inside a corner's extension dropped")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    main(*sys.argv[1:])
