#!/usr/bin/env python3
"""Line and branch coverage of the RTL at each level, from the coverage data of every run."""

import argparse
import collections
import json
import pathlib
import re
import sys

# kinds of point in the data files
STATEMENT_KINDS = {"block"}
ARM_KINDS = {"if", "else", "elsif", "case"}
OPERATOR_KINDS = {"cond_then", "cond_else"}


class Failure(Exception):
    pass


def read_points(path, points):
    """Add the counts of one data file to points, keyed by file, line, column and kind."""
    lines = path.read_text(encoding="latin-1").splitlines()
    if not lines or not lines[0].startswith("# SystemC::Coverage-"):
        raise Failure(f"{path}: not a coverage data file")
    count = 0
    for number, line in enumerate(lines[1:], start=2):
        match = re.fullmatch(r"C '(.*)' (\d+)", line)
        if not match:
            raise Failure(f"{path}:{number}: line not understood: {line[:80]!r}")
        fields = {}
        for field in match.group(1).split("\x01"):
            if not field:
                continue
            name, separator, value = field.partition("\x02")
            if not separator:
                raise Failure(f"{path}:{number}: field not understood: {field!r}")
            fields[name] = value
        missing = [name for name in ("f", "l", "n", "o") if name not in fields]
        if missing:
            raise Failure(f"{path}:{number}: no {', '.join(missing)} in the point")
        kind = fields["o"]
        if kind not in STATEMENT_KINDS | ARM_KINDS | OPERATOR_KINDS:
            raise Failure(f"{path}:{number}: point of unknown kind {kind!r}")
        key = (fields["f"], int(fields["l"]), int(fields["n"]), kind)
        span = points.setdefault(key, [set(), 0])
        span[0].update(span_lines(fields.get("S", ""), int(fields["l"])))
        span[1] += int(match.group(2))
        count += 1
    if count == 0:
        raise Failure(f"{path}: no points")


def span_lines(text, line):
    """Source lines of a point: its spans such as 12-14,17, else its own line."""
    result = set()
    for part in filter(None, text.split(",")):
        first, _, last = part.partition("-")
        result.update(range(int(first), int(last or first) + 1))
    return result or {line}


def simulation_only(path):
    """Lines between `ifndef SYNTHESIS and its `else or `endif."""
    result = set()
    depth = 0
    inside = None
    for number, text in enumerate(path.read_text().splitlines(), start=1):
        word = text.strip().split()
        directive = word[0] if word else ""
        if directive in ("`ifdef", "`ifndef"):
            depth += 1
            if inside is None and directive == "`ifndef" and word[1:2] == ["SYNTHESIS"]:
                inside = depth
        elif directive in ("`else", "`elsif") and inside == depth:
            result.add(number)
            inside = None
        elif directive == "`endif":
            if inside == depth:
                result.add(number)
                inside = None
            depth -= 1
        if inside is not None:
            result.add(number)
    return result


def read_exclusions(path, root):
    """FILE:LINE, the kind of point and a reason on each line; # starts a comment."""
    result = {}
    for number, text in enumerate(path.read_text().splitlines(), start=1):
        text = text.split("#", 1)[0].strip()
        if not text:
            continue
        match = re.fullmatch(r"(rtl/\S+\.sv):(\d+)\s+(\S+)\s+(\S.*)", text)
        if not match:
            raise Failure(f"{path}:{number}: expected FILE:LINE, a kind of point and a reason")
        name, line, kind = match.group(1), int(match.group(2)), match.group(3)
        if kind not in STATEMENT_KINDS | ARM_KINDS | OPERATOR_KINDS:
            raise Failure(f"{path}:{number}: no kind of point is called {kind!r}")
        source = root / name
        if not source.is_file() or line > len(source.read_text().splitlines()):
            raise Failure(f"{path}:{number}: {name}:{line} is no line of the RTL")
        result[(name, line, kind)] = match.group(4)
    return result


def level_files(designs, root):
    """Files of each level: those of its list, less the lists of the partitions it holds."""
    lists = {}
    for level, path in designs.items():
        design = json.loads((root / path).read_text())
        lists[level] = [name for name in design["files"] if name.startswith("rtl/")]
    result = {}
    for level, files in lists.items():
        owned = set(files)
        for other, other_files in lists.items():
            if other != level and f"rtl/{other}.sv" in files:
                owned -= set(other_files)
        result[level] = sorted(owned)
    return result


