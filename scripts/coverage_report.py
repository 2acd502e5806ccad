#!/usr/bin/env python3
# ============================================================================
# coverage_report.py : RTL line coverage figure and uncovered blocks
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

RECORD = re.compile(r"^C '(.*)' (\d+)$")
SPAN = re.compile(r"^(\d+)(?:-(\d+))?$")


class ParseError(Exception):
    pass


def read_points(path):
    points = []
    lines = Path(path).read_text().splitlines()
    if not lines or not lines[0].startswith("# SystemC::Coverage"):
        raise ParseError(f"{path}: no coverage header")
    for number, text in enumerate(lines[1:], start=2):
        if not text.strip():
            continue
        match = RECORD.match(text)
        if not match:
            raise ParseError(f"{path}:{number}: unparsed line {text[:60]!r}")
        fields = {}
        for part in match.group(1).split("\x01"):
            if part:
                key, _, value = part.partition("\x02")
                fields[key] = value
        for key in ("f", "l", "t", "o"):
            if key not in fields:
                raise ParseError(f"{path}:{number}: point without key {key!r}")
        points.append((fields, int(match.group(2))))
    return points


def span_lines(fields):
    # an implicit else carries no span and no source line
    if "S" not in fields:
        return []
    lines = []
    for piece in fields["S"].split(","):
        match = SPAN.match(piece)
        if not match:
            raise ParseError(f"bad span {fields['S']!r} in {fields['f']}")
        first = int(match.group(1))
        last = int(match.group(2) or first)
        lines.extend(range(first, last + 1))
    return lines


def blocks_of(hits):
    # runs of uncovered lines with no covered line between them
    blocks = []
    current = []
    for line in sorted(hits):
        if hits[line] == 0:
            current.append(line)
        elif current:
            blocks.append(current)
            current = []
    if current:
        blocks.append(current)
    return blocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("coverage")
    parser.add_argument("--prefix", default="rtl/")
    parser.add_argument("--bar", type=float, default=90.0)
    parser.add_argument("--files", nargs="*", default=[])
    parser.add_argument("--top", type=int, default=15)
    parser.add_argument("--source", default=".")
    args = parser.parse_args()

    # A line is covered when any point whose span holds it was hit in any
    # instance. Continuous assignments carry no line point.
    try:
        points = read_points(args.coverage)
        hits = defaultdict(dict)
        kinds = defaultdict(dict)
        for fields, count in points:
            name = fields["f"]
            if not name.startswith(args.prefix):
                continue
            for line in span_lines(fields):
                hits[name][line] = hits[name].get(line, 0) + count
                kinds[name].setdefault(line, fields["o"])
    except (OSError, ParseError) as error:
        print(f"coverage: {error}")
        return 2
    if not hits:
        print(f"coverage: no point in a file under {args.prefix}")
        return 2

    # Per file
    total = covered = 0
    print(f"{'file':<34} {'lines':>6} {'covered':>8} {'share':>7}")
    for name in sorted(hits):
        lines = len(hits[name])
        done = sum(1 for count in hits[name].values() if count > 0)
        total += lines
        covered += done
        print(f"{name:<34} {lines:>6} {done:>8} {100.0 * done / lines:>6.1f}%")
    share = 100.0 * covered / total
    print(f"{'total':<34} {total:>6} {covered:>8} {share:>6.1f}%")

    unmeasured = sorted(set(args.files) - set(hits))
    if unmeasured:
        print("files without a line point (assignments only or not instantiated):")
        for name in unmeasured:
            print(f"  {name}")

    # Uncovered blocks
    every = []
    for name in sorted(hits):
        path = Path(args.source) / name
        source = path.read_text().splitlines() if path.exists() else []
        for block in blocks_of(hits[name]):
            first = block[0]
            text = source[first - 1].strip() if first <= len(source) else ""
            every.append((len(block), name, first, block[-1], kinds[name][first], text))
    print(f"\nbiggest uncovered blocks (of {len(every)}):")
    for size, name, first, last, kind, text in sorted(every, key=lambda b: (-b[0], b[1], b[2]))[:args.top]:
        print(f"  {size:>4}  {name}:{first}-{last}  {kind:<9} {text[:60]}")
    print("\nuncovered blocks by file:")
    for name in sorted(hits):
        ranges = [f"{first}-{last}" if last != first else f"{first}"
                  for size, other, first, last, kind, text in every if other == name]
        if ranges:
            print(f"  {name}: {' '.join(ranges)}")

    verdict = "met" if share >= args.bar else "missed"
    print(f"\ncoverage: {share:.1f}% of {total} design lines, bar {args.bar:.1f}% {verdict}")
    return 0 if share >= args.bar else 1


if __name__ == "__main__":
    sys.exit(main())
