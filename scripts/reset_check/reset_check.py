#!/usr/bin/env python3
# ==============================================================================
# reset_check.py
# Reset-domain crossing rules on the elaborated RTL
# ==============================================================================

import argparse
import collections
import json
import os
import re
import subprocess
import sys

# Domains by the functional clock ports behind a clock pin. The test clock
# reaches every domain, so it is left out of the key.
TEST_CLOCK = "scan_clk"
DOMAINS = {
    ("clk_a", "clk_b"): "core",
    ("clk_ctrl",):      "control",
    ("clk_a",):         "clk_a",
    ("clk_b",):         "clk_b",
}

FLOPS       = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe", "$sdffce",
               "$dffsr", "$dffsre"}
ASYNC_PINS  = {"ARST", "SET", "CLR", "ALOAD", "AD"}
CLOCK_GATES = {"sg13g2_lgcp_1", "sg13g2_slgcp_1"}
KIT_CLOCKED = {"CLK", "GATE", "GATE_N"}
BITWISE     = {"$not", "$pos", "$buf", "$and", "$or", "$xor", "$xnor", "$mux", "$bwmux", "$pmux"}
WORDWISE    = {"$add", "$sub", "$mul", "$div", "$mod", "$neg", "$shl", "$shr", "$sshl", "$sshr", "$shift",
               "$shiftx", "$eq", "$ne", "$lt", "$le", "$gt", "$ge", "$logic_and", "$logic_or", "$logic_not",
               "$reduce_and", "$reduce_or", "$reduce_xor", "$reduce_xnor", "$reduce_bool", "$bmux", "$demux"}
NO_LOGIC    = {"$scopeinfo", "$print", "$check", "$assert", "$assume", "$cover"}
TIMEOUT     = 300


class CheckError(Exception):
    pass


class Element:
    """Flop, clock gate or SRAM, with its pins sorted by role."""

    def __init__(self, name, kind):
        self.name   = name
        self.kind   = kind
        self.pins   = {}
        self.roles  = {}
        self.output = []
        self.reset  = []
        self.stage  = False
        self.domain = None

    def bits(self, role):
        return [bit for pin, bits in self.pins.items() if self.roles[pin] == role
                for bit in bits if isinstance(bit, int)]

    @property
    def asynchronous(self):
        return bool(self.bits("async"))


