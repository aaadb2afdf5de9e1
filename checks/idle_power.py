#!/usr/bin/env python3
"""Idle power against full-load standard-cell power, from simulated register and port activity."""

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys

LEVELS = ("hsb_top", "hsb_lane", "hsb_page_manager")
WINDOWS = ("idle", "workload")
RATIO_LIMIT_PCT = 15.0
# least share of the registers, inputs and sram outputs that must take their activity from the simulation
COVERAGE_MIN_PCT = 98.0
# least share of cycles with a beat at every lane's demapper and decoder port for the workload window to count
# as full load
FULL_LOAD_MIN_PCT = 90.0
SAIF_SCOPE = "hsb_power_bench.bench.dut."
# clock gates that synthesis adds are named so; every other gate of a netlist is one of the rtl's own
SYNTHESIS_GATES = ("clockgate$",)
SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "idle_power.tcl")
INSTANCE_LINE = re.compile(r"^\s*(\w+)\s+\\?(\S+?)\s*\(")
INPUT_LINE = re.compile(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);")


class CheckError(Exception):
    pass


def pairs(values, kind):
    found = {}
    for value in values:
        key, _, setting = value.partition("=")
        if not setting:
            raise CheckError(f"{kind} {value} is not KEY=VALUE")
        found[key] = setting
    return found


# simulation
def simulate(bench, window, stop, folder, settings):
    saif = os.path.join(folder, f"{window}_{stop}.saif")
    log = os.path.join(folder, f"{window}_{stop}.log")
    words = [bench, "+test=workload", f"+window={window}", f"+stop={stop}", f"+activity={saif}",
             f"+settle={settings.settle}", f"+length={settings.lengths[window]}"]
    with open(log, "w") as handle:
        status = subprocess.run(words, stdout=handle, stderr=subprocess.STDOUT).returncode
    notes = {}
    for line in open(log, errors="replace"):
        if line.startswith("power_bench: "):
            key, _, value = line[13:].strip().partition(" ")
            notes[key] = value
    if status != 0 or stop not in notes:
        raise CheckError(f"simulation of the {window} window to its {stop} failed, see {log}")
    return saif, notes


def check_window(window, notes, length):
    beats = {port: [int(value) for value in notes[f"{port}_beats"].split()] for port in ("demap", "decoder")}
    transfers = {key: int(notes[key]) for key in ("axi_transfers", "feedback_messages", "ahb_transfers")}
    if window == "idle":
        if any(sum(values) for values in beats.values()) or any(transfers.values()):
            raise CheckError(f"traffic in the idle window: {notes}")
        return "no transfer at any port"
    lowest = min(min(values) for values in beats.values())
    if 100.0 * lowest / length < FULL_LOAD_MIN_PCT:
        raise CheckError(f"the workload window is not full load, a lane port moved only {lowest} beats in "
                         f"{length} cycles")
    return (f"every lane took and delivered at least {lowest} beats in {length} cycles, "
            f"{transfers['axi_transfers']} AXI transfers, {transfers['feedback_messages']} messages")


def read_saif(path):
    duration = None
    values = {}
    scopes = []
    for line in open(path):
        text = line.strip()
        if text.startswith("(DURATION"):
            duration = int(text[9:].strip(" )"))
        elif text.startswith("(TIMESCALE"):
            if text != "(TIMESCALE 1ps)":
                raise CheckError(f"{path}: timescale {text}, 1ps expected")
        elif text.startswith("(INSTANCE "):
            scopes.append(text[10:])
        elif text == "(NET":
            scopes.append("")
        elif text == ")":
            if scopes:
                scopes.pop()
        elif text.startswith("(") and " (T1 " in text:
            name, _, rest = text[1:].partition(" ")
            full = ".".join(scope for scope in scopes if scope) + "." + name.replace("\\", "")
            if full.startswith(SAIF_SCOPE):
                high = re.search(r"\(T1 (\d+)\)", rest)
                toggles = re.search(r"\(TC (\d+)\)", rest)
                values[full[len(SAIF_SCOPE):]] = (int(high.group(1)), int(toggles.group(1)))
    if duration is None or not values:
        raise CheckError(f"{path}: no duration or no design signals")
    return duration, values


def window_activity(start_saif, end_saif):
    start_duration, start = read_saif(start_saif)
    end_duration, end = read_saif(end_saif)
    duration = end_duration - start_duration
    if duration <= 0:
        raise CheckError(f"{end_saif} ends before {start_saif}")
    activity = {}
    for name, (high, toggles) in end.items():
        high_before, toggles_before = start.get(name, (0, 0))
        activity[name] = ((toggles - toggles_before) / duration, (high - high_before) / duration)
    return duration, activity


