import collections
import re
import sys


def read(path):
    markers = collections.Counter()
    with open(path) as listing:
        for line in listing:
            # some of the deck's markers have a blank rule name
            match = re.fullmatch(r"(\S+) (.*?) (\d+) (\D.*)", line.rstrip("\n"))
            if match is None:
                raise SystemExit(f"{path}: unread line {line!r}")
            tile, category, count, value = match.groups()
            markers[(tile, category, value)] += int(count)
    return markers


before, after = read(sys.argv[1]), read(sys.argv[2])
new = after - before
gone = before - after


def rules(markers):
    counts = collections.Counter()
    for (_, category, _), count in markers.items():
        counts[category.strip() or "(no name)"] += count
    return ", ".join(f"{rule} {count}" for rule, count in counts.most_common()) or "none"


print(f"block band: {sum(before.values())} markers before, {sum(after.values())} after, "
      f"{sum(new.values())} new ({rules(new)}), {sum(gone.values())} gone ({rules(gone)})")
for (tile, category, value), count in sorted(new.items()):
    print(f"new {tile} {category} {count} {value}")
