#!/usr/bin/env python3
# ============================================================================
# worst_paths.py
# Worst setup and hold path excerpts from sign-off reports
# ============================================================================

import argparse
import pathlib
import re
import sys

SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)")
NAMED = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(clock uncertainty|clock reconvergence pessimism|"
                   r"library (?:setup|hold|recovery|removal) time|output external delay|input external delay)")
NUMBER = re.compile(r"^-?\d+\.\d+$")


def stage(line):
    """Pin, cell, delay and time of a report line, or None."""
    tokens = line.split()
    for index, token in enumerate(tokens):
        if token in ("^", "v") and index >= 2 and index + 2 < len(tokens) + 1:
            if not (NUMBER.match(tokens[index - 1]) and NUMBER.match(tokens[index - 2])):
                return None
            pin = tokens[index + 1] if index + 1 < len(tokens) else "?"
            cell = tokens[index + 2].strip("()") if index + 2 < len(tokens) else ""
            return pin, cell, float(tokens[index - 2]), float(tokens[index - 1])
    return None


def fail(message):
    print(f"WORST FAIL  {message}")
    sys.exit(1)


def paths_of(report):
    text = report.read_text()
    blocks = re.split(r"\n(?=Startpoint: )", text)
    paths = []
    for block in blocks:
        if not block.lstrip().startswith("Startpoint:"):
            continue
        slack = [SLACK.match(line) for line in block.splitlines()]
        slack = [match for match in slack if match]
        if len(slack) != 1:
            fail(f"{report}: a path without exactly one slack line")
        paths.append((float(slack[0].group(1)), block))
    return paths


def field(block, name):
    match = re.search(rf"^{name}: (.*(?:\n {{6,}}\(.*\))?)", block, re.M)
    return " ".join(match.group(1).split()) if match else "?"


def summary(block):
    lines = block.splitlines()
    start = field(block, "Startpoint").split()[0]
    arrival_end = next(i for i, line in enumerate(lines) if "data arrival time" in line)
    launch, data, capture, adjustments = [], [], [], []
    section = "launch"
    for line in lines[:arrival_end]:
        found = stage(line)
        if not found:
            continue
        pin = found[0]
        if section == "launch" and pin == start:
            section = "data"
        launch.append(found) if section == "launch" else data.append(found)
        if section == "launch" and pin.startswith(start + "/"):
            section = "data"
    for line in lines[arrival_end + 1:]:
        found = stage(line)
        if found:
            capture.append(found)
            continue
        named = NAMED.match(line)
        if named:
            adjustments.append((named.group(3), float(named.group(1))))
    return launch, data, capture, adjustments


def excerpt(level, mode, corner, check, slack, block):
    launch, data, capture, adjustments = summary(block)
    out = [f"{level}, mode {mode}, {corner}, {check}: slack {slack:+.3f} ns"]
    out.append(f"  start  {field(block, 'Startpoint')}")
    out.append(f"  end    {field(block, 'Endpoint')}")
    out.append(f"  group  {field(block, 'Path Group')}")
    if launch:
        out.append(f"  start reached at  {launch[-1][3]:.3f} ns (launch clock, {len(launch)} stages, and any input delay)")
    if data:
        start_time = launch[-1][3] if launch else 0.0
        cells = [found for found in data if found[0].endswith(("/X", "/Y", "/Q", "/Q_N", "(in)")) or "/A_DOUT" in found[0]]
        out.append(f"  data path  {data[-1][3] - start_time:.3f} ns, {len(cells)} cells, largest delays:")
        for pin, cell, delay, _ in sorted(data, key=lambda found: -found[2])[:4]:
            out.append(f"    {delay:6.3f}  {pin} ({cell})")
    if capture:
        out.append(f"  capture clock at the end  {capture[-1][3]:.3f} ns ({len(capture)} stages)")
    for name, value in adjustments:
        out.append(f"  {name}  {value:+.3f} ns")
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folders", nargs="+", help="sign-off output folders, one per level")
    arguments = parser.parse_args()

    judged = {"setup": "slow", "hold": "fast"}
    for folder in map(pathlib.Path, arguments.folders):
        level = folder.name
        timing = folder / "timing"
        modes = sorted(path.name for path in timing.glob("*") if path.is_dir())
        if not modes:
            fail(f"{timing}: no mode folders")
        for mode in modes:
            for check, corner in judged.items():
                corners = sorted((timing / mode).glob(f"{corner}_*"))
                if len(corners) != 1:
                    fail(f"{timing / mode}: {len(corners)} folders of the {corner} corner")
                report = corners[0] / f"{check}.rpt"
                if not report.is_file():
                    fail(f"{report} missing")
                paths = paths_of(report)
                if not paths:
                    fail(f"{report}: no paths")
                slack, block = min(paths, key=lambda path: path[0])
                print(excerpt(level, mode, corners[0].name, check, slack, block))
                print()


if __name__ == "__main__":
    main()
