#!/usr/bin/env python3
# Scan shift simulation

import argparse
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path


class CannotRun(Exception):
    pass


def say(text):
    print(f"scan: {text}", flush=True)


# Chains, their ports and their flops in order from the scan input
def read_chains(path):
    chains = {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise CannotRun(f"{path} cannot be read: {error.strerror}")
    for line in lines:
        header = re.match(r"#\s*chain\s+(\d+):\s*in\s+(\S+),\s*out\s+(\S+),\s*(\d+)\s+flops", line)
        if header:
            chain = int(header.group(1))
            chains[chain] = {"in": header.group(2), "out": header.group(3), "count": int(header.group(4)),
                             "flops": {}}
            continue
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        if len(words) < 3 or not words[0].isdigit() or not words[1].isdigit():
            raise CannotRun(f"{path}: cannot read the line '{line}'")
        chain, position = int(words[0]), int(words[1])
        if chain not in chains:
            raise CannotRun(f"{path}: chain {chain} has no header line")
        if position in chains[chain]["flops"]:
            raise CannotRun(f"{path}: chain {chain} lists position {position} twice")
        chains[chain]["flops"][position] = words[2]
    if not chains:
        raise CannotRun(f"{path} lists no chain")
    for number, chain in chains.items():
        positions = sorted(chain["flops"])
        if positions != list(range(len(positions))):
            raise CannotRun(f"{path}: the positions of chain {number} are not 0 to {len(positions) - 1}")
        if len(positions) != chain["count"]:
            raise CannotRun(f"{path}: chain {number} lists {len(positions)} flops, its header {chain['count']}")
        chain["flops"] = [chain["flops"][position] for position in positions]
    return chains


def unescape(name):
    return name[1:] if name.startswith("\\") else name


# Modules of a structural netlist: ports, and instances with their cells
def read_netlist(path):
    modules = {}
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise CannotRun(f"{path} cannot be read: {error.strerror}")
    for match in re.finditer(r"^\s*module\s+(\S+?)\s*[(;](.*?)^\s*endmodule", text, re.S | re.M):
        name, body = unescape(match.group(1)), match.group(2)
        ports = []
        for declaration in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*"
                                       r"([^;]+);", body, re.M):
            for port in declaration.group(5).split(","):
                width = abs(int(declaration.group(3)) - int(declaration.group(4))) + 1 if declaration.group(2) else 1
                ports.append((declaration.group(1), port.strip(), declaration.group(2) or "", width))
        instances, connections = {}, {}
        for instance in re.finditer(r"^\s*(\\?\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(([^;]*)\)\s*;", body, re.M):
            cell = unescape(instance.group(1))
            if cell in ("module", "input", "output", "inout", "wire", "assign", "reg"):
                continue
            instances[unescape(instance.group(2))] = cell
            connections.setdefault(cell, set()).update(re.findall(r"\.(\w+)\s*\(", instance.group(3)))
        modules[name] = {"ports": ports, "instances": instances, "connections": connections}
    if not modules:
        raise CannotRun(f"{path} holds no module")
    return modules


# Each flop's instance path and cell, through the blocks that the top instantiates
def locate(flop, top, modules):
    parts = flop.split("/")
    module = top
    path = []
    for depth, part in enumerate(parts):
        instances = modules[module]["instances"]
        if part not in instances:
            return None, None
        path.append(part)
        if depth < len(parts) - 1:
            module = instances[part]
            if module not in modules:
                return None, None
    return path, modules[module]["instances"][parts[-1]]


def reference(path):
    return "dut." + ".".join(f"\\{part} " for part in path)


def bit_of(port):
    match = re.fullmatch(r"(.+?)\[(\d+)\]", port)
    return (match.group(1), int(match.group(2))) if match else (port, None)


def run(command, log, timeout, cwd):
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
        except subprocess.TimeoutExpired:
            raise CannotRun(f"{command[0]} timed out after {timeout} s (log {log})")
        except OSError as error:
            raise CannotRun(f"{command[0]} cannot be started: {error.strerror}")
    if result.returncode != 0:
        tail = Path(log).read_text(errors="replace").splitlines()[-15:]
        for line in tail:
            print(f"  {line}")
        raise CannotRun(f"{command[0]} exited with {result.returncode} (log {log})")


