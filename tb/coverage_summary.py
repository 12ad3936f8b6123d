#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# coverage_summary.py
# Line coverage of the RTL by folder, from an lcov file
# -----------------------------------------------------------------------------
import argparse
import collections
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("info", type=pathlib.Path)
    parser.add_argument("rtl", type=pathlib.Path)
    parser.add_argument("--min", type=float, default=90.0, help="least line coverage of the whole RTL, percent")
    args = parser.parse_args()
    info, rtl = args.info, args.rtl.resolve()
    lines = collections.defaultdict(dict)
    source = None
    for line in info.read_text().splitlines():
        if line.startswith("SF:"):
            source = pathlib.Path(line[3:]).resolve()
        elif line.startswith("DA:") and source is not None:
            number, hits = line[3:].split(",")[:2]
            previous = lines[source].get(int(number), 0)
            lines[source][int(number)] = max(previous, int(hits))

    folders = collections.defaultdict(lambda: [0, 0])
    missed = []
    for path, counts in lines.items():
        if rtl not in path.parents:
            continue
        folder = path.relative_to(rtl).parts[0]
        hit = sum(1 for count in counts.values() if count > 0)
        folders[folder][0] += hit
        folders[folder][1] += len(counts)
        missed.append((len(counts) - hit, path.relative_to(rtl)))

    if not folders:
        print("no RTL lines in " + str(info))
        return 1
    print(f"{'Folder':<12} {'Lines':>7} {'Hit':>7} {'Cover':>7}")
    total_hit = total = 0
    for folder in sorted(folders):
        hit, count = folders[folder]
        total_hit += hit
        total += count
        print(f"{folder:<12} {count:>7} {hit:>7} {100.0 * hit / count:>6.1f}%")
    print(f"{'all':<12} {total:>7} {total_hit:>7} {100.0 * total_hit / total:>6.1f}%")
    print("\nMost lines missed:")
    for count, path in sorted(missed, reverse=True)[:10]:
        print(f"  {count:>5}  {path}")

    cover = 100.0 * total_hit / total
    if cover < args.min:
        print(f"FAIL line coverage {cover:.1f}% below {args.min:.1f}%")
        return 1
    print(f"PASS line coverage {cover:.1f}%, at least {args.min:.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
