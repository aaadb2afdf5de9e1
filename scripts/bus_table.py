#!/usr/bin/env python3
"""Slack columns of the integration manual's bus tables, from the bus reports of a flat-timing run."""

import argparse
import os
import re
import sys

CORNERS = ("slow", "fast")
CHECKS = ("setup", "hold")
BUSES = ("axi_read", "axi_write", "axi_ar", "axi_b", *(f"demap_{lane}" for lane in range(4)),
         *(f"decoder_{lane}" for lane in range(4)), "page_manager", "messages")
COLUMNS = ["bus", "hop", "check", "slack_ps", "startpoint", "endpoint"]
HEADER_KEYS = ("mode", "corner", "clocks", "date", "input")


class TableError(Exception):
    pass


def read_log(path):
    if not os.path.isfile(path):
        raise TableError(f"{path} is missing")
    hops = None
    done = False
    for line in open(path, errors="replace"):
        if line.startswith("flat: bus_hops "):
            hops = int(line.split()[2])
        elif line.strip() == "flat: done":
            done = True
    if hops is None or not done:
        raise TableError(f"{path} has no bus_hops count or stops before done")
    return hops


def read_report(path, mode, corner):
    if not os.path.isfile(path):
        raise TableError(f"{path} is missing")
    headers = {"input": []}
    rows = []
    seen_columns = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.endswith("\n"):
                raise TableError(f"{path} line {number} is cut short: {line!r}")
            text = line.rstrip("\n")
            match = re.fullmatch(r"# (\w+) (.+)", text)
            if match and not seen_columns and match.group(1) in HEADER_KEYS:
                key, value = match.groups()
                if key == "input":
                    headers["input"].append(value)
                else:
                    headers[key] = value
                continue
            if text.split("\t") == COLUMNS and not seen_columns:
                seen_columns = True
                continue
            fields = text.split("\t")
            if not seen_columns or len(fields) != len(COLUMNS) or fields[2] not in CHECKS or not fields[0] \
                    or not fields[1]:
                raise TableError(f"{path} line {number} is not understood: {text!r}")
            bus, hop, check, slack, start, end = fields
            if slack == "none":
                raise TableError(f"{path} line {number}: no constrained path for {check} on {bus}, {hop}")
            try:
                value = float(slack)
            except ValueError:
                raise TableError(f"{path} line {number} has no slack: {text!r}") from None
            rows.append((bus, hop, check, value, start, end))
    if headers.get("mode") != mode or headers.get("corner") != corner:
        raise TableError(f"{path} is of mode {headers.get('mode')} and corner {headers.get('corner')}, "
                         f"{mode} and {corner} expected")
    if not seen_columns or not rows:
        raise TableError(f"{path} has no rows")
    return headers, rows


def read_session(run, mode, corner):
    folder = os.path.join(run, f"{mode}_{corner}")
    expected = read_log(os.path.join(folder, "sta.log"))
    headers, rows = read_report(os.path.join(folder, "buses.tsv"), mode, corner)
    hops = {}
    order = []
    for bus, hop, check, slack, start, end in rows:
        key = (bus, hop)
        if key not in hops:
            hops[key] = {}
            order.append(key)
        if check in hops[key]:
            raise TableError(f"{folder}: {check} of {bus}, {hop} is given twice")
        hops[key][check] = (slack, start, end)
    for key in order:
        missing = [check for check in CHECKS if check not in hops[key]]
        if missing:
            raise TableError(f"{folder}: {' and '.join(missing)} of {key[0]}, {key[1]} is missing")
    if len(order) != expected:
        raise TableError(f"{folder}: {len(order)} hops in buses.tsv, the session reported {expected}")
    absent = [bus for bus in BUSES if bus not in {key[0] for key in order}]
    if absent:
        raise TableError(f"{folder}: no hop of {', '.join(absent)}")
    return headers, order, hops


def run_text(run, mode, sessions):
    lines = [f"flat-timing run in {run}, mode {mode}"]
    for corner in CORNERS:
        headers = sessions[corner][0]
        lines.append(f"  {corner} corner: session written {headers.get('date', 'at an unknown time')} UTC, "
                     f"clocks {headers.get('clocks', 'unknown')}")
    lines.append("  inputs (bytes, last change UTC):")
    lines += [f"    {entry}" for entry in sessions[CORNERS[0]][0]["input"]]
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="folder of a flat-timing run, such as build/checks/flat_timing/final")
    parser.add_argument("--mode", default="func", choices=("func", "shift"))
    parser.add_argument("--format", default="text", choices=("text", "rst"))
    settings = parser.parse_args()

    try:
        if not os.path.isdir(settings.run):
            raise TableError(f"{settings.run} is not a folder")
        sessions = {corner: read_session(settings.run, settings.mode, corner) for corner in CORNERS}
        order = sessions[CORNERS[0]][1]
        for corner in CORNERS[1:]:
            if sessions[corner][1] != order:
                raise TableError(f"the {corner} corner lists other hops than the {CORNERS[0]} one")
        inputs = {corner: sessions[corner][0]["input"] for corner in CORNERS}
        if inputs["slow"] != inputs["fast"]:
            raise TableError("the two corners read different inputs")
    except TableError as error:
        print(f"bus table: FAIL, {error}")
        return 1

    columns = [(corner, check) for corner in CORNERS for check in CHECKS]
    out = run_text(settings.run, settings.mode, sessions)
    for bus in BUSES:
        keys = [key for key in order if key[0] == bus]
        worst = {column: min(sessions[column[0]][2][key][column[1]] for key in keys) for column in columns}
        if settings.format == "rst":
            out += ["", f".. list-table:: {bus}, slack in ps", "   :header-rows: 1", "",
                    "   * - hop"] + [f"     - {check} {corner}" for corner, check in columns]
            for key in keys + [(bus, "worst")]:
                values = worst if key[1] == "worst" else \
                    {column: sessions[column[0]][2][key][column[1]] for column in columns}
                out.append(f"   * - {key[1]}")
                out += [f"     - {values[column][0]:+.1f}" for column in columns]
            continue
        out += ["", bus, f"  {'hop':40}" + "".join(f"{check + ' ' + corner:>13}" for corner, check in columns)]
        for key in keys:
            out.append(f"  {key[1]:40}" + "".join(f"{sessions[corner][2][key][check][0]:13.1f}"
                                                  for corner, check in columns))
        out.append(f"  {'worst':40}" + "".join(f"{worst[column][0]:13.1f}" for column in columns))
        for column in columns:
            slack, start, end = worst[column]
            out.append(f"    worst {column[1]} at the {column[0]} corner: {start} -> {end}")
    print("\n".join(out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