# Cell models from Liberty, and stubs for the macros
def write_models(work, liberty, macro_liberty, timeout):
    script = [f"read_liberty -ignore_miss_func -ignore_miss_dir {path}" for path in liberty]
    script.append(f"write_verilog -noattr {work / 'cells.v'}")
    run(["yosys", "-q", "-p", "; ".join(script)], work / "cells.log", timeout, work)
    latches_delayed(work / "cells.v")
    models = [work / "cells.v"]
    if macro_liberty:
        script = [f"read_liberty -lib {path}" for path in macro_liberty]
        script.append(f"write_verilog -noattr -blackboxes {work / 'macros.v'}")
        run(["yosys", "-q", "-p", "; ".join(script)], work / "macros.log", timeout, work)
        models.append(work / "macros.v")
    return models


# Latch cells drive Q 1 ns after they change. A falling-edge flop behind a
# lockup latch that opens on the same edge must take the latch's old value,
# as it does in silicon when its hold check in shift mode is met; with no
# delay the simulation hands it the new value, and the chain reads one place
# short. The flops keep no delay, and the shift clock's period is 50 ns.
def latches_delayed(path):
    text = path.read_text()
    modules = re.findall(r"^module\s+(\S+?)\(.*?^endmodule", text, re.S | re.M)
    changed, count = [], 0
    for body in re.split(r"(?=^module\s)", text, flags=re.M):
        if re.search(r"always @\*\n[ \t]+if \(", body) and re.search(r"^\s*assign Q = IQ;", body, re.M):
            body = re.sub(r"^(\s*)assign Q = IQ;", r"\1assign #1 Q = IQ;", body, flags=re.M)
            count += 1
        changed.append(body)
    if not modules or count == 0:
        raise SystemExit(f"scan: no latch model found in {path}")
    path.write_text("`timescale 1ns/1ps\n" + "".join(changed))
    say(f"{count} latch models drive Q 1 ns late")


# Physical cells with no model (bond pads, fillers) become empty modules, every pin an input
def write_stubs(work, modules, model_files):
    known = set(modules)
    for path in model_files:
        known.update(unescape(name) for name in
                     re.findall(r"^\s*module\s+(\S+?)\s*[(;]", Path(path).read_text(), re.M))
    pins = {}
    for module in modules.values():
        for cell, connections in module["connections"].items():
            if cell not in known:
                pins.setdefault(cell, set()).update(connections)
    lines = []
    for cell in sorted(pins):
        names = sorted(pins[cell])
        lines.append(f"module {cell} ({', '.join(names)});")
        lines += [f"  input {name};" for name in names]
        lines.append("endmodule")
    (work / "stubs.v").write_text("\n".join(lines) + "\n")
    return sorted(pins)


# Output pins of each modelled cell, to read a flop's state
def cell_outputs(model_files):
    outputs = {}
    for path in model_files:
        text = Path(path).read_text()
        for match in re.finditer(r"^\s*module\s+(\S+?)\s*\((.*?)^\s*endmodule", text, re.S | re.M):
            outputs[unescape(match.group(1))] = re.findall(r"\boutput\s+(?:reg\s+|wire\s+)?(\w+)", match.group(2))
    return outputs


def state_pin(cell, outputs):
    pins = outputs.get(cell, [])
    return "Q" if "Q" in pins else (pins[0] if pins else None)


