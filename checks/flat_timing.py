#!/usr/bin/env python3
"""Flat timing of the top with its five partition instances, one OpenSTA session per mode and corner."""

import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys

LEVELS = ("hsb_top", "hsb_lane", "hsb_page_manager")
MODES = ("func", "shift")
CORNERS = ("slow", "fast")
JUDGED = {"slow": "setup", "fast": "hold"}
INSTANCES = {"hsb_lane": 4, "hsb_page_manager": 1}
# port-skew window between the port registers on both sides of a hop (specification, Port budgets), around the
# offset by which a partition's registers are clocked after the top's (floorplan document, Clocking)
SKEW_WINDOW_PS = 30.0
PARTITION_OFFSET_PS = 20.0


def intended_skew(source, target):
    """Capture less launch arrival that the clocking intends for a hop between two levels."""
    if source == "top" and target != "top":
        return PARTITION_OFFSET_PS
    if source != "top" and target == "top":
        return -PARTITION_OFFSET_PS
    return 0.0

# warnings that every session gives and that change nothing: the kit's liberty has timing groups on some
# output ports, and clk and hclk have no common period, which their max-delay exceptions cover
KNOWN_WARNINGS = (
    re.compile(r"^Warning 1212: .*asap7sc7p5t_\w+\.lib(\.gz)? line \d+, timing group from output port\.$"),
    re.compile(r"^Warning 1010: No common period was found between clocks clk and hclk\.$"),
)
# the session's own warning for each clock gate whose SE pin it holds at 0 in shift mode
GATE_OVERRIDE = re.compile(r"^Warning 1521: propagated logic value 1 differs from constraint value of 0 on pin "
                           r"\S+/SE\.$")
SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "flat_timing.tcl")


def pairs(values, kind):
    found = {}
    for value in values:
        key, _, setting = value.partition("=")
        if not setting:
            sys.exit(f"flat timing: {kind} {value} is not KEY=VALUE")
        found[key] = setting
    return found


def run_session(mode, corner, settings):
    folder = os.path.join(settings.out, f"{mode}_{corner}")
    os.makedirs(folder, exist_ok=True)
    env = dict(os.environ)
    env.update({
        "FLAT_MODE": mode,
        "FLAT_CORNER": corner,
        "FLAT_OUT": folder,
        "FLAT_THREADS": str(settings.threads),
        "FLAT_NETLISTS": " ".join(settings.netlists[level] for level in LEVELS),
        "FLAT_SDC": settings.sdcs[mode],
        "FLAT_CLOCKS": settings.clocks,
    })
    for level in LEVELS:
        env[f"FLAT_SPEF_{level}"] = settings.spefs[level]
    log = os.path.join(folder, "sta.log")
    with open(log, "w") as handle:
        status = subprocess.run([settings.sta, "-no_init", "-exit", settings.script], env=env, stdout=handle,
                                stderr=subprocess.STDOUT).returncode
    return read_session(mode, corner, folder, log, status)


