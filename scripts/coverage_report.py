#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict

# files that give no coverage points, each with its reason
NO_POINTS = {
    "rtl/ct_pkg.sv": "declarations and straight-line functions",
    "rtl/ctx/ecp5_blackbox.sv": "black-box declaration for synthesis",
    "rtl/lib/pulse_sync.sv": "instantiated by no module",
    "rtl/port/rgmii_tx.sv": "cell instances only",
    "rtl/top/clocks.sv": "cell instances only",
    "rtl/top/ecp5_cells.sv": "black-box declarations for synthesis",
}


def relative(path, root):
    path = os.path.normpath(os.path.abspath(path))
    return os.path.relpath(path, root) if path.startswith(root + os.sep) else None


def counted(name):
    return name is not None and name.startswith("rtl/") and not name.startswith("rtl/sim/") \
        and name.endswith(".sv")


def read_info(path, root):
    lines = defaultdict(dict)
    current = None
    with open(path) as info:
        for number, text in enumerate(info, 1):
            text = text.strip()
            if text.startswith("SF:"):
                current = relative(text[3:], root)
            elif text.startswith("DA:"):
                match = re.fullmatch(r"DA:(\d+),(\d+)", text)
                if not match or current is None:
                    raise SystemExit(f"FAIL {path}:{number}: cannot read '{text}'")
                line, count = int(match.group(1)), int(match.group(2))
                if counted(current):
                    lines[current][line] = max(lines[current].get(line, 0), count)
            elif text == "end_of_record":
                current = None
            elif not re.match(r"(TN|BRDA|BRF|BRH|LF|LH|FN|FNDA|FNF|FNH):", text) and text:
                raise SystemExit(f"FAIL {path}:{number}: unknown record '{text}'")
    return lines


def read_points(path, root):
    points = defaultdict(dict)
    with open(path) as data:
        for number, text in enumerate(data, 1):
            if text.startswith("#"):
                continue
            match = re.fullmatch(r"C '(.*)' (\d+)\n?", text)
            if not match:
                raise SystemExit(f"FAIL {path}:{number}: cannot read a coverage point")
            fields = dict(item.split("\x02", 1) for item in match.group(1).split("\x01") if item)
            name = relative(fields.get("f", ""), root)
            if not counted(name):
                continue
            # the same statement in every instance and every build is one point
            key = (fields.get("l"), fields.get("n"), fields.get("t"), fields.get("o"))
            points[name][key] = points[name].get(key, 0) + int(match.group(2))
    return points


def groups(numbers):
    runs = []
    for number in sorted(numbers):
        if runs and number == runs[-1][1] + 1:
            runs[-1][1] = number
        else:
            runs.append([number, number])
    return runs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", required=True)
    parser.add_argument("--minimum", type=float, required=True)
    parser.add_argument("--uncovered", required=True)
    parser.add_argument("info")
    arguments = parser.parse_args()
    root = os.path.abspath(arguments.root)

    lines = read_info(arguments.info, root)
    points = read_points(os.path.splitext(arguments.info)[0] + ".dat", root)
    sources = sorted(os.path.relpath(os.path.join(folder, name), root)
                     for folder, _, names in os.walk(os.path.join(root, "rtl"))
                     for name in names)
    sources = [name for name in sources if counted(name)]
    problems = []

    print("| File | Lines | Covered | Line % | Points | Covered | Point % |")
    print("|---|---:|---:|---:|---:|---:|---:|")
    total_lines = total_hit = total_points = total_points_hit = 0
    for name in sources:
        file_lines = lines.get(name, {})
        file_points = points.get(name, {})
        if not file_lines:
            if name in NO_POINTS:
                print(f"| {name} | no points, {NO_POINTS[name]} | | | | | |")
            else:
                problems.append(f"{name} has no coverage data")
            continue
        if name in NO_POINTS:
            problems.append(f"{name} is listed as giving no points but has coverage data")
        hit = sum(1 for count in file_lines.values() if count > 0)
        points_hit = sum(1 for count in file_points.values() if count > 0)
        total_lines += len(file_lines)
        total_hit += hit
        total_points += len(file_points)
        total_points_hit += points_hit
        print(f"| {name} | {len(file_lines)} | {hit} | {100.0 * hit / len(file_lines):.1f} "
              f"| {len(file_points)} | {points_hit} "
              f"| {100.0 * points_hit / max(len(file_points), 1):.1f} |")
    for name in sorted(set(NO_POINTS) - set(sources)):
        problems.append(f"{name} is listed as giving no points but is not a source under rtl/")
    for name in sorted(set(lines) - set(sources)):
        problems.append(f"{name} has coverage data but is not a source under rtl/")
    if total_lines == 0:
        problems.append("no lines of rtl/ in the coverage data")
        total = 0.0
    else:
        total = 100.0 * total_hit / total_lines
    print(f"| Total | {total_lines} | {total_hit} | {total:.1f} | {total_points} | {total_points_hit} "
          f"| {100.0 * total_points_hit / max(total_points, 1):.1f} |")

    with open(arguments.uncovered, "w") as output:
        for name in sources:
            missed = [line for line, count in lines.get(name, {}).items() if count == 0]
            points_missed = sorted((int(key[0]), int(key[1]), key[3]) for key, count in points.get(name, {}).items()
                                   if count == 0)
            if not missed and not points_missed:
                continue
            with open(os.path.join(root, name)) as source:
                text = source.read().split("\n")
            output.write(f"{name}: {len(missed)} lines, {len(points_missed)} points\n")
            for first, last in groups(missed):
                span = f"{first}" if first == last else f"{first}-{last}"
                output.write(f"  lines {span}: {text[first - 1].strip()}\n")
            for line, column, comment in points_missed:
                output.write(f"  point {line}:{column} {comment}: {text[line - 1].strip()}\n")

    for problem in problems:
        print(f"FAIL {problem}")
    print(f"line coverage {total:.2f}% of {total_lines} lines, minimum {arguments.minimum:g}%")
    if total < arguments.minimum:
        print("FAIL line coverage below the minimum")
        return 1
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
