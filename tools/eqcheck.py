#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import string
import subprocess
import sys

TOOLS = os.path.dirname(os.path.abspath(__file__))
MACROS = ["fakeram_256x128", "fakeram7_64x256", "fakeram7_256x34", "fakeram_256x64"]
CLOCKS = {"hsb_top": ["clk", "hclk"]}


def liberty_files():
    nldm = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
    files = []
    for vt in ("RVT", "LVT", "SLVT"):
        for name in (f"AO_{vt}_SS_nldm_211120.lib.gz", f"INVBUF_{vt}_SS_nldm_220122.lib.gz",
                     f"OA_{vt}_SS_nldm_211120.lib.gz", f"SEQ_{vt}_SS_nldm_220123.lib",
                     f"SIMPLE_{vt}_SS_nldm_211120.lib.gz"):
            files.append(os.path.join(nldm, "asap7sc7p5t_" + name))
    files += [os.path.join(nldm, macro + ".lib") for macro in MACROS]
    return files


def without_scan_out(text, top):
    # scan_out becomes an inner wire of the top, since the rtl ties it low and layout stitches the chains to it
    header = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"eqcheck.py: no module {top} in the netlist")
    ports = [port.strip() for port in header.group(1).split(",")]
    if "scan_out" not in ports:
        sys.exit("eqcheck.py: the netlist has no port scan_out")
    ports.remove("scan_out")
    text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]
    text, count = re.subn(r"^(\s*)output(\s*\[\d+:\d+\])?\s+scan_out\s*;", r"\1wire\2 scan_out;", text, count=1, flags=re.M)
    if count != 1:
        sys.exit("eqcheck.py: no declaration of scan_out in the netlist")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--files", required=True, help="file with the rtl sources, one a line")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--hints", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--boxes", default="")
    parser.add_argument("--threads", default="4")
    parser.add_argument("--wall", default="3600")
    parser.add_argument("--eqcheck", default="eqcheck")
    parser.add_argument("--gatesyn", default="gatesyn")
    args = parser.parse_args()

    # eqcheck refuses paths through a symbolic link and inputs in its own folder
    out = os.path.realpath(args.out)
    shutil.rmtree(out, ignore_errors=True)
    inputs = os.path.join(out, "in")
    os.makedirs(inputs)

    libraries = liberty_files()
    sources = [line.strip() for line in open(args.files) if line.strip()]
    reference = [args.gatesyn, "ref", "--top", args.top, "-o", os.path.join(inputs, "ref.v"),
                 "--findings", os.path.join(inputs, "ref.found"), "--remove-port", "scan_out"]
    for library in libraries:
        reference += ["--lib", library]
    for box in args.boxes.split():
        reference += ["--blackbox", box]
    subprocess.run(reference + sources, check=True)

    # an x in the rtl (a read past an end, an undriven net) lets the netlist take any value there
    with open(os.path.join(inputs, "ref.found")) as findings:
        unknowns = [line.strip() for line in findings if line.split(" ", 1)[0] in ("x", "undriven", "full_case", "parallel_case")]
    for line in unknowns:
        print(f"eqcheck.py: the rtl leaves a value open: {line}")
    golden_x = "dont_care" if unknowns else "free"

    with open(args.netlist) as netlist:
        text = without_scan_out(netlist.read(), args.top)
    with open(os.path.join(inputs, "netlist.v"), "w") as copy:
        copy.write(text)
    shutil.copytree(os.path.realpath(args.hints), os.path.join(inputs, "hints"))

    clocks = CLOCKS.get(args.top, ["clk"])
    extra = "control_rule: off\n" if len(clocks) > 1 else ""
    with open(os.path.join(TOOLS, "eqcheck_job.yaml")) as template:
        job = string.Template(template.read()).substitute(
            top=args.top, golden_x=golden_x, libs=", ".join(f"'{library}'" for library in libraries),
            clocks=", ".join(f"'{clock}'" for clock in clocks), threads=args.threads, wall=args.wall, extra=extra)
    with open(os.path.join(out, "job.yaml"), "w") as file:
        file.write(job)

    with open(os.path.join(out, "eqcheck.log"), "w") as log:
        result = subprocess.run([args.eqcheck, "--config", "job.yaml"], cwd=out, stdout=log, stderr=subprocess.STDOUT)
    with open(os.path.join(out, "eqcheck.log")) as log:
        verdicts = [line.strip() for line in log if "Verdict" in line]
    print("\n".join(verdicts[-1:]) or f"eqcheck gave no verdict, see {out}/eqcheck.log")
    # only exit 0 is a proof; 2 is no answer, which may hide a real fault
    sys.exit(result.returncode)


if __name__ == "__main__":
    main()
