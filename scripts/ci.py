#!/usr/bin/env python3
"""Run the continuous-integration steps, each once its inputs are built, and judge them against signoff/pending."""

import argparse
import os
import pathlib
import subprocess
import sys
import time

LEVELS = ["hsb_lane", "hsb_page_manager", "hsb_top"]
PARTITIONS = LEVELS[:2]


def steps(threads):
    """(name, command, steps it waits for, threads it takes, layout group)."""
    make = ["make", f"THREADS={threads}"]
    # the layout's chain is the longest, so its steps are started first whenever they are ready
    table = [
        ("synthesis", make + ["-j", "2", "synth-hsb_lane", "synth-hsb_page_manager"], [], 2, "layout"),
        ("layout_partitions", make + ["-j", "2", "views-hsb_lane", "views-hsb_page_manager"], ["synthesis"],
         2 * int(threads), "layout"),
        ("placement_top", make + ["place-hsb_top"], ["layout_partitions"], int(threads), "layout"),
        ("layout_top", make + ["eco-hsb_top"], ["placement_top"], int(threads), "layout"),
    ]
    for level in LEVELS:
        table.append((f"mutants_{level}", ["make", "THREADS=2", f"mutants-{level}"], [], 2, None))
    table += [
        ("unit_benches", make + ["sim"], [], int(threads), None),
        ("coverage", make + ["coverage"], [], int(threads), None),
        ("read_latency", make + ["sim-read-latency"], [], 1, None),
        ("repairs_two_slices", make + ["sim-repairs-two-slices"], [], 1, None),
        ("latency_short_blocks", make + ["sim-short-blocks"], [], 1, None),
        ("model_tests", ["python3", "-m", "pytest", "-q", "-p", "no:cacheprovider", "model/tests"], [], 1, None),
    ]
    # equivalence and the early sign-off read finished files only, so they run beside the top's layout
    for level in LEVELS:
        after = ["layout_partitions"] if level in PARTITIONS else ["layout_top"]
        table.append((f"equivalence_{level}", make + [f"equiv-{level}", f"NETLIST=build/{level}/final.v"],
                      after, int(threads), None))
        after = ["layout_partitions"] if level in PARTITIONS else ["placement_top"]
        table.append((f"early_{level}", ["signoff", "run", f"signoff/{level}.toml", "--early",
                                         f"build/{level}/place.def", "--out", f"build/signoff/{level}.early",
                                         "-j", threads], after, int(threads), None))
    # a level's checks take its finished layout as it stands (LAYOUT_REUSE), so they run side by side, the
    # partitions' beside the top's layout; the scan check's cell models are written once ahead of them
    table.append(("four_state", make + ["check-xprop"], [], 1, None))
    table.append(("scan_models", make + ["build/checks/scan/cells.v"], [], 1, None))
    for level in LEVELS:
        after = ["layout_partitions"] if level in PARTITIONS else ["layout_top"]
        for check in ["slack", "floorplan", "scan", "slvt"]:
            table.append((f"{check}_{level}", make + ["LAYOUT_REUSE=1", f"check-{check}-{level}"],
                          after + (["scan_models"] if check == "scan" else []), 1, None))
    return table


def pending_keys(path):
    keys = set()
    if not path.exists():
        return keys
    for line in path.read_text().splitlines():
        fields = line.split()
        if fields and not fields[0].startswith("#"):
            keys.add(fields[0])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--threads", default="4")
    parser.add_argument("--slots", type=int, default=os.cpu_count(), help="threads that the steps may take together")
    parser.add_argument("--only", nargs="*", help="names of the steps to run")
    parser.add_argument("--logs", default="build/ci")
    args = parser.parse_args()

    logs = pathlib.Path(args.logs)
    logs.mkdir(parents=True, exist_ok=True)
    pending = pending_keys(pathlib.Path("signoff/pending"))
    table = [step for step in steps(args.threads) if not args.only or step[0] in args.only]
    names = {step[0] for step in table}
    waiting = list(table)
    running = {}
    done = {}
    passed, failed, missed, skipped = [], [], [], []
    began = time.time()

    def finish(name):
        command, log, stream, process, start_time, threads = running.pop(name)
        code = process.returncode
        stream.close()
        minutes = (time.time() - start_time) / 60
        if code == 0:
            passed.append(name)
            verdict = "pass"
        elif name in pending:
            missed.append(name)
            verdict = "listed miss"
        else:
            failed.append(name)
            verdict = "FAIL"
        done[name] = code == 0
        print(f"{name:32s} {verdict:12s} {minutes:6.1f} min  {' '.join(command)}", flush=True)
        if verdict != "pass":
            tail = log.read_text(errors="replace").splitlines()[-25:]
            print("\n".join("    " + line for line in tail), flush=True)

    while waiting or running:
        for name in [name for name, entry in running.items() if entry[3].poll() is not None]:
            finish(name)
        busy = sum(entry[5] for entry in running.values())
        layout_busy = any(step[4] == "layout" for step in table if step[0] in running)
        for step in list(waiting):
            name, command, after, threads, group = step
            after = [other for other in after if other in names]
            if any(other in done and not done[other] for other in after):
                waiting.remove(step)
                skipped.append(name)
                failed.append(name)
                print(f"{name:32s} {'FAIL':12s} {0:6.1f} min  not run: {', '.join(after)} failed", flush=True)
                continue
            if not all(done.get(other) for other in after):
                continue
            if group == "layout" and layout_busy:
                continue
            # the layout's chain may go over the slots, the rest waits for room
            if running and group != "layout" and busy + threads > args.slots:
                continue
            log = logs / f"{name}.log"
            stream = log.open("w")
            process = subprocess.Popen(command, stdout=stream, stderr=subprocess.STDOUT)
            running[name] = (command, log, stream, process, time.time(), threads)
            waiting.remove(step)
            busy += threads
            layout_busy = layout_busy or group == "layout"
        time.sleep(2)

    if missed:
        print(f"listed misses (signoff/pending): {', '.join(missed)}")
    print(f"{len(passed)} passed, {len(failed)} failed, {(time.time() - began) / 60:.1f} min")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