def write_testbench(work, top, ports, chains, located, outputs, holds, clock, cycles, patterns):
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    for direction, name, vector, width in ports:
        if direction == "input":
            value = holds.get(name, 0)
            lines.append(f"  logic {vector} {name} = {width}'d{value};")
        else:
            lines.append(f"  wire {vector} {name};")
    numbers = sorted(chains)
    lines += ["", f"  logic [{len(numbers) - 1}:0] pattern [0:{cycles - 1}];", "  integer out;", ""]
    connections = ",\n".join(f"    .{name} ({name})" for _, name, _, _ in ports)
    lines += [f"  {top} dut (", connections, "  );", ""]

    lines.append("  task automatic dump_state;")
    for number in numbers:
        refs = [reference(path) + "." + state_pin(cell, outputs) for path, cell in located[number]]
        lines.append(f'    $fwrite(out, "state {number} ");')
        for start in range(0, len(refs), 32):
            group = refs[start:start + 32]
            lines.append(f'    $fwrite(out, "{"%b" * len(group)}", {", ".join(group)});')
        lines.append('    $fwrite(out, "\\n");')
    lines += ["  endtask", ""]

    drives = [f"      {chains[number]['in']} = pattern[cycle][{index}];" for index, number in enumerate(numbers)]
    strobes = ", ".join(chains[number]["out"] for number in reversed(numbers))
    lines += [
        "  initial begin",
        '    $readmemb("patterns.bin", pattern);',
        '    out = $fopen("shift.out", "w");',
        "    #10;",
        f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
        f"      {clock} = 1'b1;",
        "      #10;",
        *drives,
        "      #15;",
        f"      {clock} = 1'b0;",
        "      #15;",
        f'      $fwrite(out, "out %0d %b\\n", cycle, {{{strobes}}});',
        f"      if (cycle == {cycles - 1}) dump_state();",
        "      #10;",
        "    end",
        "    $fclose(out);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    (work / "scan_shift_tb.sv").write_text("\n".join(lines) + "\n")
    with open(work / "patterns.bin", "w") as stream:
        for row in patterns:
            stream.write("".join(str(row[index]) for index in reversed(range(len(numbers)))) + "\n")


# The shift that best explains a chain's output, for the report
def best_latency(inputs, outputs, limit):
    best = (-1, None)
    for latency in range(0, limit):
        pairs = [(outputs[cycle], inputs[cycle - latency]) for cycle in range(latency, len(outputs))]
        if len(pairs) < 32:
            break
        share = sum(a == b for a, b in pairs) / len(pairs)
        if share > best[0]:
            best = (share, latency)
    return best


def main():
    parser = argparse.ArgumentParser(description="Shift random patterns through every scan chain of a stitched "
                                     "netlist and check each bit at the chain's output and in each flop.")
    parser.add_argument("--netlist", action="append", required=True, help="netlists, the top's first")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", required=True, help="chain order, one line per flop")
    parser.add_argument("--liberty", action="append", default=[], help="Liberty of the cells to model")
    parser.add_argument("--macro-liberty", action="append", default=[], help="Liberty of macros, as stubs")
    parser.add_argument("--model", action="append", default=[], help="Verilog models of cells that Liberty leaves out")
    parser.add_argument("--hold", default="test_mode=1,scan_en=1,rst_n=1", help="inputs held while shifting")
    parser.add_argument("--clock", default="core_clk", help="the scan clock's port, run at 50 ns")
    parser.add_argument("--extra", type=int, default=64, help="cycles past twice the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each tool")
    parser.add_argument("--work", required=True, help="folder for the testbench and the simulation")
    options = parser.parse_args()

    try:
        work = Path(options.work).resolve()
        work.mkdir(parents=True, exist_ok=True)
        for path in options.netlist + [options.chains] + options.liberty + options.macro_liberty + options.model:
            if not Path(path).is_file():
                raise CannotRun(f"{path} is missing")
        for tool in ("yosys", "verilator"):
            if shutil.which(tool) is None:
                raise CannotRun(f"{tool} is not on the PATH")

        chains = read_chains(options.chains)
        for number in sorted(chains):
            chain = chains[number]
            say(f"chain {number}: {chain['in']} to {chain['out']}, {len(chain['flops'])} flops")

        modules = {}
        for path in options.netlist:
            say(f"reading {path}")
            modules.update(read_netlist(path))
        if options.top not in modules:
            raise CannotRun(f"no netlist defines {options.top}")
        ports = modules[options.top]["ports"]
        port_names = {name for _, name, _, _ in ports}
        holds = {}
        for item in options.hold.split(","):
            name, value = item.split("=")
            holds[name.strip()] = int(value)
        for name in list(holds) + [options.clock]:
            if name not in port_names:
                raise CannotRun(f"{options.top} has no port {name}")

        # Find every flop of the chain file in the netlists
        located = {}
        missing = []
        for number, chain in chains.items():
            for port in (chain["in"], chain["out"]):
                if bit_of(port)[0] not in port_names:
                    raise CannotRun(f"chain {number}: {options.top} has no port {port}")
            located[number] = []
            for position, flop in enumerate(chain["flops"]):
                path, cell = locate(flop, options.top, modules)
                if path is None:
                    missing.append(f"chain {number} position {position}: {flop}")
                located[number].append((path, cell))
        if missing:
            for line in missing[:10]:
                say(f"  not in the netlist: {line}")
            raise CannotRun(f"{len(missing)} flops of {options.chains} are not in the netlist")
        say(f"every one of {sum(len(chain['flops']) for chain in chains.values())} flops is in the netlist")

        say("writing cell models from Liberty")
        models = write_models(work, options.liberty, options.macro_liberty, options.timeout)

        stubbed = write_stubs(work, modules, models + options.model)
        if stubbed:
            say(f"cells with no model, simulated as empty: {', '.join(stubbed)}")
        models.append(work / "stubs.v")

        outputs = cell_outputs(models + options.model)
        stateless = sorted({cell for number in located for _, cell in located[number] if not state_pin(cell, outputs)})
        if stateless:
            raise CannotRun(f"chain cells with no modelled output: {', '.join(stateless)}")

        longest = max(len(chain["flops"]) for chain in chains.values())
        cycles = 2 * longest + options.extra
        generator = random.Random(options.seed)
        numbers = sorted(chains)
        patterns = [[generator.randint(0, 1) for _ in numbers] for _ in range(cycles)]
        write_testbench(work, options.top, ports, chains, located, outputs, holds, options.clock, cycles, patterns)
        say(f"testbench: {cycles} cycles of 50 ns, seed {options.seed}, {work / 'scan_shift_tb.sv'}")

        say("building the simulation")
        start = time.time()
        build = work / "obj"
        command = ["verilator", "--binary", "--timing", "-j", str(options.threads), "--build-jobs",
                   str(options.threads), "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
                   "--x-assign", "unique", "--x-initial", "unique", "--top-module", "scan_shift_tb",
                   "--Mdir", str(build), "-o", "scan_shift", str(work / "scan_shift_tb.sv")]
        command += [str(Path(path).resolve()) for path in options.model + options.netlist] + [str(path) for path in models]
        run(command, work / "build.log", options.timeout, work)
        say(f"built in {time.time() - start:.0f} s")

        say("shifting")
        start = time.time()
        output = work / "shift.out"
        output.unlink(missing_ok=True)
        run([str(build / "scan_shift"), "+verilator+rand+reset+2", f"+verilator+seed+{options.seed}"],
            work / "run.log", options.timeout, work)
        say(f"ran in {time.time() - start:.0f} s")

        # Read what came out and what the flops held at the end
        strobes, states = [], {}
        if not output.is_file():
            raise CannotRun(f"the simulation wrote no {output}")
        for line in output.read_text().splitlines():
            words = line.split()
            if words[0] == "out":
                strobes.append(words[2])
            elif words[0] == "state":
                states[int(words[1])] = words[2] if len(words) > 2 else ""
        if len(strobes) != cycles or len(states) != len(numbers):
            raise CannotRun(f"the simulation stopped early: {len(strobes)} of {cycles} cycles in {output}")
    except CannotRun as error:
        say(f"ERROR {error}")
        say("FAIL (the check could not run)")
        return 1

    # Bit k of a strobe is chain numbers[k], written from the highest index down
    bad = 0
    for index, number in enumerate(numbers):
        chain = chains[number]
        length = len(chain["flops"])
        inputs = [row[index] for row in patterns]
        outputs = [strobe[len(numbers) - 1 - index] for strobe in strobes]
        unknown = sum(bit not in "01" for bit in outputs[length:])
        outputs = [int(bit) if bit in "01" else -1 for bit in outputs]
        wrong = sum(outputs[cycle] != inputs[cycle - length] for cycle in range(length, cycles))
        checked = cycles - length

        state = states[number]
        last = cycles - 1
        expected = [inputs[last - 1 - position] for position in range(length)]
        held = [int(bit) if bit in "01" else -1 for bit in state]
        misplaced = [position for position in range(length) if position >= len(held) or held[position] != expected[position]]

        if wrong == 0 and unknown == 0 and not misplaced:
            say(f"chain {number}: {checked} bits arrived at {chain['out']} after {length} cycles, and all "
                f"{length} flops held their bits in order")
            continue
        bad += 1
        say(f"chain {number}: FAIL {wrong} of {checked} bits wrong at {chain['out']} after {length} cycles"
            + (f", {unknown} unknown" if unknown else ""))
        share, latency = best_latency(inputs, outputs, cycles - 32)
        if latency is not None and share > 0.99:
            say(f"chain {number}: the bits arrive after {latency} cycles instead")
        else:
            say(f"chain {number}: no shift of the input explains the output (best {100 * share:.0f}%)")
        if misplaced:
            first = misplaced[0]
            say(f"chain {number}: {len(misplaced)} flops hold the wrong bit, the first at position {first} "
                f"({chain['flops'][first]})")
            # A flop that takes its bit in the same cycle as the one before it leaves every later flop one
            # bit behind; random bits can hide it for a few positions, so give the span it lies in
            if first > 0 and all(held[position] == expected[position - 1] for position in misplaced if position > 0):
                start = first
                while start > 1 and held[start - 1] == expected[start - 2]:
                    start -= 1
                for position in range(start, first + 1):
                    say(f"chain {number}:   position {position} {chain['flops'][position]}")
                say(f"chain {number}: one of these takes its bit in the same cycle as the flop before it")

    if bad:
        say(f"FAIL {bad} of {len(numbers)} chains")
        return 1
    say(f"PASS {len(numbers)} chains shifted every bit")
    return 0


if __name__ == "__main__":
    sys.exit(main())
