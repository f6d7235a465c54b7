#!/usr/bin/env python3
"""Line coverage of the RTL from a merged Verilator coverage file."""

import argparse
import os
import re
import sys

HEADER = "# SystemC::Coverage-3"
POINT = re.compile(r"^C '(.*)' (\d+)$")


class CoverageError(Exception):
    pass


def parse_lines(text, where):
    lines = set()
    for part in text.split(","):
        match = re.fullmatch(r"(\d+)(?:-(\d+))?", part)
        if not match:
            raise CoverageError(f"{where}: line list '{text}' does not parse")
        first = int(match.group(1))
        last = int(match.group(2) or first)
        if last < first:
            raise CoverageError(f"{where}: line range '{part}' runs backwards")
        lines.update(range(first, last + 1))
    return lines


def read_points(path):
    """Return {(file, line): count}, summed over every point and instance that lists the line."""
    if not os.path.isfile(path):
        raise CoverageError(f"{path}: no such coverage file")
    with open(path, encoding="utf-8", errors="strict") as handle:
        text = handle.read().splitlines()
    if not text or text[0].strip() != HEADER:
        raise CoverageError(f"{path}: first line is not '{HEADER}'")

    counts = {}
    for number, line in enumerate(text[1:], start=2):
        if not line.strip() or line.startswith("#"):
            continue
        where = f"{path}:{number}"
        match = POINT.match(line)
        if not match:
            raise CoverageError(f"{where}: line does not parse: {line[:80]!r}")
        fields = {}
        for pair in match.group(1).split("\x01"):
            if not pair:
                continue
            if "\x02" not in pair:
                raise CoverageError(f"{where}: field without a value: {pair[:40]!r}")
            key, value = pair.split("\x02", 1)
            fields[key] = value
        for key in ("f", "l", "page"):
            if key not in fields:
                raise CoverageError(f"{where}: point has no '{key}' field")
        page = fields["page"].split("/")[0]
        if page not in ("v_line", "v_branch"):
            raise CoverageError(f"{where}: point of kind '{page}', but only line coverage may be on")
        if not fields["l"].isdigit():
            raise CoverageError(f"{where}: line number '{fields['l']}' does not parse")

        # Take a point's lines from S, because l is the line of the if for an else branch. A
        # branch point without S is an else that the source does not write, so it has no line.
        if fields.get("S"):
            lines = parse_lines(fields["S"], where)
        elif page == "v_line":
            lines = {int(fields["l"])}
        else:
            continue
        for line_number in lines:
            key = (fields["f"], line_number)
            counts[key] = counts.get(key, 0) + int(match.group(2))
    return counts


def line_table(counts, root, sources):
    """Return {source: {line: covered}} for the RTL sources."""
    table = {source: {} for source in sources}
    for (name, line), count in counts.items():
        relative = os.path.relpath(os.path.join(root, name), root)
        if not relative.startswith("rtl/"):
            continue
        if not os.path.isfile(os.path.join(root, relative)):
            raise CoverageError(f"coverage names {relative}, which does not exist")
        if relative not in table:
            raise CoverageError(f"coverage names {relative}, which is not among the RTL sources given")
        table[relative][line] = count > 0
    return table


def ranges(numbers):
    numbers = sorted(numbers)
    result = []
    for number in numbers:
        if result and number == result[-1][1] + 1:
            result[-1][1] = number
        else:
            result.append([number, number])
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("data", help="merged coverage file from verilator_coverage --write")
    parser.add_argument("sources", nargs="+", help="sources of the build; those under rtl/ count")
    parser.add_argument("--root", default=".", help="folder that the source names are relative to")
    parser.add_argument("--target", type=float, default=90.0, help="required line coverage in percent")
    parser.add_argument("--uncovered", help="file for the uncovered line ranges of each RTL file")
    arguments = parser.parse_args()

    root = os.path.abspath(arguments.root)
    sources = sorted({os.path.relpath(os.path.join(root, name), root) for name in arguments.sources})
    sources = [name for name in sources if name.startswith("rtl/")]
    try:
        if not sources:
            raise CoverageError("no RTL sources among the files given")
        for name in sources:
            if not os.path.isfile(os.path.join(root, name)):
                raise CoverageError(f"RTL source {name} does not exist")
        print(f"line-coverage: reading {arguments.data}")
        counts = read_points(arguments.data)
        table = line_table(counts, root, sources)
    except (CoverageError, OSError, UnicodeDecodeError) as error:
        print(f"line-coverage: FAIL: {error}")
        return 1

    total_lines = sum(len(lines) for lines in table.values())
    if total_lines == 0:
        print("line-coverage: FAIL: the coverage file holds no line of the RTL")
        return 1

    width = max(len(name) for name in sources)
    print(f"{'File':<{width}}  {'Lines':>6}  {'Covered':>7}  {'Percent':>7}")
    total_covered = 0
    for name in sources:
        lines = table[name]
        covered = sum(1 for value in lines.values() if value)
        total_covered += covered
        if lines:
            print(f"{name:<{width}}  {len(lines):>6}  {covered:>7}  {100.0 * covered / len(lines):>6.1f}%")
        else:
            print(f"{name:<{width}}  {'-':>6}  {'-':>7}  {'-':>7}  (no procedural lines)")
    percent = 100.0 * total_covered / total_lines
    print(f"{'Total':<{width}}  {total_lines:>6}  {total_covered:>7}  {percent:>6.1f}%")

    if arguments.uncovered:
        with open(arguments.uncovered, "w", encoding="utf-8") as handle:
            for name in sources:
                missed = [line for line, value in table[name].items() if not value]
                for first, last in ranges(missed):
                    span = f"{first}" if first == last else f"{first}-{last}"
                    handle.write(f"{name}:{span}\n")
        print(f"line-coverage: uncovered line ranges in {arguments.uncovered}")

    verdict = "PASS" if percent >= arguments.target else "FAIL"
    print(f"line-coverage: {verdict}: {percent:.1f}% of {total_lines} RTL lines against {arguments.target:g}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
