#!/usr/bin/env python3
"""Run the continuous-integration steps in order and judge them against signoff/pending."""

import argparse
import pathlib
import subprocess
import sys
import time

LEVELS = ["hsb_lane", "hsb_page_manager", "hsb_top"]


def groups(threads):
    """Steps in groups: the steps of a group run side by side, the groups one after another."""
    make = ["make", f"THREADS={threads}"]
    first = [("model_tests", ["python3", "-m", "pytest", "-q", "-p", "no:cacheprovider", "model/tests"]),
             ("unit_benches", make + ["sim"]),
             ("read_latency", make + ["sim-read-latency"]),
             ("coverage", make + ["coverage"])]
    second = [("synthesis", make + ["-j", "3", "synth"])]
    third = [("layout_partitions", make + ["-j", "2", "views-hsb_lane", "views-hsb_page_manager"])]
    fourth = [("layout_top", make + ["eco-hsb_top"])]
    fourth += [(f"equivalence_{level}", make + [f"equiv-{level}", f"NETLIST=build/{level}/final.v"])
               for level in LEVELS[:2]]
    fifth = [("equivalence_hsb_top", make + ["equiv-hsb_top", "NETLIST=build/hsb_top/final.v"])]
    checks = [[("four_state", make + ["check-xprop"])]]
    for level in LEVELS:
        for check in ["slack", "floorplan", "scan", "slvt"]:
            checks.append([(f"{check}_{level}", make + [f"check-{check}-{level}"])])
    early = [(f"early_{level}", ["signoff", "run", f"signoff/{level}.toml", "--early", f"build/{level}/place.def",
                                  "--out", f"build/signoff/{level}.early", "-j", threads]) for level in LEVELS]
    # the checks share the layout stamps, so they run one at a time
    return [first, second, third, fourth, fifth] + checks + [early]


def background(threads):
    """Steps that need only the sources and run beside all the groups."""
    return [(f"mutants_{level}", ["make", "THREADS=2", f"mutants-{level}"]) for level in LEVELS]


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
    parser.add_argument("--only", nargs="*", help="names of the steps to run")
    parser.add_argument("--logs", default="build/ci")
    args = parser.parse_args()

    logs = pathlib.Path(args.logs)
    logs.mkdir(parents=True, exist_ok=True)
    pending = pending_keys(pathlib.Path("signoff/pending"))
    passed = []
    failed = []
    missed = []

    def start(name, command):
        log = logs / f"{name}.log"
        stream = log.open("w")
        process = subprocess.Popen(command, stdout=stream, stderr=subprocess.STDOUT)
        return (name, command, log, stream, process, time.time())

    def finish(step):
        name, command, log, stream, process, start_time = step
        code = process.wait()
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
        print(f"{name:32s} {verdict:12s} {minutes:6.1f} min  {' '.join(command)}", flush=True)
        if verdict != "pass":
            tail = log.read_text(errors="replace").splitlines()[-25:]
            print("\n".join("    " + line for line in tail), flush=True)

    beside = [start(name, command) for name, command in background(args.threads)
              if not args.only or name in args.only]
    for group in groups(args.threads):
        running = [start(name, command) for name, command in group if not args.only or name in args.only]
        for step in running:
            finish(step)
    for step in beside:
        finish(step)

    if missed:
        print(f"listed misses (signoff/pending): {', '.join(missed)}")
    print(f"{len(passed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