# names in the netlists
def netlist_instances(path, masters):
    found = []
    with open(path) as handle:
        for line in handle:
            match = INSTANCE_LINE.match(line)
            if match and match.group(1).startswith(masters):
                found.append((match.group(1), match.group(2)))
    return found


def top_inputs(path):
    names = []
    with open(path) as handle:
        for line in handle:
            match = INPUT_LINE.match(line)
            if not match:
                if line.strip().startswith(("wire", "assign")) or re.match(r"^\s*\w+\s+\S+\s*\($", line):
                    break
                continue
            for name in match.group(3).replace(" ", "").split(","):
                if match.group(1) is None:
                    names.append(name)
                else:
                    high, low = int(match.group(1)), int(match.group(2))
                    names += [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
    return names


def read_registers(path):
    rows = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) >= 5 and fields[1] == "kept":
                rows.append(fields)
    if not rows:
        raise CheckError(f"{path}: no kept registers")
    return rows


def write_activity(path, activity, settings, levels):
    counts = {"register": 0, "register_unsimulated": 0, "port": 0, "port_unsimulated": 0, "macro": 0, "gate": 0,
              "gate_unsimulated": []}
    lines = []

    def emit(kind, name, value, inverted=False):
        density, duty = value
        if inverted:
            duty = 1.0 - duty
        lines.append(f"annotate {kind} {{{name}}} {density:.6g} {duty:.6g}")
        counts[kind] += 1

    for level, prefix, path_prefix in levels:
        for source, _, instance, pin, polarity, *_ in settings.registers[level]:
            name = prefix + source
            value = activity.get(name)
            if value is None and name.endswith("[0]"):
                value = activity.get(name[:-3])
            if value is None:
                counts["register_unsimulated"] += 1
                continue
            emit("register", f"{path_prefix}{instance}/{pin}", value, polarity == "inverted")

        for master, instance in settings.macros[level]:
            bits = [name for name in activity if name.startswith(f"{prefix}{instance}.rd_out[")]
            for name in bits:
                emit("macro", f"{path_prefix}{instance}/{name[len(prefix) + len(instance) + 1:]}", activity[name])

        # the enables of the rtl's own clock gates; those that synthesis added take theirs from the logic
        for master, instance in settings.gates[level]:
            value = activity.get(f"{prefix}{instance}.ENA")
            if value is not None:
                emit("gate", f"{path_prefix}{instance}/ENA", value)
            elif not instance.startswith(SYNTHESIS_GATES):
                counts["gate_unsimulated"].append(f"{path_prefix}{instance}")

    for name in settings.inputs:
        if name in ("clk", "hclk"):
            continue
        value = activity.get(name)
        if value is None and name.endswith("[0]"):
            value = activity.get(name[:-3])
        if value is None:
            counts["port_unsimulated"] += 1
            continue
        emit("port", name, value)

    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return counts


# power
def run_power(window, activity_file, folder, settings, override):
    env = dict(os.environ)
    env.update({
        "POWER_OUT": folder,
        "POWER_THREADS": str(settings.threads),
        "POWER_NETLISTS": " ".join(settings.netlists[level] for level in LEVELS),
        "POWER_PARASITICS": " ".join(f"{path} {spef}" for path, spef in settings.parasitics),
        "POWER_SDC": settings.sdc,
        "POWER_CLOCKS": "propagated" if settings.parasitics else "ideal",
        "POWER_ACTIVITY": activity_file,
        "POWER_OVERRIDE": override,
    })
    log = os.path.join(folder, "sta.log")
    with open(log, "w") as handle:
        status = subprocess.run([settings.sta, "-no_init", "-exit", settings.script], env=env, stdout=handle,
                                stderr=subprocess.STDOUT).returncode
    notes = {}
    problems = []
    for line in open(log, errors="replace"):
        line = line.rstrip("\n")
        if line.startswith("power: "):
            words = line[7:].split(" ")
            key = " ".join(words[:-1]) if words[0] in ("annotated", "missing", "parasitics") else words[0]
            notes[key] = words[-1]
        elif re.match(r"^(Warning|Error)\b", line) and "timing group from output port" not in line \
                and "No common period was found between clocks clk and hclk" not in line:
            problems.append(line)
    if status != 0 or "done" not in notes:
        raise CheckError(f"power of the {window} window failed, see {log}")
    if problems:
        raise CheckError(f"power of the {window} window: {problems[0]} ({len(problems)} messages), see {log}")
    with open(os.path.join(folder, "power.json")) as handle:
        groups = json.load(handle)
    return notes, groups


