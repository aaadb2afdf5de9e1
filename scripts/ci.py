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
    views = ["VIEW_SOURCE_hsb_lane=global_route", "VIEW_SOURCE_hsb_page_manager=global_route"]
    first = [("model_tests", ["python3", "-m", "pytest", "-q", "-p", "no:cacheprovider", "model/tests"]),
             ("unit_benches", make + ["sim"]),
             ("read_latency", make + ["sim-read-latency"])]
    first += [(f"mutants_{level}", make + [f"mutants-{level}"]) for level in LEVELS]
    second = [("synthesis", make + ["-j", "3", "synth"])]
    third = [(f"equivalence_{level}", make + [f"equiv-{level}"]) for level in LEVELS]
    third.append(("layout_partitions", make + ["-j", "2", "views-hsb_lane", "views-hsb_page_manager"] + views))
    fourth = [("layout_top", make + ["global-route-hsb_top"] + views)]
    checks = [[("four_state", make + ["check-xprop"])]]
    for level in LEVELS:
        for check in ["floorplan", "scan", "slvt"]:
            checks.append([(f"{check}_{level}", make + [f"check-{check}-{level}"] + views)])
    early = [(f"early_{level}", ["signoff", "run", f"signoff/{level}.toml", "--early", f"build/{level}/place.def",
                                  "--out", f"build/signoff/{level}.early", "-j", threads]) for level in LEVELS]
    # the checks share the layout stamps, so they run one at a time
    return [first, second, third, fourth] + checks + [early]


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

    for group in groups(args.threads):
        running = []
        for name, command in group:
            if args.only and name not in args.only:
                continue
            log = logs / f"{name}.log"
            stream = log.open("w")
            process = subprocess.Popen(command, stdout=stream, stderr=subprocess.STDOUT)
            running.append((name, command, log, stream, process, time.time()))
        for name, command, log, stream, process, start in running:
            code = process.wait()
            stream.close()
            minutes = (time.time() - start) / 60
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

    if missed:
        print(f"listed misses (signoff/pending): {', '.join(missed)}")
    print(f"{len(passed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
