#!/usr/bin/env python3
# Timing model against the board budgets

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_report import Report  # noqa: E402

# Board edges up to this transition (20 to 80%) at the package pins
BOARD_EDGE = 1.2

# Board budgets at the pins, as the interface document gives them, for each
# mode: ports, clock pin, board edge of the clock that the figures count
# from, and for an input the times after that edge at which the board changes
# the pin (min, max), for an output the times the board needs the pin stable
# after (min) and before (max) its capturing edge
ADC_PINS = [f"adc{bus}_d[{bit}]" for bus in range(4) for bit in range(14)]
READOUT_PINS = [f"ro_data[{bit}]" for bit in range(4)] + ["ro_valid"]
BUDGETS = {
    "func": {
        "inputs": [
            ("ADC bus", ADC_PINS, "adc{bus}_clk", "rise", 3.5, 5.5),
            ("readout ready", ["ro_ready"], "ro_clk", "rise", 2.0, 9.0),
            ("SPI inputs", ["spi_mosi", "spi_cs_n"], "spi_sclk", "fall", 0.0, 15.0),
        ],
        "outputs": [
            ("readout data", READOUT_PINS, "ro_clk", "rise", 0.0, 8.0),
            ("SPI output", ["spi_miso"], "spi_sclk", "rise", 0.0, 10.0),
            ("trigger output", ["trig_out"], "core_clk", "rise", 0.0, 1.0),
        ],
        "async": ["rst_n", "ts_sync", "trig_in"],
        "async_bound": 8.0,
        "static": ["scan_en", "test_mode"],
        "periods": {"core_clk": 8.5106, "ro_clk": 20.0, "spi_sclk": 100.0,
                    **{f"adc{bus}_clk": 10.0 for bus in range(4)}},
    },
    "shift": {
        "inputs": [
            ("scan inputs", ADC_PINS + ["ro_ready", "rst_n", "ts_sync", "trig_in", "spi_mosi", "spi_cs_n"],
             "core_clk", "rise", 5.0, 20.0),
        ],
        "outputs": [
            ("scan outputs", READOUT_PINS + ["trig_out", "spi_miso"], "core_clk", "rise", 0.0, 10.0),
        ],
        "async": [],
        "static": ["scan_en", "test_mode"],
        # The shift SDC holds the SPI blocking latch, so spi_cs_n reaches no
        # register in this mode and has no arcs
        "untimed": ["spi_cs_n"],
        "periods": {"core_clk": 50.0},
    },
}
LOAD = 10.0

report = Report("liberty")
failures = report.failures
say = report.say
miss = report.miss
give_up = report.give_up
opens = []


