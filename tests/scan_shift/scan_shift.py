#!/usr/bin/env python3
"""Scan shift simulation of a final netlist, every chain at once."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
LANE = "dpc_lane"
TOP = "dpc_top"

# Margin of shifts beyond the longest chain, so every chain shows this many pattern bits
EXTRA_CYCLES = 256

PASS_CELLS = re.compile(r"sg13g2_(buf|dlygate|dlyb|dlya)")
FLOP_CELLS = re.compile(r"sg13g2_sdf")
GATE_CELLS = re.compile(r"sg13g2_slgcp")


class CheckError(Exception):
    pass


def fail(message):
    raise CheckError(message)


# Netlist reading

def read_text(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    with open(path) as handle:
        return handle.read()


def tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"^\s*`[^\n]*", "", text, flags=re.M)
    pattern = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bdhoBDHO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}:;,.=]|\S")
    for match in pattern.finditer(text):
        token = match.group(0)
        if token.startswith("\\"):
            token = token[1:]
        yield token


def statements(text):
    current = []
    for token in tokens(text):
        if token == ";":
            yield current
            current = []
        elif token == "endmodule":
            if current:
                yield current
            yield ["endmodule"]
            current = []
        else:
            current.append(token)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.assigns = []


def parse_range(words, index):
    if index < len(words) and words[index] == "[":
        msb = int(words[index + 1])
        lsb = int(words[index + 3])
        return (msb, lsb), index + 5
    return None, index


def bits_of(module, name):
    declared = module.widths.get(name)
    if declared is None:
        return [name]
    msb, lsb = declared
    step = -1 if msb >= lsb else 1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


def parse_expression(module, words):
    """Bits of a connection expression, most significant first."""
    bits = []
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("{", "}", ","):
            index += 1
            continue
        if re.match(r"\d+'", word):
            width = int(word.split("'")[0])
            value = word.split("'")[1][1:]
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[word.split("'")[1][0].lower()]
            number = int(value.replace("_", ""), base)
            bits += [f"const{(number >> bit) & 1}" for bit in range(width - 1, -1, -1)]
            index += 1
            continue
        if index + 1 < len(words) and words[index + 1] == "[":
            if index + 3 < len(words) and words[index + 3] == ":":
                msb = int(words[index + 2])
                lsb = int(words[index + 4])
                step = -1 if msb >= lsb else 1
                bits += [f"{word}[{bit}]" for bit in range(msb, lsb + step, step)]
                index += 6
            else:
                bits.append(f"{word}[{words[index + 2]}]")
                index += 4
            continue
        bits += bits_of(module, word)
        index += 1
    return bits


def parse_netlist(path, modules):
    module = None
    for words in statements(read_text(path)):
        if not words:
            continue
        head = words[0]
        if head == "module":
            module = Module(words[1])
            modules[module.name] = module
        elif head == "endmodule":
            module = None
        elif module is None:
            fail(f"{path}: statement outside a module: {' '.join(words[:6])}")
        elif head in ("input", "output", "inout", "wire"):
            declared, index = parse_range(words, 1)
            for name in words[index:]:
                if name == ",":
                    continue
                if declared:
                    module.widths[name] = declared
                if head != "wire":
                    module.ports[name] = head
        elif head == "assign":
            split = words.index("=")
            left = parse_expression(module, words[1:split])
            right = parse_expression(module, words[split + 1:])
            if len(left) != len(right):
                fail(f"{path}: assign of unequal widths: {' '.join(words)}")
            module.assigns += list(zip(left, right))
        else:
            cell, name = words[0], words[1]
            if words[2] != "(":
                fail(f"{path}: unparsed statement: {' '.join(words[:8])}")
            pins = {}
            index = 3
            while index < len(words):
                if words[index] == ".":
                    pin = words[index + 1]
                    depth = 0
                    start = index + 3
                    end = start
                    while True:
                        if words[end] == "(":
                            depth += 1
                        elif words[end] == ")":
                            if depth == 0:
                                break
                            depth -= 1
                        end += 1
                    pins[pin] = parse_expression(module, words[start:end])
                    index = end + 1
                else:
                    index += 1
            module.instances[name] = (cell, pins)
    return modules


def cell_outputs(paths):
    outputs = {}
    name = None
    for path in paths:
        for words in statements(read_text(path)):
            if words and words[0] == "module":
                name = words[1]
                outputs[name] = set()
            elif words and words[0] == "output" and name:
                outputs[name].update(word for word in words[1:] if re.match(r"[A-Za-z_]\w*$", word) and word != "reg")
    return outputs


# Chain tracing

class Design:
    def __init__(self, modules, outputs):
        self.modules = modules
        self.outputs = outputs
        self.drivers = {}
        for module in modules.values():
            drivers = {}
            for port, direction in module.ports.items():
                if direction == "input":
                    for bit in bits_of(module, port):
                        drivers[bit] = ("port", bit, None)
            for name, (cell, pins) in module.instances.items():
                if cell in modules:
                    out_pins = [pin for pin, direction in modules[cell].ports.items() if direction == "output"]
                else:
                    out_pins = outputs.get(cell)
                    if out_pins is None:
                        fail(f"no model for cell {cell} of {name}")
                for pin in out_pins:
                    if pin not in pins:
                        continue
                    inner = bits_of(modules[cell], pin) if cell in modules else [pin]
                    for net, inner_bit in zip(pins[pin], inner):
                        drivers[net] = ("cell", name, inner_bit)
            for left, right in module.assigns:
                drivers[left] = ("assign", right, None)
            self.drivers[module.name] = drivers

    def driver(self, module, net):
        found = self.drivers[module.name].get(net)
        if found is None:
            fail(f"{module.name}: net {net} has no driver")
        return found

    def trace_back(self, module, net):
        """Flops from a module input up to net, in shift order, and that input."""
        flops = []
        for _ in range(1000000):
            kind, name, pin = self.driver(module, net)
            if kind == "port":
                return list(reversed(flops)), name
            if kind == "assign":
                net = name
                continue
            cell, pins = module.instances[name]
            if cell in self.modules:
                inner, inner_port = self.trace_back(self.modules[cell], pin)
                flops += [f"{name}/{flop}" for flop in reversed(inner)]
                port_name = inner_port.split("[")[0]
                port_bits = bits_of(self.modules[cell], port_name)
                net = pins[port_name][port_bits.index(inner_port)]
            elif FLOP_CELLS.match(cell):
                flops.append(name)
                net = pins["SCD"][0]
            elif PASS_CELLS.match(cell) or name.startswith("scan_out_gate"):
                net = pins["A"][0]
            else:
                fail(f"{module.name}: chain passes {cell} {name}")
        fail(f"{module.name}: chain through {net} does not end")

    def clock_gate(self, module, flop):
        """Nearest clock gate in front of a flop, or None."""
        net = module.instances[flop][1]["CLK"][0]
        for _ in range(200):
            kind, name, pin = self.driver(module, net)
            if kind == "port":
                return None
            if kind == "assign":
                net = name
                continue
            cell, pins = module.instances[name]
            if GATE_CELLS.match(cell):
                return name
            if "A" not in pins:
                fail(f"{module.name}: clock of {flop} passes {cell} {name}")
            net = pins["A"][0]
        fail(f"{module.name}: clock of {flop} does not end")

    def flop_module(self, top, path):
        module = top
        parts = path.split("/")
        for part in parts[:-1]:
            module = self.modules[module.instances[part][0]]
        return module, parts[-1]


def read_report(path):
    lengths = {}
    for line in read_text(path).splitlines():
        if not line.strip():
            continue
        match = re.match(r"chain (\d+) clock (\S+) length (\d+) first \S+ last \S+$", line)
        if not match:
            fail(f"{path}: unparsed line: {line}")
        lengths[int(match.group(1))] = int(match.group(3))
    if not lengths:
        fail(f"{path}: no chains")
    return lengths


# Simulation

def kit_models(work):
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    reference = os.path.join(pdk, "ihp-sg13g2", "libs.ref")
    cells = os.path.join(reference, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v")
    primitives = os.path.join(reference, "sg13g2_stdcell", "verilog", "sg13g2_udp.v")
    sram_dir = os.path.join(reference, "sg13g2_sram", "verilog")
    srams = [os.path.join(sram_dir, name) for name in (
        "RM_IHPSG13_1P_512x64_c2_bm_bist.v",
        "RM_IHPSG13_1P_256x32_c2_bm_bist.v",
        "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]

    # Flop and latch outputs get 100 ps in a run-time copy of the cell models.
    # With every cell at zero delay, a flop on a deep clock branch would sample
    # its neighbour after that one had already shifted.
    text = read_text(cells)
    delayed, count = re.subn(r"buf \(Q, int_fwire_IQ\);", "buf #0.1 (Q, int_fwire_IQ);", text)
    if count == 0:
        fail(f"{cells}: no flop output found to delay")
    copy = os.path.join(work, "sg13g2_stdcell_delayed.v")
    with open(copy, "w") as handle:
        handle.write(delayed)
    for path in [primitives] + srams:
        read_text(path)
    return [copy, primitives] + srams, [cells] + srams


def dut_instance(module, chains, planted):
    ties = {
        "clk_core": "shift_clock",
        "clk_cfg": "shift_clock",
        "rst_core_n": "1'b1",
        "rst_cfg_n": "1'b1",
        "scan_en": "1'b1",
        "scan_mode": "1'b1",
        "scan_in": "scan_in",
        "scan_out": "scan_out",
    }
    width = len(bits_of(module, "scan_in"))
    if width != chains:
        fail(f"{module.name} has {width} scan inputs for {chains} chains")
    lines = [f"  {module.name} dut ("]
    connections = []
    for port, direction in sorted(module.ports.items()):
        if port in ties:
            connections.append(f"    .{port}({ties[port]})")
        elif direction == "input":
            connections.append(f"    .{port}('0)")
    lines.append(",\n".join(connections))
    lines.append("  );")
    if planted:
        lines.append(planted)
    return "\n".join(lines) + "\n"


def run(command, log, limit, cwd):
    started = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=limit, cwd=cwd)
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} timed out after {limit} s, see {log}")
    if result.returncode != 0:
        fail(f"{command[0]} exited with {result.returncode}, see {log}")
    return time.time() - started


def check_shift(log, chains, lengths, cycles):
    inputs = []
    outputs = []
    ended = False
    for line in read_text(log).splitlines():
        match = re.match(r"cycle (\d+) in ([01xz]+) out ([01xz]+)$", line)
        if match and not ended:
            if int(match.group(1)) != len(inputs) or len(match.group(2)) != chains or len(match.group(3)) != chains:
                fail(f"{log}: out of order or malformed: {line}")
            inputs.append(match.group(2)[::-1])
            outputs.append(match.group(3)[::-1])
        elif re.match(rf"scan shift end cycles {cycles}$", line):
            ended = True
        else:
            fail(f"{log}: unparsed line: {line}")
    if not ended or len(inputs) != cycles:
        fail(f"{log}: {len(inputs)} of {cycles} cycles and no end line")

    faults = []
    for chain in range(chains):
        length = lengths[chain]
        pattern = [row[chain] for row in inputs]
        seen = [row[chain] for row in outputs]
        if pattern.count("0") < cycles // 4 or pattern.count("1") < cycles // 4:
            fail(f"chain {chain}: the shifted pattern is not balanced")
        early = [cycle for cycle in range(min(length, cycles)) if seen[cycle] != "x"]
        late = [cycle for cycle in range(length, cycles) if seen[cycle] != pattern[cycle - length]]
        if early or late:
            first = (early + late)[0]
            faults.append(f"chain {chain}: length {length} mismatch, {len(early)} early and "
                          f"{len(late)} wrong bits, first at cycle {first}")
        elif cycles - length < 64:
            fail(f"chain {chain}: only {cycles - length} bits checked")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=(LANE, TOP), required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--plant", choices=("length", "flop", "gate"))
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")
    version = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout
    match = re.match(r"Icarus Verilog version (\d+)\.", version)
    if not match or int(match.group(1)) < 13:
        fail(f"Icarus Verilog 13 or newer needed, found: {version.splitlines()[0] if version else 'nothing'}")
    os.makedirs(args.out, exist_ok=True)
    work = os.path.abspath(args.out)

    # Netlists and the stitch reports
    lane_dir = os.path.join(args.build, LANE)
    netlists = [os.path.join(lane_dir, "6_final.v")]
    lane_lengths = read_report(os.path.join(lane_dir, "reports", "scan_chains.txt"))
    if args.level == TOP:
        top_dir = os.path.join(args.build, TOP)
        netlists.insert(0, os.path.join(top_dir, "6_final.v"))
        lengths = read_report(os.path.join(top_dir, "reports", "scan_chains.txt"))
        for chain in range(16):
            if chain in lengths:
                fail(f"top report lists chain {chain}, which passes a lane")
            lengths[chain] = lane_lengths[chain % 4]
    else:
        lengths = dict(lane_lengths)
    chains = len(lengths)
    if sorted(lengths) != list(range(chains)):
        fail(f"chains {sorted(lengths)} are not numbered 0 to {chains - 1}")

    models, originals = kit_models(work)
    modules = {}
    for netlist in netlists:
        parse_netlist(netlist, modules)
    if args.level not in modules:
        fail(f"no module {args.level} in {netlists}")
    design = Design(modules, cell_outputs(originals))
    top = modules[args.level]

    # Chains traced in the netlist against the report
    members = {}
    for chain in range(chains):
        flops, start = design.trace_back(top, f"scan_out[{chain}]")
        if start != f"scan_in[{chain}]":
            fail(f"scan_out[{chain}] traces back to {start}")
        if len(flops) != lengths[chain]:
            fail(f"chain {chain}: {len(flops)} flops in the netlist, {lengths[chain]} in the report")
        members[chain] = flops

    def all_flops(module, prefix):
        found = []
        for name, (cell, _) in module.instances.items():
            if cell in modules:
                found += all_flops(modules[cell], f"{prefix}{name}/")
            elif FLOP_CELLS.match(cell):
                found.append(prefix + name)
        return found

    on_chains = [flop for flops in members.values() for flop in flops]
    if sorted(on_chains) != sorted(all_flops(top, "")):
        fail(f"{len(on_chains)} flops on chains, {len(all_flops(top, ''))} scan flops in the netlist")

    # Flops behind clock gates, by chain
    summary = [f"{'chain':>5} {'length':>6} {'inferred':>8} {'wrapper':>7}"]
    inferred = {}
    for chain in range(chains):
        counts = {"inferred": 0, "wrapper": 0}
        for path in members[chain]:
            module, flop = design.flop_module(top, path)
            gate = design.clock_gate(module, flop)
            if gate is None:
                continue
            if gate.startswith("inferred_gate"):
                counts["inferred"] += 1
                prefix = path.rpartition("/")[0]
                inferred.setdefault(chain, []).append((path, f"{prefix}/{gate}" if prefix else gate))
            else:
                counts["wrapper"] += 1
        summary.append(f"{chain:>5} {lengths[chain]:>6} {counts['inferred']:>8} {counts['wrapper']:>7}")
    if not inferred:
        fail("no chain passes a flop behind an inferred clock gate")
    print("\n".join(summary))

    # The first such chain, and the first of the level's own flops alone, listed in full
    own = [chain for chain, flops in inferred.items() if all("/" not in path for path, _ in flops)]
    listed = sorted({min(inferred)} | ({min(own)} if own else set()))
    for chain in listed:
        gates = {}
        for path, gate in inferred[chain]:
            gates.setdefault(gate, []).append(path)
        order = sorted(gates, key=lambda gate: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", gate)])
        names = ", ".join(f"{gate} ({len(gates[gate])})" for gate in order)
        print(f"chain {chain}: {len(inferred[chain])} flops behind inferred clock gates {names}")
        summary.append(f"chain {chain}: flops behind inferred clock gates")
        summary += [f"  {path} {gate}" for path, gate in inferred[chain]]
    with open(os.path.join(work, "chains.txt"), "w") as handle:
        handle.write("\n".join(summary) + "\n")

    # Planted faults
    planted = None
    if args.plant == "length":
        lengths[0] += 1
        print(f"planted: chain 0 expected at length {lengths[0]}")
    elif args.plant == "flop":
        path = members[1][len(members[1]) // 2]
        if "/" in path:
            fail("the planted flop must sit in the simulated module itself")
        net = top.instances[path][1]["Q"][0]
        bit = re.match(r"(\w+)\[(\d+)\]$", net)
        reference = net if bit and bit.group(1) in top.widths else f"\\{net} "
        planted = f"  initial force dut.{reference} = 1'b0;"
        print(f"planted: {path} of chain 1 held at 0")
    elif args.plant == "gate":
        gates = {}
        for path, gate in inferred.get(0, []):
            gates[gate] = gates.get(gate, 0) + 1
        if not gates or any("/" in gate for gate in gates):
            fail("the planted gate must sit in the simulated module itself on chain 0")
        gate = max(gates, key=gates.get)
        planted = f"  initial force dut.\\{gate} .int_fwire_test = dut.\\{gate} .GATE;"
        print(f"planted: {gate} in front of {gates[gate]} flops of chain 0 loses its test enable")

    # Simulation
    cycles = max(lengths.values()) + EXTRA_CYCLES
    with open(os.path.join(work, "scan_shift_dut.svh"), "w") as handle:
        handle.write(dut_instance(top, chains, planted))
    simulation = os.path.join(work, "scan_shift.vvp")
    compile_command = ["iverilog", "-g2012", "-o", simulation, "-s", "scan_shift_tb",
                       f"-DCHAINS={chains}", f"-DCYCLES={cycles}", "-I", work,
                       os.path.join(HERE, "scan_shift_tb.sv")] + models + [os.path.abspath(path) for path in netlists]
    seconds = run(compile_command, os.path.join(work, "compile.log"), 600, work)
    print(f"compiled in {seconds:.0f} s")
    log = os.path.join(work, "shift.log")
    seconds = run(["vvp", "-n", simulation], log, args.timeout, work)
    print(f"simulated {cycles} shift cycles in {seconds:.0f} s")

    faults = check_shift(log, chains, lengths, cycles)
    for fault in faults:
        print(fault)
    if faults:
        print(f"scan-shift {args.level}: FAIL")
        return 1
    print(f"scan-shift {args.level}: PASS, {chains} chains")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"scan-shift: FAIL: {error}")
        sys.exit(1)
    except Exception as error:
        print(f"scan-shift: FAIL: {type(error).__name__}: {error}")
        sys.exit(1)
