import argparse
import configparser
import json
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
RESET_CYCLES = 2
FLOPS = {"$ff", "$anyinit"}


def fail(message):
    sys.exit(f"prepare: {message}")


def substitute_once(text, old, new, where):
    count = text.count(old)
    if count != 1:
        fail(f"{where}: '{old}' found {count} times, expected once")
    return text.replace(old, new)


def module_name(text, path):
    names = re.findall(r"^module\s+(\w+)", text, re.M)
    if len(names) != 1:
        fail(f"{path}: expected one module, found {names}")
    return names[0]


def make_copies(spec, new_text, out):
    chain = spec["chain"].split()
    if chain[0] != spec["file"]:
        fail("the chain must start with the mutated file")
    copies = []
    previous = None
    for index, name in enumerate(chain):
        text = (ROOT / name).read_text()
        if index == 0:
            lines = text.split("\n")
            number = int(spec["line"])
            lines[number - 1] = substitute_once(lines[number - 1], spec["old"], new_text, f"{name}:{number}")
            text = "\n".join(lines)
        else:
            text = substitute_once(text, f"{previous} u_", f"{previous}_mutant u_", name)
        previous = module_name(text, name)
        text = substitute_once(text, f"module {previous}", f"module {previous}_mutant", name)
        path = out / f"{previous}_mutant.sv"
        path.write_text(text)
        copies.append(path)
    if previous != spec["unit"]:
        fail(f"the chain ends at {previous}, not at the unit {spec['unit']}")
    return copies


def sources():
    design = json.loads((ROOT / "design.json").read_text())
    files = [ROOT / name for name in design["files"]]
    files += sorted(HERE.glob("*.sv")) + sorted((HERE / "models").glob("*.v"))
    return files