# ------------------------------------------------------------------------------
# Elaboration
# ------------------------------------------------------------------------------
def elaborate(config, root, build):
    if not os.environ.get("PDK_ROOT"):
        raise CheckError("PDK_ROOT is not set")
    kit = os.path.join(os.environ["PDK_ROOT"], config["platform"], "libs.ref")
    libraries = [os.path.join(kit, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")]
    libraries += [os.path.join(kit, "sg13g2_sram", "lib", f"{macro}_typ_1p20V_25C.lib") for macro in config["macros"]]
    files = [os.path.join(root, name) for name in config["files"]]
    for path in libraries + files:
        if not os.path.isfile(path):
            raise CheckError(f"missing {path}")

    netlist = os.path.join(build, "netlist.json")
    log = os.path.join(build, "yosys.log")
    if os.path.exists(netlist):
        os.remove(netlist)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "elaborate.tcl")
    environment = dict(os.environ, RESET_CHECK_LIBS=" ".join(libraries), RESET_CHECK_FILES=" ".join(files),
                       RESET_CHECK_TOP=config["top"], RESET_CHECK_JSON=netlist)
    try:
        result = subprocess.run(["yosys", "-q", "-l", log, "-c", script], env=environment,
                                capture_output=True, text=True, timeout=TIMEOUT)
    except FileNotFoundError:
        raise CheckError("yosys is not on PATH")
    except subprocess.TimeoutExpired:
        raise CheckError(f"yosys took more than {TIMEOUT} s, see {log}")
    if result.returncode != 0 or not os.path.isfile(netlist):
        raise CheckError(f"yosys could not elaborate the RTL, see {log}")

    modules = json.load(open(netlist))["modules"]
    if config["top"] not in modules:
        raise CheckError(f"{netlist} has no module {config['top']}")
    return modules[config["top"]]


# ------------------------------------------------------------------------------
# Netlist graph
# ------------------------------------------------------------------------------
def register_name(cell):
    name = re.sub(r"^\$(flatten|memory)\\|\$driver\$|\\", "", cell)
    return re.sub(r"(\[\d+:\d+\])?(\$\d+)?$", "", name)


def extended(vector, index, signed):
    if index < len(vector):
        return vector[index]
    return vector[-1] if signed and vector else None


def bitwise_groups(kind, cell):
    pins = cell["connections"]
    width = len(pins["Y"])
    groups = []
    for index, out in enumerate(pins["Y"]):
        if kind == "$pmux":
            inputs = [pins["A"][index]] + pins["B"][index::width] + pins["S"]
        elif kind == "$mux":
            inputs = [pins["A"][index], pins["B"][index]] + pins["S"]
        elif kind == "$bwmux":
            inputs = [pins["A"][index], pins["B"][index], pins["S"][index]]
        else:
            inputs = [extended(pins[pin], index, int(cell["parameters"].get(f"{pin}_SIGNED", "0"), 2))
                      for pin in ("A", "B") if pin in pins]
        groups.append(([bit for bit in inputs if isinstance(bit, int)], [out]))
    return groups


def new_element(name, cell):
    kind = cell["type"]
    element = Element(register_name(name) if kind in FLOPS else name, kind)
    for pin, bits in cell["connections"].items():
        if kind in FLOPS:
            role = "clock" if pin == "CLK" else "output" if pin == "Q" else "async" if pin in ASYNC_PINS else "data"
        elif kind in CLOCK_GATES:
            role = "clock" if pin == "CLK" else "gated" if pin == "GCLK" else "data"
        else:
            role = "output" if cell["port_directions"][pin] == "output" else "clock" if pin.endswith("CLK") else "data"
        element.pins[pin] = bits
        element.roles[pin] = role
    element.output = element.bits("output")
    element.stage = kind in FLOPS and "sync_stage" in cell["attributes"]
    if kind in ("$adff", "$adffe"):
        element.reset = list(reversed(cell["parameters"]["ARST_VALUE"]))
    elif kind in ("$aldff", "$aldffe"):
        element.reset = cell["connections"]["AD"]
    return element


class Netlist:
    """Sequential elements, and combinational logic as groups of input and output bits."""

    def __init__(self, module, macros):
        self.elements = []
        self.groups = []
        for name, cell in module["cells"].items():
            kind = cell["type"]
            if kind in FLOPS or kind in CLOCK_GATES or kind in macros:
                self.elements.append(new_element(name, cell))
            elif kind in BITWISE:
                self.groups += bitwise_groups(kind, cell)
            elif kind in WORDWISE or (kind.startswith("sg13g2_") and not KIT_CLOCKED & set(cell["connections"])):
                inputs, outputs = [], []
                for pin, bits in cell["connections"].items():
                    side = outputs if cell["port_directions"][pin] == "output" else inputs
                    side.extend(bit for bit in bits if isinstance(bit, int))
                self.groups.append((inputs, outputs))
            elif kind not in NO_LOGIC:
                raise CheckError(f"cell {name} of type {kind} has no rule")

        self.driver = {}
        self.readers = collections.defaultdict(list)
        self.fanout = collections.defaultdict(list)
        for name, port in module["ports"].items():
            if port["direction"] == "input":
                for bit in port["bits"]:
                    self.driver[bit] = ("port", name)
        for index, (inputs, outputs) in enumerate(self.groups):
            for bit in inputs:
                self.fanout[bit].append(index)
            for bit in outputs:
                self.driver[bit] = ("group", index)
        for element in self.elements:
            for bit in element.output + element.bits("gated"):
                self.driver[bit] = ("element", element)
            for bit in element.bits("data") + element.bits("async"):
                self.readers[bit].append(element)

    def forward(self, start, stops=()):
        reached, stack = set(start), list(start)
        while stack:
            for index in self.fanout[stack.pop()]:
                for out in self.groups[index][1]:
                    if out not in reached and out not in stops:
                        reached.add(out)
                        stack.append(out)
        return reached

    def sources(self, bits):
        found, seen, stack = set(), set(), list(bits)
        while stack:
            bit = stack.pop()
            if bit in seen or bit not in self.driver:
                continue
            seen.add(bit)
            kind, item = self.driver[bit]
            if kind == "group":
                stack += self.groups[item][0]
            elif kind == "element":
                found.add(item)
        return found


# ------------------------------------------------------------------------------
# Clock domains
# ------------------------------------------------------------------------------
def clock_ports(netlist, element, clocks):
    found, seen, stack = set(), set(), element.bits("clock")
    while stack:
        bit = stack.pop()
        if bit in seen:
            continue
        seen.add(bit)
        if bit not in netlist.driver:
            raise CheckError(f"clock of {element.name} is undriven")
        kind, item = netlist.driver[bit]
        if kind == "port":
            if item in clocks:
                found.add(item)
        elif kind == "group":
            stack += netlist.groups[item][0]
        elif item.kind in CLOCK_GATES:
            stack += item.bits("clock")
        else:
            raise CheckError(f"clock of {element.name} comes from {item.name}")
    return found


def assign_domains(netlist, clocks):
    classes = collections.defaultdict(lambda: [set(), 0, 0])
    for element in netlist.elements:
        ports = clock_ports(netlist, element, clocks)
        key = tuple(sorted(ports - {TEST_CLOCK}))
        if key not in DOMAINS:
            raise CheckError(f"{element.name} is clocked from {', '.join(sorted(ports)) or 'no clock port'}, "
                             f"which is no known domain")
        element.domain = DOMAINS[key]
        entry = classes[element.domain]
        entry[0] |= ports
        if element.kind in FLOPS:
            entry[1] += len(element.output)
        elif element.kind in CLOCK_GATES:
            entry[2] += 1
    for domain, (ports, flops, gates) in sorted(classes.items()):
        print(f"DOMAIN {domain:<8} {' '.join(sorted(ports)):<26} {flops:5d} flop bits {gates:4d} clock gates")
    return sum(entry[1] for entry in classes.values())


# ------------------------------------------------------------------------------
# Rule 1, reset read as data
# ------------------------------------------------------------------------------
def reset_nets(config, module):
    names = collections.defaultdict(list)
    marked = []
    for name, net in module["netnames"].items():
        if not net["hide_name"]:
            for bit in net["bits"]:
                names[bit].append(name)
        if "reset_source" in net["attributes"]:
            marked.append((net["bits"][0], name))
    resets = {}
    for port in [config["reset"]] + config.get("more_resets", []):
        if port["port"] not in module["ports"]:
            raise CheckError(f"reset pin {port['port']} is not a port of {config['top']}")
        resets[module["ports"][port["port"]]["bits"][0]] = (port["port"], "pin")
    for bit, name in marked:
        shortest = min(names[bit], key=lambda item: (item.count("."), len(item)))
        resets[bit] = (shortest, name.rsplit(".", 1)[0])
    return resets


def fed_only_by(netlist, bit, seed, reached):
    """True when the bit is logic of the reset alone, or of flops that follow it."""
    seen, stack = set(), [bit]
    while stack:
        bit = stack.pop()
        if bit in seen or bit == seed:
            continue
        seen.add(bit)
        if bit not in reached:
            return False
        kind, item = netlist.driver[bit]
        if kind == "group":
            stack += netlist.groups[item][0]
    return True


def following(netlist, element, seed, reached):
    """Q bits that follow the reset asynchronously, as those of a reset synchronizer do."""
    if not element.reset or not any(bit in reached for bit in element.bits("async")):
        return []
    bits = []
    for data, value, out in zip(element.pins["D"], element.reset, element.pins["Q"]):
        if isinstance(data, int):
            if data in reached and fed_only_by(netlist, data, seed, reached):
                bits.append(out)
        elif data != value:
            bits.append(out)
    return bits


def reset_reach(netlist, seed, stops):
    reached, stack = {seed}, [seed]
    while stack:
        bit = stack.pop()
        nexts = [out for index in netlist.fanout[bit] for out in netlist.groups[index][1]]
        for element in netlist.readers[bit]:
            nexts += following(netlist, element, seed, reached)
        for out in nexts:
            if out not in reached and out not in stops:
                reached.add(out)
                stack.append(out)
    return reached


def check_reset_as_data(netlist, resets):
    findings, resets_used = set(), 0
    for seed, (name, origin) in sorted(resets.items(), key=lambda item: item[1]):
        reached = reset_reach(netlist, seed, set(resets) - {seed})
        uses = collections.Counter()
        for element in netlist.elements:
            for pin, bits in element.pins.items():
                role = element.roles[pin]
                if role not in ("data", "async") or not any(bit in reached for bit in bits):
                    continue
                if role == "async":
                    uses["reset"] += 1
                elif pin == "D" and (element.stage or following(netlist, element, seed, reached)):
                    uses["synchronizer"] += 1
                else:
                    uses["data"] += 1
                    findings.add(f"FAIL reset-as-data: {element.name} reads {name}")
        resets_used += uses["reset"]
        if origin != "pin":
            domains = {element.domain for element in netlist.elements if element.name.startswith(origin + ".")}
            origin = f"{origin} ({', '.join(sorted(domains))})"
        print(f"RESET {name:<24} {origin:<34} {uses['reset']:4d} reset pins, "
              f"{uses['synchronizer']} synchronizer inputs, {uses['data']} data inputs")
    if resets_used == 0:
        raise CheckError("no flop is reset by the reset pins")
    return sorted(findings)


# ------------------------------------------------------------------------------
# Rule 2, asynchronous reset on crossing data
# ------------------------------------------------------------------------------
def check_reset_on_crossing(netlist):
    reach = {}
    for domain in sorted({element.domain for element in netlist.elements}):
        reach[domain] = netlist.forward([bit for element in netlist.elements if element.domain == domain
                                         for bit in element.output])

    findings, crossings, unjudged = set(), set(), set()
    for element in sorted(netlist.elements, key=lambda item: item.name):
        others = [domain for domain in reach if domain != element.domain]
        crossing = [bit for bit in element.bits("data") if any(bit in reach[domain] for domain in others)]
        if not crossing:
            continue
        senders = {(source.name, source.domain, source.asynchronous) for source in netlist.sources(crossing)
                   if source.domain != element.domain}
        crossings |= {(source, element.name) for source, _, _ in senders}
        if element.stage:
            listed = ", ".join(f"{source} ({domain})" for source, domain, _ in sorted(senders))
            print(f"SYNC {element.name} ({element.domain}) takes {listed}")
            continue
        for source, domain, asynchronous in senders:
            if asynchronous:
                findings.add(f"FAIL reset-on-crossing: {source} ({domain}) to {element.name} ({element.domain})")
            else:
                unjudged.add((source, element.name))
    if not crossings:
        raise CheckError("no clock-domain crossing found")
    return sorted(findings), len(crossings), len(unjudged)


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--root", help="folder that the design's file paths start from")
    parser.add_argument("--build", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.build, exist_ok=True)
    root = arguments.root or os.path.dirname(os.path.abspath(arguments.design))

    try:
        config = json.load(open(arguments.design))
        module = elaborate(config, root, arguments.build)
        netlist = Netlist(module, set(config["macros"]))
        if not any(element.kind in FLOPS for element in netlist.elements):
            raise CheckError(f"no flop in {config['top']}")
        flop_bits = assign_domains(netlist, {clock["port"] for clock in config["clocks"]})
        resets = reset_nets(config, module)
        reset_findings = check_reset_as_data(netlist, resets)
        crossing_findings, crossings, unjudged = check_reset_on_crossing(netlist)
    except (CheckError, OSError, ValueError) as error:
        print(f"FAIL reset check: {error}")
        return 1

    for line in reset_findings + crossing_findings:
        print(line)
    print(f"RESET CHECK: {flop_bits} flop bits, {len(resets)} resets, {crossings} crossings "
          f"({unjudged} from flops without asynchronous reset), {len(reset_findings)} reset-as-data, "
          f"{len(crossing_findings)} reset-on-crossing")
    if reset_findings or crossing_findings:
        return 1
    print("PASS reset check")
    return 0


if __name__ == "__main__":
    sys.exit(main())