def read_session(mode, corner, folder, log, status):
    session = {"mode": mode, "corner": corner, "folder": folder, "log": log, "notes": {}, "lists": {},
               "problems": []}
    overrides = 0
    if status != 0:
        session["problems"].append(f"sta exited with {status}")
    for line in open(log, errors="replace"):
        line = line.rstrip("\n")
        if line.startswith("flat: "):
            key, _, value = line[6:].partition(" ")
            session["notes"][key] = value
            session["lists"].setdefault(key, []).append(value)
        elif GATE_OVERRIDE.match(line):
            overrides += 1
        elif re.match(r"^(Warning|Error)\b", line) and not any(known.match(line) for known in KNOWN_WARNINGS):
            session["problems"].append(line)
    notes = session["notes"]
    if "done" not in notes:
        session["problems"].append("the session stopped early")
        return session
    if overrides > int(notes["gate_se_held_at_0"]):
        session["problems"].append(f"{overrides} warnings on gates' SE pins for {notes['gate_se_held_at_0']} gates")

    found = {value.split()[0]: int(value.split()[1]) for value in session["lists"].get("instances", [])}
    for master, count in INSTANCES.items():
        if found.get(master) != count:
            session["problems"].append(f"{found.get(master, 0)} instances of {master}, {count} expected")
    if int(notes["endpoints_unconstrained"]):
        session["problems"].append(f"{notes['endpoints_unconstrained']} unconstrained endpoints, listed in "
                                   f"{os.path.join(folder, 'unconstrained.txt')}, among them "
                                   + ", ".join(session["lists"].get("unconstrained", [])[:5]))
    for value in session["lists"].get("setup_issue", []):
        session["problems"].append(f"check_setup: {value}")
    if "none" not in [value.split()[-1] for value in session["lists"].get("parasitics", [])]:
        for kind in ("unannotated", "partial"):
            count = int(notes[f"drivers_{kind}"])
            if count:
                session["problems"].append(f"{count} {kind} drivers without parasitics, listed in "
                                           f"{os.path.join(folder, 'parasitics.rpt')}")
    session["crossing"] = read_crossing(os.path.join(folder, "crossing.tsv"))
    return session


def read_crossing(path):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for line in handle:
            row = dict(zip(header, line.rstrip("\n").split("\t")))
            row["slack_ps"] = float(row["slack_ps"])
            row["skew_ps"] = None if row["skew_ps"] == "-" else float(row["skew_ps"])
            rows.append(row)
    return rows


def figure(notes, key):
    return float(notes[key])