def yosys(script, log):
    result = subprocess.run(["yosys", "-q", "-l", str(log), "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"yosys failed, see {log}\n{result.stderr[-2000:]}")


def unit_ports(unit, files, out):
    ports_json = out / "ports.json"
    yosys(f"read_slang {' '.join(map(str, files))} --top {unit}; write_json {ports_json}", out / "ports.log")
    module = json.loads(ports_json.read_text())["modules"][unit]
    return [(name, port["direction"], len(port["bits"])) for name, port in module["ports"].items()]


def write_miter(unit, ports, includes, qualify, path):
    inputs = [p for p in ports if p[1] == "input" and p[0] not in ("clk", "rst_n", "scan_en")]
    outputs = [p for p in ports if p[1] == "output"]
    pairs = [item.split("=") for item in qualify.split()]
    qualified = {re.match(r"\w+", data).group(0) for data, _ in pairs}
    if qualified - {p[0] for p in outputs}:
        fail(f"no outputs {sorted(qualified - {p[0] for p in outputs})} to qualify")
    if not any(p[0] == "clk" for p in ports) or not any(p[0] == "rst_n" for p in ports):
        fail(f"{unit} has no clk or rst_n port")

    def declare(width):
        return f"[{width - 1}:0] " if width > 1 else ""

    lines = ["module miter (", "  input logic clk,", "  input logic rst_n_free"]
    for name, _, width in inputs:
        lines[-1] += ","
        lines.append(f"  input logic {declare(width)}{name}")
    lines += [");", ""]
    lines += ["  logic [1:0] cycle = '0;", "  logic       rst_n;", "  (* keep *) logic ports_checked;",
              "  (* keep *) logic macros_checked;", ""]
    lines += ["  // the same reset for both copies in the first cycles, then a free reset"]
    lines += ["  always_ff @(posedge clk) begin", "    if (cycle != 2'd3) begin",
              "      cycle <= cycle + 2'd1;", "    end", "  end", ""]
    lines += [f"  assign rst_n = rst_n_free & (cycle >= 2'd{RESET_CYCLES});"]
    lines += [f"  assign ports_checked = cycle >= 2'd{RESET_CYCLES};"]
    lines += [f"  assign macros_checked = cycle == 2'd3;", ""]
    for copy in ("original", "mutant"):
        for name, _, width in outputs:
            lines.append(f"  logic {declare(width)}{copy}_{name};")
    lines.append("")
    for copy, module in (("original", unit), ("mutant", f"{unit}_mutant")):
        connections = [f"    .clk(clk)", f"    .rst_n(rst_n)"]
        if any(p[0] == "scan_en" for p in ports):
            connections.append("    .scan_en(1'b0)")
        connections += [f"    .{name}({name})" for name, _, _ in inputs]
        connections += [f"    .{name}({copy}_{name})" for name, _, _ in outputs]
        lines += [f"  {module} u_{copy} (", ",\n".join(connections), "  );", ""]
    for include in includes:
        lines += [(ROOT / include).read_text().rstrip("\n"), ""]
    lines += ["  // outputs are compared once the reset has reached every register", "  always_comb begin",
              "    if (ports_checked) begin"]
    for name, _, _ in outputs:
        if name not in qualified:
            lines.append(f"      equal_{name}: assert (original_{name} == mutant_{name});")
    for index, (data, valid) in enumerate(pairs):
        label = re.match(r"\w+", data).group(0)
        lines.append(f"      equal_{label}_{index}: assert (!original_{valid} | (original_{data} == mutant_{data}));")
    lines += ["    end", "  end", "", "endmodule", ""]
    path.write_text("\n".join(lines))


def flatten(files, copies, miter, out):
    script = f"""
read_slang {' '.join(map(str, files + copies + [miter]))} --top miter
hierarchy -top miter
proc
flatten
memory_map
opt_clean
formalff -declockgate
opt_clean
select -assert-none t:$*ff* t:$*latch* %u w:clk %co1:+[CLK] %d
formalff -clk2ff
chformal -lower
techmap t:$shiftx
setundef -undriven -anyseq
opt_clean
write_json {out / 'flat.json'}
"""
    yosys(script, out / "flatten.log")
    return json.loads((out / "flat.json").read_text())


class Netlist:
    def __init__(self, design):
        self.design = design
        self.module = design["modules"]["miter"]
        self.next_bit = 1 + max(b for net in self.module["netnames"].values() for b in net["bits"]
                                if isinstance(b, int))
        self.names = {}
        for name, net in sorted(self.module["netnames"].items()):
            rank = 2 if name.startswith("$") or net.get("hide_name") else 1
            if name.startswith("u_original.") or name.startswith("u_mutant."):
                rank = 0
            key = (rank, name.count("."), name)
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int) and key < self.names.get(bit, ((3,), 0))[0]:
                    self.names[bit] = (key, index)
        self.names = {bit: (key[2], index) for bit, (key, index) in self.names.items()}

    def net(self, name):
        return self.module["netnames"][name]["bits"]

    def new_bits(self, count):
        bits = list(range(self.next_bit, self.next_bit + count))
        self.next_bit += count
        return bits

    def add_cell(self, name, kind, parameters, connections, directions):
        self.module["cells"][name] = {"hide_name": 1, "type": kind, "parameters": parameters, "attributes": {},
                                      "port_directions": directions, "connections": connections}

    def add_gate(self, kind, left, right):
        result = self.new_bits(len(left))
        width = format(len(left), "032b")
        self.add_cell(f"$formal_{result[0]}", kind,
                      {"A_SIGNED": "0" * 32, "B_SIGNED": "0" * 32, "A_WIDTH": width, "B_WIDTH": width,
                       "Y_WIDTH": width},
                      {"A": left, "B": right, "Y": result}, {"A": "input", "B": "input", "Y": "output"})
        return result

    def add_flop(self, data):
        result = self.new_bits(len(data))
        self.add_cell(f"$formal_{result[0]}", "$ff", {"WIDTH": format(len(data), "032b")},
                      {"D": data, "Q": result}, {"D": "input", "Q": "output"})
        return result

    def add_compare(self, left, right):
        equal = self.new_bits(1)
        width = format(len(left), "032b")
        self.add_cell(f"$formal_{equal[0]}", "$eq",
                      {"A_SIGNED": "0" * 32, "B_SIGNED": "0" * 32, "A_WIDTH": width, "B_WIDTH": width,
                       "Y_WIDTH": format(1, "032b")},
                      {"A": left, "B": right, "Y": equal}, {"A": "input", "B": "input", "Y": "output"})
        return equal

    def add_check(self, name, kind, left, right, enable):
        equal = self.add_compare(left, right)
        self.add_cell(f"$formal_{name}", kind, {}, {"A": equal, "EN": enable}, {"A": "input", "EN": "input"})

    def replace_bits(self, mapping, names=True):
        for cell in self.module["cells"].values():
            for port, bits in cell["connections"].items():
                if cell["port_directions"][port] == "input":
                    cell["connections"][port] = [mapping.get(b, b) for b in bits]
        for net in self.module["netnames"].values() if names else []:
            net["bits"] = [mapping.get(b, b) for b in net["bits"]]


def twin(name):
    return "u_mutant." + name[len("u_original."):]


def convert_clock(netlist):
    kinds = {cell["type"] for cell in netlist.module["cells"].values()}
    left = sorted(k for k in kinds if "dff" in k or "latch" in k or k == "$sr")
    if left:
        fail(f"cells left after the clock conversion: {left}")

    # the clock is only a select of the converted gates now, and is low before every edge
    netlist.replace_bits({b: "0" for b in netlist.net("clk")}, names=False)


def share_start(netlist, report):
    state = {}
    for cell in netlist.module["cells"].values():
        if cell["type"] in FLOPS:
            for bit in cell["connections"]["Q"]:
                state[netlist.names.get(bit, ("$", 0))] = bit
    original, mutant = [], []
    for (name, index), bit in sorted(state.items()):
        if name.startswith("u_original.") and (twin(name), index) in state:
            original.append(bit)
            mutant.append(state[(twin(name), index)])

    # in the first cycle the mutated copy reads the original's registers in place of its own, which gives both
    # the same start state and keeps them one circuit there for the solvers
    start = netlist.new_bits(1)
    netlist.add_cell("$formal_start", "$initstate", {}, {"Y": start}, {"Y": "output"})
    shared = netlist.new_bits(len(mutant))
    netlist.start = dict(zip(mutant, shared))
    netlist.replace_bits(netlist.start, names=False)
    netlist.add_cell("$formal_start_state", "$mux", {"WIDTH": format(len(mutant), "032b")},
                     {"A": mutant, "B": original, "S": start, "Y": shared},
                     {"A": "input", "B": "input", "S": "input", "Y": "output"})

    # the reset count is zero only in the first cycle, which the induction cannot know
    nonzero = netlist.new_bits(1)
    netlist.add_cell("$formal_counting", "$reduce_or", {"A_SIGNED": "0" * 32, "A_WIDTH": format(2, "032b"),
                                                         "Y_WIDTH": format(1, "032b")},
                     {"A": netlist.net("cycle"), "Y": nonzero}, {"A": "input", "Y": "output"})
    netlist.add_cell("$formal_first_cycle", "$assume", {},
                     {"A": netlist.add_gate("$or", nonzero, start), "EN": ["1"]}, {"A": "input", "EN": "input"})

    paired = set(original) | set(mutant)
    report.append(f"registers paired at the start: {len(original)} bits in each copy")
    report += [f"register without a partner: {name}"
               for name in sorted({name for (name, _), bit in state.items() if bit not in paired and
                                   name.startswith("u_")})]
    return state


def same_registers(netlist, state, differ, report):
    def excluded(name):
        local = name[len("u_original."):]
        return any(local == item or local.startswith((item + ".", item + "[")) for item in differ)

    groups = {}
    for (name, index), bit in sorted(state.items()):
        if name.startswith("u_original.") and (twin(name), index) in state and not excluded(name):
            group = groups.setdefault(name, ([], []))
            group[0].append(bit)
            group[1].append(state[(twin(name), index)])
    for number, (name, (original, mutant)) in enumerate(sorted(groups.items())):
        netlist.add_check(f"same_{number}_{name[len('u_original.'):]}", "$assert", original, mutant,
                          netlist.net("ports_checked"))
    count = sum(len(group[0]) for group in groups.values())
    report.append(f"registers proved equal after the reset: {count} bits in each copy")


def compare_macros(netlist, report):
    # a macro holds the same words in both copies when the reset ends, both copies must write the same words
    # from then on, and two accesses to the same row in the same cycle read the same word
    drivers = {tuple(cell["connections"]["Q"]): cell for cell in netlist.module["cells"].values()
               if cell["type"] == "$ff"}
    checked = netlist.net("macros_checked")
    toggles = sorted(n for n in netlist.module["netnames"]
                     if n.startswith("u_original.") and n.endswith(".access_toggle"))
    for index, name in enumerate(toggles):
        ram = name[:-len("access_toggle")]
        access, write, pins = [], [], []
        for prefix in (ram, twin(ram)):
            toggle = netlist.net(prefix + "access_toggle")
            toggle_next = drivers[tuple(toggle)]["connections"]["D"]
            access.append(netlist.add_gate("$xor", toggle_next, [netlist.start.get(b, b) for b in toggle]))
            write.append(netlist.add_gate("$and", access[-1], netlist.net(prefix + "write")))
            pins.append(netlist.net(prefix + "row") + netlist.net(prefix + "write_word"))
        same_row = netlist.add_compare(netlist.net(ram + "row"), netlist.net(twin(ram) + "row"))
        share = netlist.add_gate("$and", netlist.add_gate("$and", access[0], access[1]), same_row)

        own = netlist.net(twin(ram) + "read_word")
        word = netlist.new_bits(len(own))
        netlist.replace_bits(dict(zip(own, word)), names=False)
        netlist.add_cell(f"$formal_macro_{index}_word", "$mux", {"WIDTH": format(len(own), "032b")},
                         {"A": own, "B": netlist.net(ram + "read_word"), "S": share, "Y": word},
                         {"A": "input", "B": "input", "S": "input", "Y": "output"})

        netlist.add_check(f"macro_{index}_write", "$assert", write[0], write[1], checked)
        both = netlist.add_gate("$and", checked, netlist.add_gate("$and", write[0], write[1]))
        netlist.add_check(f"macro_{index}_pins", "$assert", pins[0], pins[1], both)
    report.append(f"macros compared at their writes: {len(toggles)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mutant")
    parser.add_argument("--new", help="replacement text in place of the one in mutants.ini")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    config = configparser.ConfigParser(interpolation=None)
    config.read(HERE / "mutants.ini")
    if arguments.mutant not in config:
        fail(f"no mutant {arguments.mutant} in mutants.ini")
    spec = config[arguments.mutant]
    out = Path(arguments.out).resolve()
    (out / "copies").mkdir(parents=True, exist_ok=True)

    copies = make_copies(spec, arguments.new if arguments.new is not None else spec["new"], out / "copies")
    files = sources()
    ports = unit_ports(spec["unit"], files, out)
    includes = [name for key in ("environment", "lemmas") for name in spec.get(key, "").split()]
    write_miter(spec["unit"], ports, includes, spec.get("qualify", ""), out / "miter.sv")
    netlist = Netlist(flatten(files, copies, out / "miter.sv", out))
    report = [f"unit {spec['unit']}: {sum(1 for p in ports if p[1] == 'input')} inputs, "
              f"{sum(1 for p in ports if p[1] == 'output')} outputs"]
    convert_clock(netlist)
    state = share_start(netlist, report)
    if "differ" in spec:
        same_registers(netlist, state, spec["differ"].split(), report)
    compare_macros(netlist, report)
    (out / "miter.json").write_text(json.dumps(netlist.design))
    (out / "prepare.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