def figure(covered, total):
    return 100.0 * covered / total if total else 0.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("data", type=pathlib.Path, help="folder with runs.txt and the data files it names")
    parser.add_argument("--design", action="append", required=True, metavar="LEVEL=JSON")
    parser.add_argument("--exclusions", type=pathlib.Path, required=True)
    parser.add_argument("--bar", type=float, default=90.0)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--root", type=pathlib.Path, default=pathlib.Path("."))
    args = parser.parse_args()

    out = []
    verdict = "pass"
    try:
        designs = dict(item.split("=", 1) for item in args.design)
        files = level_files(designs, args.root)
        exclusions = read_exclusions(args.exclusions, args.root)

        listing = args.data / "runs.txt"
        if not listing.is_file():
            raise Failure(f"{listing} is missing")
        names = listing.read_text().split()
        if not names:
            raise Failure(f"{listing} names no data file")
        points = {}
        for name in names:
            path = args.data / name
            if not path.is_file():
                raise Failure(f"{path} is missing")
            read_points(path, points)

        # points and lines of the RTL, less the simulation-only code and the listed lines
        rtl = {name for level in files.values() for name in level}
        skipped = {name: simulation_only(args.root / name) for name in rtl}
        by_file = collections.defaultdict(list)
        for (name, line, column, kind), (span, count) in points.items():
            if name in rtl and line not in skipped[name] and (name, line, kind) not in exclusions:
                by_file[name].append((line, column, kind, span - skipped[name], count))

        # a listed point must still be in the data, unless the data leave out its file
        for name, line, kind in exclusions:
            if any(key[0] == name for key in points) and not any(
                    key[0] == name and key[1] == line and key[3] == kind for key in points):
                raise Failure(f"the excluded {kind} point at {name}:{line} is not in the data")

        out.append(f"coverage from {len(names)} runs in {args.data}, bar {args.bar:.0f}% at every level")
        out.append("lines: source lines of rtl/ that a statement block holds, each counted once over every "
                   "instance and run, covered once a block holding it ran")
        out.append("branches: arms of every if, else if, else and case, each counted once over every instance "
                   "and run, covered once taken; an if without else has an empty else arm")
        out.append(f"{'level':<18} {'lines':>15} {'%':>6} {'branches':>15} {'%':>6}  verdict")
        details = []
        for level in designs:
            line_hits = {}
            arms = [0, 0]
            operators = [0, 0]
            for name in files[level]:
                for line, column, kind, span, count in by_file.get(name, []):
                    if kind in OPERATOR_KINDS:
                        operators[0] += 1
                        operators[1] += count > 0
                        continue
                    for number in span:
                        line_hits[(name, number)] = line_hits.get((name, number), False) or count > 0
                    if kind in ARM_KINDS:
                        arms[0] += 1
                        arms[1] += count > 0
                        if count == 0:
                            details.append(f"{level} {name}:{line} {kind} arm never taken")
            lines = [len(line_hits), sum(line_hits.values())]
            for (name, number), hit in sorted(line_hits.items()):
                if not hit:
                    details.append(f"{level} {name}:{number} line never run")
            if lines[0] == 0 or arms[0] == 0:
                raise Failure(f"{level}: no points in its files")
            line_figure = figure(lines[1], lines[0])
            arm_figure = figure(arms[1], arms[0])
            good = line_figure >= args.bar and arm_figure >= args.bar
            if not good:
                verdict = "FAIL"
            out.append(f"{level:<18} {lines[1]:>6} of {lines[0]:<6} {line_figure:6.1f} "
                       f"{arms[1]:>6} of {arms[0]:<6} {arm_figure:6.1f}  {'pass' if good else 'FAIL'}")
            out.append(f"{'':<18} conditional-operator arms {operators[1]} of {operators[0]}, not judged")
        out.append(f"excluded: simulation-only code under `ifndef SYNTHESIS, and {len(exclusions)} listed points")
        out.append("")
        out.extend(sorted(details))
    except Failure as failure:
        verdict = "FAIL"
        out.append(f"coverage FAIL, {failure}")

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(out) + "\n")
    summary = [line for line in out if line and " never " not in line]
    print("\n".join(summary))
    print(f"coverage {verdict}, see {args.out}")
    return 0 if verdict == "pass" else 1


if __name__ == "__main__":
    sys.exit(main())