def summarize(session, report):
    notes = session["notes"]
    name = f"{session['mode']} {session['corner']}"
    judged = JUDGED[session["corner"]]
    report.append(f"\n{name}")
    summary = "no result"
    if "done" in notes:
        wns = figure(notes, f"wns_{judged}")
        tns = figure(notes, f"tns_{judged}")
        if wns < 0:
            session["problems"].append(f"{judged} WNS {wns:.1f} ps, TNS {tns:.1f} ps, "
                                       f"{notes[f'violations_{judged}']} endpoints")
        for check in ("setup", "hold"):
            role = "judged" if check == judged else "for information"
            report.append(f"  {check:5} WNS {figure(notes, f'wns_{check}'):8.1f} ps  "
                          f"TNS {figure(notes, f'tns_{check}'):10.1f} ps  "
                          f"{notes[f'violations_{check}']:>6} failing endpoints ({role})")
        report.append(f"  endpoints without a check: {notes['endpoints_unconstrained']} unconstrained, "
                      f"{notes['endpoints_constant']} held constant by the mode, {notes['endpoints_path_delay']} "
                      f"bounded by a path delay")
        report.append(f"  drivers without parasitics {notes['drivers_unannotated']}, with part of them "
                      f"{notes['drivers_partial']}, and {notes['drivers_unloaded']} without loads")
        for key in sorted(key for key in session["lists"] if key.startswith("reference_")):
            report.append(f"  port reference of {key[len('reference_'):]}: {notes[key]}")
        if int(notes["gate_se_held_at_0"]):
            report.append(f"  {notes['gate_se_held_at_0']} clock gates with SE held at 0, so that OpenSTA passes "
                          f"their clocks (all gates are open in this mode)")

        crossing = [row for row in session["crossing"] if row["check"] == judged]
        report.append(f"  {len(crossing)} endpoints reached across a partition boundary, the worst for {judged}:")
        for row in crossing[:5]:
            skew = "-" if row["skew_ps"] is None else f"{row['skew_ps']:.1f}"
            report.append(f"    {row['slack_ps']:8.1f} ps  skew {skew:>6} ps  {row['from']} to {row['to']}  "
                          f"{row['startpoint']} -> {row['endpoint']}")
        paired = [row for row in crossing if row["skew_ps"] is not None]
        if paired:
            skews = [row["skew_ps"] for row in paired]
            wide = [row for row in paired
                    if abs(row["skew_ps"] - intended_skew(row["from"], row["to"])) > SKEW_WINDOW_PS]
            skew_text = (f"skew {min(skews):.1f} to {max(skews):.1f} ps on {len(skews)} register pairs, "
                         f"{len(wide)} more than {SKEW_WINDOW_PS:.0f} ps from the intended skew")
            if wide:
                worst = max(wide, key=lambda row: abs(row["skew_ps"] - intended_skew(row["from"], row["to"])))
                session["problems"].append(
                    f"{len(wide)} register pairs across a boundary outside the skew window, the worst "
                    f"{worst['skew_ps']:.1f} ps against {intended_skew(worst['from'], worst['to']):+.0f} ps "
                    f"from {worst['from']} to {worst['to']} ({worst['startpoint']} -> {worst['endpoint']})")
        else:
            skew_text = "no register pair across a boundary"
        report.append(f"  {skew_text}")
        summary = f"{judged} WNS {wns:.1f} ps TNS {tns:.1f} ps"
        if crossing:
            summary += f", worst across a boundary {crossing[0]['slack_ps']:.1f} ps, {skew_text}"
    for problem in session["problems"][:20]:
        report.append(f"  problem: {problem}")
    if len(session["problems"]) > 20:
        report.append(f"  and {len(session['problems']) - 20} more problems, see {session['log']}")
    verdict = "FAIL" if session["problems"] else "pass"
    return f"hsb_top: flat timing {name} {verdict}, {summary}, see {session['folder']}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", default=[], help="LEVEL=FILE")
    parser.add_argument("--spef", action="append", default=[], help="LEVEL=FILE, or LEVEL=none")
    parser.add_argument("--sdc", action="append", default=[], help="MODE=FILE")
    parser.add_argument("--clocks", choices=("propagated", "ideal"), default="propagated")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--sta", default="sta")
    settings = parser.parse_args()
    settings.netlists = pairs(settings.netlist, "netlist")
    settings.spefs = pairs(settings.spef, "parasitics")
    settings.sdcs = pairs(settings.sdc, "constraints")

    missing = [f"{kind} of {key}" for kind, table, keys in (("netlist", settings.netlists, LEVELS),
                                                            ("parasitics", settings.spefs, LEVELS),
                                                            ("constraints", settings.sdcs, MODES))
               for key in keys if key not in table]
    missing += [path for table in (settings.netlists, settings.spefs, settings.sdcs) for path in table.values()
                if path != "none" and not os.path.isfile(path)]
    if missing:
        for item in missing:
            print(f"hsb_top: flat timing FAIL, missing {item}")
        return 1

    # the sessions read their script as they go, so each reads a copy that an edit cannot reach
    os.makedirs(settings.out, exist_ok=True)
    settings.script = shutil.copy(SCRIPT, settings.out)
    report = ["flat timing of hsb_top with its partition netlists",
              "netlists: " + ", ".join(settings.netlists[level] for level in LEVELS),
              "parasitics: " + ", ".join(f"{level} {settings.spefs[level]}" for level in LEVELS),
              f"clocks: {settings.clocks}; derates as the mode's constraints set them, 5% on cell and net delays and 10% on the srams",
              "setup is judged at the slow corner and hold at the fast one",
              "the top's port budgets count from the register nearest the mean of the top's own registers",
              "the sram macros have a typical timing view only, which is used at both corners"]
    if settings.clocks == "ideal" or "none" in settings.spefs.values():
        report.append("note: ideal clocks or missing parasitics, so these figures are not sign-off figures")
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, settings.jobs)) as pool:
        futures = [pool.submit(run_session, mode, corner, settings) for mode in MODES for corner in CORNERS]
        sessions = [future.result() for future in futures]

    verdicts = [summarize(session, report) for session in sessions]
    with open(os.path.join(settings.out, "summary.txt"), "w") as handle:
        handle.write("\n".join(report + [""] + verdicts) + "\n")
    print("\n".join(report))
    print()
    print("\n".join(verdicts))
    return 0 if all(not session["problems"] for session in sessions) else 1


if __name__ == "__main__":
    sys.exit(main())
