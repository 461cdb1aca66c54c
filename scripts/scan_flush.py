#!/usr/bin/env python3
# Scan flush check of a gate-level netlist

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

KIT = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref")
CELL_LIBERTY = os.path.join(KIT, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
SRAM = "RM_IHPSG13_1P_256x64_c2_bm_bist"
SRAM_LIBERTY = os.path.join(KIT, "sg13g2_sram", "lib", SRAM + "_typ_1p20V_25C.lib")
SRAM_MODELS = [
    os.path.join(KIT, "sg13g2_sram", "verilog", SRAM + ".v"),
    os.path.join(KIT, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
]
CHAINS = {"bsc_tile": 2, "bsc_top": 10}
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO", "A_DOUT"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


class CheckError(Exception):
    pass


def say(text):
    print(text, flush=True)


# Netlist reading

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.assigns = []


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def net_name(token):
    return token.rstrip() if token.startswith("\\") else token


def parse_expression(tokens, position, module):
    """Return the bits of one connection expression, most significant first."""
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            part, position = parse_expression(tokens, position, module)
            bits += part
            if tokens[position] == ",":
                position += 1
        return bits, position + 1
    if "'" in token:
        return ["const:" + token], position + 1
    name = net_name(token)
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        first = int(tokens[position + 1])
        if tokens[position + 2] == ":":
            last = int(tokens[position + 3])
            step = -1 if first >= last else 1
            return [f"{name}[{bit}]" for bit in range(first, last + step, step)], position + 5
        return [f"{name}[{first}]"], position + 3
    if name in module.widths:
        high, low = module.widths[name]
        return [f"{name}[{bit}]" for bit in range(high, low - 1, -1)], position
    return [name], position


def parse_netlist(path, modules):
    tokens = TOKEN.findall(strip_comments(open(path).read()))
    position = 0
    module = None
    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            module = Module(tokens[position + 1])
            modules[module.name] = module
            position = tokens.index(";", position) + 1
        elif token == "endmodule":
            module = None
            position += 1
        elif token in ("input", "output", "inout", "wire"):
            end = tokens.index(";", position)
            declaration = tokens[position + 1:end]
            width = None
            if declaration and declaration[0] == "[":
                width = (int(declaration[1]), int(declaration[3]))
                declaration = declaration[5:]
            for name in declaration:
                if name == ",":
                    continue
                name = net_name(name)
                if width:
                    module.widths[name] = width
                if token != "wire":
                    module.ports[name] = token
            position = end + 1
        elif token == "assign":
            target, position = parse_expression(tokens, position + 1, module)
            source, position = parse_expression(tokens, position + 1, module)
            module.assigns += list(zip(target, source))
            position += 1
        elif module is not None:
            cell = token
            name = net_name(tokens[position + 1])
            position += 3
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                pin = tokens[position + 1]
                if tokens[position + 3] == ")":
                    pins[pin] = []
                    position += 4
                    continue
                pins[pin], position = parse_expression(tokens, position + 3, module)
                position += 1
            module.instances[name] = (cell, pins)
            position += 2
        else:
            position += 1


# Chain tracing

def is_scan_flop(cell):
    return cell.startswith("sg13g2_sdf")


def is_flop(cell):
    return cell.startswith(("sg13g2_df", "sg13g2_sdf", "sg13g2_dlh", "sg13g2_dll"))


def pin_bits(pin, nets):
    if len(nets) == 1:
        return [(pin, nets[0])]
    return [(f"{pin}[{len(nets) - 1 - index}]", net) for index, net in enumerate(nets)]


def drivers_of(module, modules):
    drivers = {}
    for name, (cell, pins) in module.instances.items():
        child = modules.get(cell)
        for pin, nets in pins.items():
            output = child.ports.get(pin) == "output" if child else pin in OUTPUT_PINS
            if output:
                for pin_bit, net in pin_bits(pin, nets):
                    drivers[net] = (name, pin_bit)
    for target, source in module.assigns:
        drivers[target] = ("assign", source)
    return drivers


def pin_net(pins, pin_bit):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", pin_bit)
    if match and match.group(1) in pins:
        nets = pins[match.group(1)]
        return nets[len(nets) - 1 - int(match.group(2))]
    return pins[pin_bit][0]


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.drivers = {}
        self.chains = {}

    def driver_map(self, module):
        if module.name not in self.drivers:
            self.drivers[module.name] = drivers_of(module, self.modules)
        return self.drivers[module.name]

    def chain(self, module, output):
        """Walk back from a scan output port bit to its scan input, listing the flip-flops passed."""
        key = (module.name, output)
        if key in self.chains:
            return self.chains[key]
        drivers = self.driver_map(module)
        flops = []
        count = 0
        invert = 0
        net = output
        seen = set()
        while True:
            if net in seen:
                raise CheckError(f"{module.name} {output}: the scan path loops at net {net}")
            seen.add(net)
            if net not in drivers:
                if re.fullmatch(r"scan_in\[\d+\]", net) and module.ports.get("scan_in") == "input":
                    break
                raise CheckError(f"{module.name} {output}: net {net} has no driver on the scan path")
            name, pin = drivers[net]
            if name == "assign":
                net = pin
                continue
            cell, pins = module.instances[name]
            if cell.startswith(("sg13g2_buf", "sg13g2_dlygate")):
                net = pins["A"][0]
            elif cell.startswith("sg13g2_inv"):
                invert ^= 1
                net = pins["A"][0]
            elif is_scan_flop(cell) and pin in ("Q", "Q_N"):
                flops.append(name)
                count += 1
                invert ^= pin == "Q_N"
                net = pins["SCD"][0]
            elif cell in self.modules and pin.startswith("scan_out"):
                inner = self.chain(self.modules[cell], pin)
                count += inner["count"]
                invert ^= inner["invert"]
                flops.append((name, pin, inner["count"]))
                net = pin_net(pins, inner["input"])
            else:
                raise CheckError(f"{module.name} {output}: the scan path reaches {cell} {name} pin {pin}")
        result = {"input": net, "count": count, "invert": invert, "flops": flops[::-1]}
        self.chains[key] = result
        return result


def trace_level(level, modules):
    tracer = Tracer(modules)
    chains = []
    high, low = modules[level].widths.get("scan_out", (0, 0))
    if high - low + 1 != CHAINS[level]:
        raise CheckError(f"{level} has {high - low + 1} scan outputs, the bench expects {CHAINS[level]}")
    for chain in range(CHAINS[level]):
        result = tracer.chain(modules[level], f"scan_out[{chain}]")
        if result["input"] != f"scan_in[{chain}]":
            raise CheckError(f"{level} scan_out[{chain}] is fed from {result['input']}, not scan_in[{chain}]")
        chains.append(result)

    # hold every flip-flop of each traced module to its place on a chain
    problems = []
    for name in sorted({key[0] for key in tracer.chains}, reverse=True):
        module = modules[name]
        on_chain = set()
        for key, result in tracer.chains.items():
            if key[0] == name:
                on_chain.update(flop for flop in result["flops"] if isinstance(flop, str))
        scan = [inst for inst, (cell, _) in module.instances.items() if is_scan_flop(cell)]
        plain = [inst for inst, (cell, _) in module.instances.items() if is_flop(cell) and not is_scan_flop(cell)]
        lost = [inst for inst in scan if inst not in on_chain]
        say(f"  {name}: {len(scan)} scan flip-flops, {len(on_chain)} on chains, {len(plain)} without scan")
        for inst in lost[:5]:
            problems.append(f"{name}: scan flip-flop {inst} is on no chain")
        if len(lost) > 5:
            problems.append(f"{name}: {len(lost) - 5} more scan flip-flops on no chain")
        for inst in plain[:5]:
            problems.append(f"{name}: flip-flop {inst} has no scan input")
    return chains, problems


# Broken copies for the self-test

def break_netlist(source, target, level, modules, chain, part):
    """Copy the netlist with one connection of a mid-chain flip-flop changed."""
    result = Tracer(modules).chain(modules[level], f"scan_out[{chain}]")
    own = [flop for flop in result["flops"] if isinstance(flop, str)]
    if len(own) < 3:
        raise CheckError(f"chain {chain} of {level} holds too few own flip-flops to break")
    victim = own[len(own) // 2]
    _, pins = modules[level].instances[victim]
    if part == "scd":
        # Feed the flip-flop from the scan input of its predecessor, so one stage is skipped
        previous = own[len(own) // 2 - 1]
        replacement = modules[level].instances[previous][1]["SCD"][0]
    else:
        replacement = "const:1'b0"
    text = open(source).read()
    found = re.search(r"\n\s*sg13g2_sdf\w+\s+" + re.escape(victim) + r"\s*\(", text)
    if not found:
        raise CheckError(f"could not find {victim} in {source}")
    start = found.start()
    end = text.find(";", start)
    pin = "SCD" if part == "scd" else "SCE"
    statement = text[start:end]
    value = replacement[6:] if replacement.startswith("const:") else replacement
    if value.startswith("\\"):
        value += " "
    changed = re.sub(r"\." + pin + r"\([^)]*\)", lambda _: f".{pin}({value})", statement, count=1)
    if changed == statement:
        raise CheckError(f"could not change {pin} of {victim} in {source}")
    open(target, "w").write(text[:start] + changed + text[end:])
    say(f"wrote {target}: {pin} of {victim} on chain {chain} now {value.strip()}")


# Simulation

def run(command, log):
    with open(log, "w") as handle:
        return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode


def simulate(arguments, netlists, chains, out):
    top = arguments.level == "bsc_top"

    # Flatten onto cell models read from Liberty. The kit's Verilog models update Q in zero time,
    # so in Icarus a flip-flop late on the clock tree takes its neighbour's new value and a bit is lost.
    flat = os.path.join(out, "flat.v")
    script = [f"read_liberty -ignore_miss_func {CELL_LIBERTY}", f"read_verilog -overwrite {arguments.cells}"]
    if top:
        script.append(f"read_liberty -lib {SRAM_LIBERTY}")
    script += [f"read_verilog {path}" for path in netlists]
    script += [f"hierarchy -check -top {arguments.level}", "proc", "flatten", "opt_clean",
               f"write_verilog -noattr {flat}"]
    open(os.path.join(out, "flatten.ys"), "w").write("\n".join(script) + "\n")
    say("flattening with yosys")
    start = time.time()
    if run(["yosys", "-q", "-l", os.path.join(out, "yosys.log"), "-s", os.path.join(out, "flatten.ys")],
           os.path.join(out, "yosys.out")) != 0:
        raise CheckError(f"yosys failed, see {out}/yosys.log")
    say(f"  flattened in {time.time() - start:.1f} s")

    # compile the bench around the flat netlist
    say(f"compiling with {arguments.simulator}")
    start = time.time()
    sources = [arguments.bench, flat] + (SRAM_MODELS if top else [])
    defines = ["-DTOP_LEVEL", "-DFUNCTIONAL"] if top else []
    if arguments.simulator == "icarus":
        image = os.path.join(out, "flush.vvp")
        command = ["iverilog", "-g2012", *defines, "-o", image, "-s", "scan_flush_tb", *sources]
        simulation = ["vvp", "-n", image]
    else:
        objects = os.path.join(out, "verilator")
        command = ["verilator", "--binary", "--timing", "-j", "2", "--x-initial", "unique", "-Wno-fatal",
                   "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN", *defines, "--Mdir", objects,
                   "--top-module", "scan_flush_tb", "-o", "flush", *sources]
        simulation = [os.path.join(objects, "flush"), "+verilator+rand+reset+2", "+verilator+seed+7"]
    if run(command, os.path.join(out, "compile.log")) != 0:
        raise CheckError(f"{arguments.simulator} failed, see {out}/compile.log")
    say(f"  compiled in {time.time() - start:.1f} s")

    plusargs = []
    for index, chain in enumerate(chains):
        plusargs += [f"+length{index}={chain['count']}", f"+invert{index}={chain['invert']}"]
    say("simulating the flush")
    start = time.time()
    log = os.path.join(out, "flush.log")
    status = run(simulation + plusargs, log)
    say(f"  simulated in {time.time() - start:.1f} s")
    lines = open(log).read().splitlines()
    for line in lines:
        if line.startswith(("chain ", "SCAN-FLUSH", "shifting")):
            say("  " + line)
    if status != 0 or not any(line.startswith("SCAN-FLUSH PASS") for line in lines):
        raise CheckError(f"the simulated flush failed, see {log}")


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("--level", required=True, choices=sorted(CHAINS))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--tile-netlist", help="bsc_tile netlist that the top instantiates")
    parser.add_argument("--bench", default="tb/scan_flush_tb.sv")
    parser.add_argument("--cells", default="tb/gate_cells.v")
    parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator",
                        help="icarus runs four-state, about four times slower on the top")
    parser.add_argument("--out", default="build/gate_checks")
    parser.add_argument("--break", dest="broken", choices=["scd", "sce"],
                        help="check a copy with one scan input (scd) or scan enable (sce) of a flip-flop changed")
    parser.add_argument("--break-chain", type=int, default=1)
    arguments = parser.parse_args()

    out = os.path.join(arguments.out, "scan_flush_" + arguments.level + (f"_{arguments.broken}" if arguments.broken else ""))
    start = time.time()
    try:
        # check tools and inputs
        tools = ["iverilog", "vvp"] if arguments.simulator == "icarus" else ["verilator"]
        for tool in ["yosys"] + tools:
            if shutil.which(tool) is None:
                raise CheckError(f"{tool} is not on the PATH")
        netlists = [arguments.netlist]
        if arguments.level == "bsc_top":
            if not arguments.tile_netlist:
                raise CheckError("the top needs --tile-netlist")
            netlists.append(arguments.tile_netlist)
        inputs = netlists + [CELL_LIBERTY, arguments.cells, arguments.bench]
        if arguments.level == "bsc_top":
            inputs += [SRAM_LIBERTY] + SRAM_MODELS
        for path in inputs:
            if not os.path.isfile(path):
                raise CheckError(f"missing file {path}")
        os.makedirs(out, exist_ok=True)

        # read the netlists
        say(f"reading {' '.join(netlists)}")
        modules = {}
        for path in netlists:
            parse_netlist(path, modules)
        if arguments.level not in modules:
            raise CheckError(f"no module {arguments.level} in {arguments.netlist}")

        # write the broken copy and check it instead
        if arguments.broken:
            copy = os.path.join(out, os.path.basename(arguments.netlist).replace(".v", f"_{arguments.broken}.v"))
            break_netlist(arguments.netlist, copy, arguments.level, modules, arguments.break_chain, arguments.broken)
            netlists[0] = copy
            modules = {}
            for path in netlists:
                parse_netlist(path, modules)

        # trace the chains
        say("tracing scan chains from each scan_out back to its scan_in")
        chains, problems = trace_level(arguments.level, modules)
        for index, chain in enumerate(chains):
            parts = [f"{flop[0]}.{flop[1]} ({flop[2]})" for flop in chain["flops"] if not isinstance(flop, str)]
            own = sum(1 for flop in chain["flops"] if isinstance(flop, str))
            detail = f" ({own} own, through {', '.join(parts)})" if parts else ""
            say(f"  chain {index}: {chain['count']} scan flip-flops{detail}{', inverted' if chain['invert'] else ''}")
        for problem in problems:
            say("  ERROR " + problem)

        simulate(arguments, netlists, chains, out)
        if problems:
            raise CheckError(f"{len(problems)} scan flip-flop problems in the trace")
    except (CheckError, OSError, ValueError, KeyError, IndexError) as error:
        say(f"SCAN-FLUSH FAIL {arguments.level}: {error} ({time.time() - start:.0f} s)")
        return 1
    say(f"SCAN-FLUSH PASS {arguments.level}: {len(chains)} chains in {time.time() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