# Liberty reader: groups as (kind, arguments, attributes, children)
def parse_liberty(path):
    with open(path) as channel:
        text = channel.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{};]|[^\s{};]+(?:\s*\([^)]*\))?|\S', text)
    root = ("root", "", {}, [])
    stack = [root]
    statement = []
    for token in tokens:
        if token == "{":
            header = " ".join(statement)
            match = re.match(r"(\w+)\s*\((.*)\)\s*$", header, re.S)
            if not match:
                give_up(f"unparsed group header '{header[:60]}' in {path}")
            group = (match.group(1), match.group(2).strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
            statement = []
        elif token == "}":
            if len(stack) == 1:
                give_up(f"unbalanced braces in {path}")
            stack.pop()
            statement = []
        elif token == ";":
            line = " ".join(statement)
            statement = []
            match = re.match(r"(\w+)\s*:\s*(.*)$", line, re.S)
            if match:
                stack[-1][2][match.group(1)] = match.group(2).strip().strip('"')
                continue
            match = re.match(r"(\w+)\s*\((.*)\)\s*$", line, re.S)
            if match:
                stack[-1][2].setdefault(match.group(1), []).append(match.group(2))
                continue
            if line:
                give_up(f"unparsed statement '{line[:60]}' in {path}")
        else:
            statement.append(token)
    if len(stack) != 1:
        give_up(f"unclosed group in {path}")
    return root


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", text)]


class Library:
    def __init__(self, path, cell_name=None):
        root = parse_liberty(path)
        libraries = [group for group in root[3] if group[0] == "library"]
        if len(libraries) != 1:
            give_up(f"{path} holds {len(libraries)} libraries")
        self.library = libraries[0]
        self.templates = {}
        for group in self.library[3]:
            if group[0] == "lu_table_template":
                variables = [group[2].get(f"variable_{index}") for index in (1, 2)]
                indices = [numbers(group[2][f"index_{index}"][0]) if f"index_{index}" in group[2] else None
                           for index in (1, 2)]
                self.templates[group[1]] = (variables, indices)
        cells = [group for group in self.library[3] if group[0] == "cell"
                 and (cell_name is None or group[1] == cell_name)]
        if len(cells) != 1:
            give_up(f"{path} holds {len(cells)} cells {cell_name or ''}")
        self.cell = cells[0]
        self.pins = {}
        for group in self.cell[3]:
            if group[0] == "pin":
                self.pins[group[1]] = group
            elif group[0] == "bus":
                for member in group[3]:
                    if member[0] == "pin":
                        self.pins[member[1]] = member

    def arcs(self, pin):
        return [group for group in self.pins[pin][3] if group[0] == "timing"]

    # A table as a dict from its index pairs to values, with the axes named
    def table(self, group):
        if group[1] == "scalar":
            return {}, {(None, None): numbers(group[2]["values"][0])[0]}
        variables, indices = self.templates[group[1]]
        indices = [numbers(group[2][f"index_{index}"][0]) if f"index_{index}" in group[2] else indices[index - 1]
                   for index in (1, 2)]
        values = numbers(group[2]["values"][0])
        rows = indices[0]
        columns = indices[1] if indices[1] else [None]
        if len(values) != len(rows) * len(columns):
            give_up(f"table of {len(values)} values for a {len(rows)} by {len(columns)} template {group[1]}")
        axes = {variables[0]: 0}
        if variables[1]:
            axes[variables[1]] = 1
        table = {}
        for row, first in enumerate(rows):
            for column, second in enumerate(columns):
                table[(first, second)] = values[row * len(columns) + column]
        return axes, table


def interpolate(points, at):
    points = sorted(points)
    if len(points) == 1:
        return points[0][1]
    for (low, low_value), (high, high_value) in zip(points, points[1:]):
        if at <= high or (high, high_value) == points[-1]:
            return low_value + (high_value - low_value) * (at - low) / (high - low)


# A table's value at a point, linear on each axis as timers take it
def lookup(axes, table, point):
    firsts = sorted({key[0] for key in table})
    seconds = sorted({key[1] for key in table}, key=lambda value: -1 if value is None else value)
    where = {position: point[variable] for variable, position in axes.items()}
    if 1 not in where:
        return interpolate([(first, table[(first, seconds[0])]) for first in firsts], where[0])
    rows = [(first, interpolate([(second, table[(first, second)]) for second in seconds], where[1]))
            for first in firsts]
    return interpolate(rows, where[0])


# Edges to evaluate on an axis: the given edge alone, or every grid point up to
# it, at which the worst of a bilinear table lies
def edges(grid, edge, spread):
    if not spread:
        return [edge]
    return sorted({value for value in grid if value <= edge + 1e-9} | {edge})


def constraint_value(library, arc, edge, spread):
    values = []
    for name in ("rise_constraint", "fall_constraint"):
        for group in arc[3]:
            if group[0] != name:
                continue
            axes, table = library.table(group)
            grids = {variable: sorted({key[position] for key in table}) for variable, position in axes.items()}
            variables = list(axes)
            if not variables:
                values.extend(table.values())
                continue
            for first in edges(grids[variables[0]], edge, spread):
                if len(variables) == 1:
                    values.append(lookup(axes, table, {variables[0]: first}))
                    continue
                for second in edges(grids[variables[1]], edge, spread):
                    values.append(lookup(axes, table, {variables[0]: first, variables[1]: second}))
    if not values:
        give_up("constraint arc without a table")
    return max(values)


# Clock-to-out at the board load
def delay_values(library, arc, edge, spread):
    values = []
    for name in ("cell_rise", "cell_fall"):
        for group in arc[3]:
            if group[0] != name:
                continue
            axes, table = library.table(group)
            if set(axes) != {"total_output_net_capacitance", "input_net_transition"}:
                give_up(f"{name} has axes {' '.join(axes)}")
            grid = sorted({key[axes["input_net_transition"]] for key in table})
            for slew in edges(grid, edge, spread):
                values.append(lookup(axes, table, {"input_net_transition": slew,
                                                   "total_output_net_capacitance": LOAD}))
    if not values:
        give_up("delay arc without a table")
    return min(values), max(values)


# Edge of the board driver that the SDC names, into the pad's input
def driver_edge(path, cell_name, pin_name, load):
    library = Library(path, cell_name)
    if pin_name not in library.pins:
        give_up(f"{cell_name} has no pin {pin_name} in {path}")
    values = []
    for arc in library.arcs(pin_name):
        for group in arc[3]:
            if group[0] in ("rise_transition", "fall_transition"):
                axes, table = library.table(group)
                grid = sorted({key[axes["input_net_transition"]] for key in table})
                values.append(lookup(axes, table, {"input_net_transition": grid[0],
                                                   "total_output_net_capacitance": load}))
    if not values:
        give_up(f"{cell_name}/{pin_name} has no transition table in {path}")
    return max(values)


def gap(launch, capture, period):
    return period if launch == capture else period / 2


def check_model(path, corner, driver, budget, cell=None):
    say(f"reading {path}")
    library = Library(path)
    say(f"cell {library.cell[1]}, {len(library.pins)} pins, corner {corner}, board edges of {driver:.3f} ns "
        f"(the SDC's driver) and up to {BOARD_EDGE} ns")
    if cell and library.cell[1] != cell:
        miss(f"{path} models the cell {library.cell[1]}, not the chip's module {cell}")
    rows = []

    # Clock pins: minimum period and pulse width
    for clock, period in budget["periods"].items():
        if clock not in library.pins:
            miss(f"{path} has no clock pin {clock}")
            continue
        for arc in library.arcs(clock):
            kind = arc[2].get("timing_type")
            if kind == "minimum_period":
                value = constraint_value(library, arc, BOARD_EDGE, True)
                verdict = "ok" if value <= period else "FAIL"
                say(f"{verdict:4} {corner} {clock} minimum period {value:.3f} ns, period {period} ns")
                if verdict == "FAIL":
                    miss(f"{clock} needs a period of {value:.3f} ns at {corner}, longer than {period} ns")
            elif kind == "min_pulse_width":
                value = constraint_value(library, arc, BOARD_EDGE, True)
                if value > period / 2:
                    miss(f"{clock} needs a pulse of {value:.3f} ns at {corner}, longer than half its period")

    # Inputs against their clock's edge: the worst pin at the driver's edge,
    # and at any edge up to BOARD_EDGE
    covered = set(budget["periods"]) | set(budget["async"]) | set(budget["static"])
    for interface, pins, clock_form, edge, earliest, latest in budget["inputs"]:
        covered |= set(pins)
        worst = {}
        for pin in pins:
            clock = clock_form.format(bus=pin[3]) if "{bus}" in clock_form else clock_form
            period = budget["periods"][clock]
            if pin not in library.pins:
                miss(f"{path} has no pin {pin}")
                continue
            if pin in budget.get("untimed", []):
                kinds = sorted({arc[2].get("timing_type", "") for arc in library.arcs(pin)})
                if kinds:
                    miss(f"{pin} should reach no register in this mode but has arcs {' '.join(kinds)}")
                else:
                    say(f"ok   {corner} {pin}: no arcs, as the mode holds it")
                continue
            found = {"setup": 0, "hold": 0}
            for arc in library.arcs(pin):
                kind = arc[2].get("timing_type", "")
                match = re.match(r"(setup|hold)_(rising|falling)$", kind)
                if not match:
                    miss(f"{pin} has an arc of type '{kind}', which the board budget does not expect")
                    continue
                if arc[2].get("related_pin") != clock:
                    miss(f"{pin} is timed against {arc[2].get('related_pin')}, not {clock}")
                    continue
                check, capture = match.group(1), "rise" if match.group(2) == "rising" else "fall"
                found[check] += 1
                window = gap(edge, capture, period)
                allowed = window - latest if check == "setup" else earliest + period - window
                for spread in (False, True):
                    need = constraint_value(library, arc, BOARD_EDGE if spread else driver, spread)
                    key = (check, spread)
                    if key not in worst or allowed - need < worst[key]["margin"]:
                        worst[key] = {"need": need, "budget": allowed, "margin": allowed - need, "pin": pin,
                                      "capture": capture}
            if not found["setup"] or not found["hold"]:
                miss(f"{pin} has {found['setup']} setup and {found['hold']} hold arcs, it needs both")
        for check in ("setup", "hold"):
            if (check, False) not in worst:
                continue
            at, spread = worst[(check, False)], worst[(check, True)]
            verdict = "ok" if at["margin"] >= 0 else "FAIL"
            say(f"{verdict:4} {corner} {interface} {check} to the {at['capture']} edge: chip needs {at['need']:.3f} ns "
                f"({at['pin']}), budget leaves {at['budget']:.3f} ns, margin {at['margin']:.3f} ns; "
                f"{spread['need']:.3f} ns with edges up to {BOARD_EDGE} ns ({spread['pin']})")
            if at["margin"] < 0:
                miss(f"{interface} needs {check} {at['need']:.3f} ns at {corner}, the budget leaves {at['budget']:.3f} ns")
            if spread["margin"] < 0:
                opens.append(f"{interface} needs {check} {spread['need']:.3f} ns at {corner} ({spread['pin']}) with "
                             f"board edges of {BOARD_EDGE} ns, the budget leaves {spread['budget']:.3f} ns")
            rows.append({"interface": interface, "figure": f"{check} to {at['capture']} edge", "chip": at["need"],
                         "chip_slow_edges": spread["need"], "budget": at["budget"], "margin": at["margin"],
                         "pin": at["pin"]})

    # Outputs against the board's capturing edge
    small = {}
    for interface, pins, clock, edge, hold_after, setup_before in budget["outputs"]:
        covered |= set(pins)
        period = budget["periods"][clock]
        worst = {}
        for pin in pins:
            if pin not in library.pins:
                miss(f"{path} has no pin {pin}")
                continue
            capacity = float(library.pins[pin][2].get("max_capacitance", "inf"))
            if capacity < LOAD:
                small.setdefault(capacity, []).append(pin)
            arcs = 0
            for arc in library.arcs(pin):
                kind = arc[2].get("timing_type", "")
                if kind not in ("rising_edge", "falling_edge") or arc[2].get("related_pin") != clock:
                    miss(f"{pin} has an arc '{kind}' from {arc[2].get('related_pin')}, not a clock-to-out from {clock}")
                    continue
                arcs += 1
                launch = "rise" if kind == "rising_edge" else "fall"
                window = gap(launch, edge, period)
                for spread in (False, True):
                    low, high = delay_values(library, arc, BOARD_EDGE if spread else driver, spread)
                    for figure, chip, allowed, margin in (("max", high, window - setup_before,
                                                           window - setup_before - high),
                                                          ("min", low, window - period - hold_after,
                                                           low - (window - period - hold_after))):
                        key = (figure, spread)
                        if key not in worst or margin < worst[key]["margin"]:
                            worst[key] = {"chip": chip, "budget": allowed, "margin": margin, "pin": pin,
                                          "launch": launch}
            if not arcs:
                miss(f"{pin} has no clock-to-out arc")
        for figure in ("max", "min"):
            if (figure, False) not in worst:
                continue
            at, spread = worst[(figure, False)], worst[(figure, True)]
            verdict = "ok" if at["margin"] >= 0 else "FAIL"
            bound = "at most" if figure == "max" else "at least"
            say(f"{verdict:4} {corner} {interface} clock-to-out {figure} from the {at['launch']} edge at {LOAD} pF: "
                f"{at['chip']:.3f} ns ({at['pin']}), budget {bound} {at['budget']:.3f} ns, margin {at['margin']:.3f} ns; "
                f"{spread['chip']:.3f} ns with clock edges up to {BOARD_EDGE} ns")
            if at["margin"] < 0:
                miss(f"{interface} clock-to-out {figure} is {at['chip']:.3f} ns at {corner}, budget {bound} "
                     f"{at['budget']:.3f} ns")
            if spread["margin"] < 0:
                opens.append(f"{interface} clock-to-out {figure} is {spread['chip']:.3f} ns at {corner} with clock "
                             f"edges of {BOARD_EDGE} ns, budget {bound} {spread['budget']:.3f} ns")
            rows.append({"interface": interface, "figure": f"clock-to-out {figure} from {at['launch']} edge",
                         "chip": at["chip"], "chip_slow_edges": spread["chip"], "budget": at["budget"],
                         "margin": at["margin"], "pin": at["pin"]})

    for capacity, pins in small.items():
        opens.append(f"outputs {' '.join(sorted(pins))} give max_capacitance {capacity} pF at {corner}, below the "
                     f"{LOAD} pF board load")

    # Asynchronous and static inputs: no hold that the board could meet
    for pin in budget["async"] + budget["static"]:
        if pin not in library.pins:
            miss(f"{path} has no pin {pin}")
            continue
        kinds = sorted({arc[2].get("timing_type", "") for arc in library.arcs(pin)})
        holds = [kind for kind in kinds if kind.startswith("hold") or kind.startswith("removal")]
        if holds:
            miss(f"{pin} has {' '.join(holds)} arcs, which no asynchronous board signal can meet")
        if pin in budget["static"] and kinds:
            miss(f"{pin} is held static in the functional mode but has arcs {' '.join(kinds)}")
        say(f"ok   {corner} {pin}: arcs {' '.join(kinds) if kinds else 'none'}, no hold")

    # Other pins must have no arcs
    for pin in sorted(set(library.pins) - covered):
        kinds = sorted({arc[2].get("timing_type", "") for arc in library.arcs(pin)})
        if kinds:
            miss(f"{pin} has arcs {' '.join(kinds)}, which no board budget of the mode covers")
    return rows


# Budgets of the SDC read back, to see that the model and the notes use the
# same figures
def check_sdc(path, budget):
    say(f"reading {path}")
    delays = {}
    clocks = {}
    ports = {}
    loads = []
    bounds = {}
    outputs = [pin for entry in budget["outputs"] for pin in entry[1]]
    with open(path) as channel:
        for line in channel:
            line = line.split("#")[0].strip()
            match = re.match(r"set (\w+) \[get_ports (\{[^}]*\}|\S+)\]$", line)
            if match:
                ports[match.group(1)] = match.group(2).strip("{}").split()
            match = re.match(r"create_clock -name (\S+) -period (\S+) \[get_ports (\S+)\]", line)
            if match:
                clocks[match.group(1)] = (match.group(3), float(match.group(2)))
            match = re.match(r"set_(input|output)_delay -clock (\S+)( -clock_fall)? -(max|min) (\S+) "
                             r"(\[get_ports (\{[^}]*\}|\S+)\]|\$(\w+)|\[all_outputs\])$", line)
            if match:
                direction, clock, fall, bound, value, target, listed, variable = match.groups()
                if listed:
                    names = listed.strip("{}").split()
                elif variable:
                    names = ports.get(variable, [])
                else:
                    names = outputs
                for port in names:
                    delays[(direction, port.replace("[*]", ""), bound)] = (clock, "fall" if fall else "rise",
                                                                          float(value))
            match = re.match(r"set_load (\S+) \[all_outputs\]", line)
            if match:
                loads.append(float(match.group(1)))
            match = re.match(r"set_max_delay (\S+) -ignore_clock_latency -from \[get_ports (\{[^}]*\}|\S+)\]$", line)
            if match:
                for port in match.group(2).strip("{}").split():
                    bounds.setdefault(port, []).append(float(match.group(1)))
    pins = {name: port for name, (port, period) in clocks.items()}
    for clock, period in budget["periods"].items():
        found = [value for name, (port, value) in clocks.items() if port == clock]
        if found != [period]:
            miss(f"{path} gives the clock on {clock} the periods {found}, the budget {period} ns")
    if loads != [LOAD]:
        miss(f"{path} loads the outputs with {loads} pF, the budget {LOAD} pF")
    compared = 0
    for direction, entries in (("input", budget["inputs"]), ("output", budget["outputs"])):
        for interface, names, clock_form, edge, low, high in entries:
            for pin in names:
                clock = clock_form.format(bus=pin[3]) if "{bus}" in clock_form else clock_form
                port = pin.split("[")[0]
                for bound, value in (("min", low), ("max", high)):
                    found = delays.get((direction, port, bound)) or delays.get((direction, pin, bound))
                    if found is None or (pins.get(found[0]), found[1], found[2]) != (clock, edge, value):
                        miss(f"{path} gives {pin} {direction} delay -{bound} {found}, the budget "
                             f"{value} ns from the {edge} edge on {clock}")
                    compared += 1
    say(f"{compared} port delays, {len(budget['periods'])} clock periods and the {LOAD} pF load as the budget")

    # One bound on each asynchronous input
    for pin in budget["async"]:
        if bounds.get(pin) != [budget["async_bound"]]:
            miss(f"{path} bounds {pin} to {bounds.get(pin, [])} ns, the budget {budget['async_bound']} ns")
    if budget["async"]:
        say(f"{' '.join(budget['async'])} bounded to {budget['async_bound']} ns to their first synchronizer stage "
            f"as the budget")


def main():
    parser = argparse.ArgumentParser(description="Check the chip's timing models against the board budgets.")
    parser.add_argument("--mode", choices=sorted(BUDGETS), default="func")
    parser.add_argument("--sdc", required=True, help="SDC of the mode, as handed off")
    parser.add_argument("--model", action="append", required=True, help="CORNER=LIBERTY, once for each corner")
    parser.add_argument("--cells", action="append", required=True,
                        help="CORNER=LIBERTY of the kit's cells, for the SDC's board driver")
    parser.add_argument("--driver", default="sg13g2_buf_4/X", help="board driver that the SDC names")
    parser.add_argument("--cell", help="the chip's module, which every model must name its cell")
    parser.add_argument("--core-period", type=float, help="core_clk period of the functional budget, in ns")
    parser.add_argument("--async-bound", type=float,
                        help="bound from an asynchronous pin to its first synchronizer stage, in ns")
    parser.add_argument("--json", help="figures to write")
    options = parser.parse_args()

    # Take a speed grade's own core clock and asynchronous bound, which its
    # board budgets follow from
    budget = BUDGETS[options.mode]
    if options.mode == "func":
        if options.core_period is not None:
            budget["periods"]["core_clk"] = options.core_period
        if options.async_bound is not None:
            budget["async_bound"] = options.async_bound
    elif options.core_period is not None or options.async_bound is not None:
        give_up(f"the {options.mode} mode has its own core clock and no asynchronous bound")
    say(f"budgets of mode {options.mode}: " + ", ".join(f"{clock} {period} ns"
                                                        for clock, period in budget["periods"].items())
        + (f", asynchronous inputs {budget['async_bound']} ns" if budget["async"] else ""))
    check_sdc(options.sdc, budget)
    cells = dict(item.split("=", 1) for item in options.cells)
    driver_cell, driver_pin = options.driver.split("/")
    results = {}
    drivers = {}
    for item in options.model:
        corner, _, path = item.partition("=")
        if corner not in cells:
            give_up(f"no cell library given for corner {corner}")
        try:
            pin_load = float(Library(path).pins["core_clk"][2]["capacitance"])
            drivers[corner] = driver_edge(cells[corner], driver_cell, driver_pin, pin_load)
            say(f"{options.driver} of {cells[corner]} into {pin_load} pF: {drivers[corner]:.3f} ns edge")
            results[corner] = check_model(path, corner, drivers[corner], budget, options.cell)
        except OSError as error:
            give_up(str(error))
    for text in sorted(set(opens)):
        say(f"OPEN {text}")

    if options.json:
        with open(options.json, "w") as channel:
            json.dump({"mode": options.mode, "models": {item.partition('=')[0]: item.partition('=')[2] for item in options.model},
                       "board_edge": BOARD_EDGE, "driver_edges": drivers, "load": LOAD, "rows": results, "open": sorted(set(opens)),
                       "periods": budget["periods"], "async_bound": budget.get("async_bound"),
                       "failures": failures}, channel, indent=1)
    if failures:
        say(f"FAIL {len(failures)} misses")
        sys.exit(1)
    say(f"PASS every arc of mode {options.mode} within its board budget at {', '.join(results)}")


if __name__ == "__main__":
    main()