def share(part, whole):
    return 100.0 * part / whole if whole else 0.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bench", required=True, help="simulator binary of the power bench")
    parser.add_argument("--netlist", action="append", default=[], help="LEVEL=FILE")
    parser.add_argument("--spef", action="append", default=[], help="LEVEL=FILE, left out for no parasitics")
    parser.add_argument("--registers", action="append", default=[], help="LEVEL=FILE")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--override", default="", help="activity that replaces the simulated one in the idle window")
    parser.add_argument("--settle", type=int, default=200)
    parser.add_argument("--idle-cycles", type=int, default=2000)
    parser.add_argument("--workload-cycles", type=int, default=8000)
    parser.add_argument("--rtl", nargs="*", default=[], help="files that the netlists were made from")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--sta", default="sta")
    settings = parser.parse_args()
    settings.lengths = {"idle": settings.idle_cycles, "workload": settings.workload_cycles}
    report = []
    try:
        settings.netlists = pairs(settings.netlist, "netlist")
        spefs = pairs(settings.spef, "parasitics")
        register_files = pairs(settings.registers, "register list")
        missing = [f"netlist of {level}" for level in LEVELS if level not in settings.netlists]
        missing += [f"register list of {level}" for level in LEVELS if level not in register_files]
        given = [settings.bench, settings.sdc, settings.override] + list(settings.netlists.values()) \
            + list(spefs.values()) + list(register_files.values())
        missing += [path for path in given if path and not os.path.isfile(path)]
        if missing:
            raise CheckError("missing " + ", ".join(missing))
        # the sessions read their script as they go, so each reads a copy that an edit cannot reach
        os.makedirs(settings.out, exist_ok=True)
        settings.script = shutil.copy(SCRIPT, settings.out)

        # partition instances, sram macros and clock gates of every level
        partitions = netlist_instances(settings.netlists["hsb_top"], ("hsb_lane", "hsb_page_manager"))
        if sorted(master for master, _ in partitions) != ["hsb_lane"] * 4 + ["hsb_page_manager"]:
            raise CheckError(f"partition instances in {settings.netlists['hsb_top']}: {partitions}")
        levels = [("hsb_top", "", "")] + [(master, f"{instance}.", f"{instance}/") for master, instance in partitions]
        settings.registers = {level: read_registers(register_files[level]) for level in LEVELS}
        settings.macros = {level: netlist_instances(settings.netlists[level], ("fakeram",)) for level in LEVELS}
        settings.gates = {level: netlist_instances(settings.netlists[level], ("ICG",)) for level in LEVELS}
        settings.inputs = top_inputs(settings.netlists["hsb_top"])
        settings.parasitics = []
        if spefs:
            if sorted(spefs) != sorted(LEVELS):
                raise CheckError("parasitics are given for " + ", ".join(sorted(spefs)) + ", not for every level")
            settings.parasitics = [("hsb_top", spefs["hsb_top"])] + \
                [(instance, spefs[master]) for master, instance in partitions]

        newer = [path for path in settings.rtl if any(os.path.getmtime(path) > os.path.getmtime(netlist)
                                                      for netlist in settings.netlists.values())]
        if newer:
            report.append("note: " + ", ".join(newer[:3]) + (" and more" if len(newer) > 3 else "")
                          + " changed after the netlists were written")

        # both ends of both windows
        with concurrent.futures.ThreadPoolExecutor(max_workers=4) as pool:
            runs = {(window, stop): pool.submit(simulate, settings.bench, window, stop, settings.out, settings)
                    for window in WINDOWS for stop in ("start", "end")}
            runs = {key: future.result() for key, future in runs.items()}

        activity_files = {}
        for window in WINDOWS:
            notes = runs[(window, "end")][1]
            traffic = check_window(window, notes, settings.lengths[window])
            duration, activity = window_activity(runs[(window, "start")][0], runs[(window, "end")][0])
            activity_files[window] = os.path.join(settings.out, f"{window}_activity.tcl")
            counts = write_activity(activity_files[window], activity, settings, levels)
            report.append(f"{window}: cycles {runs[(window, 'start')][1]['start']} to {notes['end']} ({duration} ps), "
                          f"{traffic}")
            report.append(f"  from the simulation: {counts['register']} register outputs, {counts['port']} inputs, "
                          f"{counts['macro']} sram outputs, {counts['gate']} enables of the rtl's clock gates")
            if counts["register_unsimulated"] or counts["port_unsimulated"]:
                report.append(f"  not in the simulation: {counts['register_unsimulated']} registers, "
                              f"{counts['port_unsimulated']} inputs")
            if counts["gate_unsimulated"]:
                raise CheckError(f"{len(counts['gate_unsimulated'])} clock gates of the rtl in the netlists are not in "
                                 f"the simulation, so netlists and rtl differ: "
                                 + ", ".join(counts["gate_unsimulated"][:4]))

        for window in WINDOWS:
            os.makedirs(os.path.join(settings.out, window), exist_ok=True)
        with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
            sessions = {window: pool.submit(run_power, window, activity_files[window],
                                            os.path.join(settings.out, window), settings,
                                            settings.override if window == "idle" else "")
                        for window in WINDOWS}
            sessions = {window: future.result() for window, future in sessions.items()}
    except CheckError as error:
        print("\n".join(report))
        print(f"hsb_top: idle power FAIL, {error}")
        return 1

    problems = []
    cells = {}
    for window in WINDOWS:
        notes, groups = sessions[window]
        registers = int(notes["registers"])
        inputs = int(notes["inputs"])
        macro_outputs = int(notes["macro_outputs"])
        gates = int(notes["clock_gates"])
        annotated = {kind: int(notes[f"annotated {kind}"]) for kind in ("register", "port", "macro", "gate")}
        unmatched = sum(int(notes[f"missing {kind}"]) for kind in ("register", "port", "macro", "gate"))
        shares = {"register outputs": share(annotated["register"], registers),
                  "inputs": share(annotated["port"], inputs),
                  "sram outputs": share(annotated["macro"], macro_outputs)}
        cells[window] = groups["Total"]["total"] - groups["Macro"]["total"] - groups["Pad"]["total"]
        source = "routed with parasitics" if settings.parasitics else "synthesized, no parasitics"
        report.append(f"{window} power, {source}:")
        for group in ("Sequential", "Combinational", "Clock", "Macro"):
            report.append(f"  {group:14} {groups[group]['total'] * 1e3:10.3f} mW")
        report.append(f"  standard cells {cells[window] * 1e3:10.3f} mW")
        report.append("  annotated share: " + ", ".join(f"{name} {value:.1f}%" for name, value in shares.items())
                      + f" ({annotated['register']} of {registers}, {annotated['port']} of {inputs}, "
                      f"{annotated['macro']} of {macro_outputs})")
        report.append(f"  clock gates: {annotated['gate']} of {gates} take their enable from the simulation, the "
                      f"other {gates - annotated['gate']} (added by synthesis) from their enable logic over the "
                      f"simulated registers and inputs; every gated clock follows its gate's enable")
        report.append(f"  left to the tool: clk and hclk at their periods, the combinational nets propagated from "
                      f"the annotated pins, and {registers - annotated['register']} registers, "
                      f"{inputs - annotated['port']} inputs and {macro_outputs - annotated['macro']} sram outputs "
                      f"without annotation at the tool's defaults; {unmatched} simulated names not in the netlists")
        if sessions[window][0].get("override"):
            report.append(f"  override: {sessions[window][0]['override']} replaces part of the simulated activity")
        simulated = sum(annotated.values()) + unmatched
        if share(unmatched, simulated) > 100.0 - COVERAGE_MIN_PCT:
            problems.append(f"{unmatched} of {simulated} simulated names of the {window} window are not in the "
                            f"netlists")
        for name, value in shares.items():
            if value < COVERAGE_MIN_PCT:
                problems.append(f"{name} of the {window} window annotated at {value:.1f}%, below "
                                f"{COVERAGE_MIN_PCT:.0f}%")

    ratio = share(cells["idle"], cells["workload"])
    if ratio > RATIO_LIMIT_PCT:
        problems.append(f"idle power is {ratio:.1f}% of full load, over {RATIO_LIMIT_PCT:.0f}%")
    with open(os.path.join(settings.out, "summary.txt"), "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))
    for problem in problems:
        print(f"  problem: {problem}")
    verdict = "FAIL" if problems else "pass"
    print(f"hsb_top: idle power {verdict}, {cells['idle'] * 1e3:.3f} mW idle against {cells['workload'] * 1e3:.3f} mW "
          f"full load in the standard cells, {ratio:.1f}% (limit {RATIO_LIMIT_PCT:.0f}%), see {settings.out}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
