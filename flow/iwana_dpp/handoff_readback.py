#!/usr/bin/env python3
# Read-back figures for the integration notes

import argparse
import csv
import hashlib
import json
import subprocess
import sys

CORNERS = ("slow", "typ", "fast")


def say(text):
    print(f"readback: {text}", flush=True)


def give_up(text):
    say(f"ERROR {text}")
    sys.exit(1)


def load(path):
    try:
        with open(path) as channel:
            return json.load(channel)
    except (OSError, ValueError) as error:
        give_up(f"{path}: {error}")


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule, ""]


def ns(value):
    return f"{value:.3f}"


def smallest(model):
    corner, row = min(((corner, row) for corner, rows in model["rows"].items() for row in rows),
                      key=lambda item: item[1]["margin"])
    return f"smallest margin {ns(row['margin'])} ns ({row['interface']}, {row['figure']}, {corner})"


def digest(path):
    sha = hashlib.sha256()
    try:
        with open(path, "rb") as channel:
            for block in iter(lambda: channel.read(1 << 20), b""):
                sha.update(block)
    except OSError as error:
        give_up(f"{path}: {error}")
    return sha.hexdigest()


# Check that the sign-off run read the named commit's sources
def check_commit(report, commit):
    matched = 0
    for path, digest in report.get("inputs", {}).items():
        if path.startswith("build/"):
            continue
        result = subprocess.run(["git", "show", f"{commit}:{path}"], capture_output=True)
        if result.returncode != 0:
            give_up(f"{path} is not in commit {commit}")
        if hashlib.sha256(result.stdout).hexdigest() != digest:
            give_up(f"sign-off read another {path} than commit {commit} holds")
        matched += 1
    if not matched:
        give_up("the sign-off report lists no source inputs")
    say(f"sign-off read the {matched} sources of commit {commit}")


def main():
    parser = argparse.ArgumentParser(description="Write the hand-off read-back figures as reStructuredText.")
    parser.add_argument("--check-dir", required=True)
    parser.add_argument("--views", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--corners", default="slow typ fast", help="corners of the timing read-back")
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="iwana_dpp", help="the chip's level, which names its views")
    parser.add_argument("--shaper", default="dpp_shaper", help="the shaper's level, which names its views")
    parser.add_argument("--sdc-func", default="iwana_dpp_func.sdc", help="functional SDC among the views")
    parser.add_argument("--sdc-shift", default="iwana_dpp_shift.sdc", help="shift SDC among the views")
    parser.add_argument("--clocks", action="store_true",
                        help="give the clock periods and asynchronous bound that the SDC was checked against")
    parser.add_argument("--target", default="handoff", help="make target of the views, and with -check of this")
    parser.add_argument("--sdc-reference", help="commit whose constraints the check found equal to the SDC views")
    parser.add_argument("--bank", help="figures of the bank-read check")
    parser.add_argument("--bank-table", help="bank-read table among the views")
    parser.add_argument("--bank-notes", help="the notes' copy of the bank-read table")
    parser.add_argument("--hashes", action="store_true", help="give the SHA-256 of the GDS and the netlists")
    options = parser.parse_args()
    global STA_CORNERS
    STA_CORNERS = options.corners.split()
    top = options.top
    shaper = options.shaper
    sdcs = {"func": options.sdc_func, "shift": options.sdc_shift}
    check_target = f"{options.target}-check"

    report = load(options.report)
    check_commit(report, options.commit)
    run = f"the sign-off run at commit ``{options.commit}``"
    pads = load(f"{options.check_dir}/pads.json")
    layout = load(f"{options.check_dir}/layout.json")
    liberty = load(f"{options.check_dir}/liberty_func.json")
    liberty_shift = load(f"{options.check_dir}/liberty_shift.json")
    timing = {(mode, corner): load(f"{options.check_dir}/timing/{mode}-{corner}.json")
              for mode in ("func", "shift") for corner in STA_CORNERS}
    for name, data in (("pads", pads), ("layout", layout), ("functional model", liberty),
                       ("shift model", liberty_shift)):
        if data["failures"]:
            give_up(f"the {name} read-back failed")
    if any(data["failed"] for data in timing.values()):
        give_up("a timing read-back failed")

    views = options.views
    lines = [
        f".. Generated by make {check_target} (flow/iwana_dpp/handoff_readback.py) from the",
        f"   views in {views} and the sign-off run at commit {options.commit}. Do not edit.",
        "",
        ".. readback-start",
        "",
        f"The figures below come from ``make {check_target}`` on the views of {run}.",
        "",
    ]
    if options.hashes:
        lines += [f"The views read back have these SHA-256: " + ", ".join(
            f"``{name}`` ``{digest(f'{views}/{name}')}``" for name in (f"{top}.gds", f"{top}.v", f"{shaper}.v")) + ".",
            ""]

    # What each read-back read and gave
    fill = ", ".join(f"{name} {count}" for name, count in layout["fill"].items())
    rows = [
        ["layout", f"``{top}.lef`` and ``{top}.gds`` in KLayout",
         f"outline {layout['outline_lef'][2]:.0f} x {layout['outline_lef'][3]:.0f} um in both, "
         f"{layout['matched']} of {layout['lef_pins']} pin shapes ({layout['pin_names']} pins) on a bond pad "
         f"with its label, {layout['bond_pads']} bond pads, {layout['seal_rings']} seal ring, "
         f"{layout['blocks']} ``dpp_shaper``, {layout['bank_srams']} 512x32 and {layout['coef_srams']} "
         f"256x32 SRAMs"],
        ["fill", f"``{top}.gds``", f"fill shapes: {fill}"],
        ["pad table", f"``{top}_pads.csv`` with the abstract",
         f"{pads['leads']} leads, {pads['bonded']} bonded, NC on leads "
         f"{', '.join(str(lead) for lead in pads['nc'])}, {pads['supplies']} supply pads, every pad group "
         f"on its edge, {layout['table_placed']} of {layout['table_rows']} bond pad centres on the abstract's pins"],
        ["timing model, func", f"``{top}_<corner>.lib`` at " + ", ".join(liberty["models"]) + ", with "
         f"``{sdcs['func']}``",
         f"every ADC, readout, SPI and trigger arc within its board budget, outputs at {liberty['load']:.0f} pF, "
         + smallest(liberty)],
        ["timing model, shift", f"``{top}_shift_<corner>.lib`` at " + ", ".join(liberty_shift["models"])
         + f", with ``{sdcs['shift']}``",
         "every scan input and output arc within the tester's budget at 20 MHz, " + smallest(liberty_shift)],
    ]
    for mode in ("func", "shift"):
        for corner in STA_CORNERS:
            data = timing[(mode, corner)]
            gave = (f"{corner}: setup {ns(data['setup']['worst'])} ns, hold {ns(data['hold']['worst'])} ns, "
                    f"{max(abs(data[check]['difference']) for check in ('setup', 'hold')):.3f} ns or less "
                    f"from sign-off")
            for check in ("setup", "hold"):
                if "inside" in data[check]:
                    inside = data[check]["inside"]
                    gave += (f"; {check} {ns(inside['worst'])} ns inside ``{data[check]['block']}``, "
                             f"{inside['difference']:+.3f} ns from the shaper's own sign-off")
            rows.append([f"timing, {mode}",
                         f"both netlists, ``{top}_{corner}.spef``, ``{shaper}_{corner}.spef`` and "
                         f"``{sdcs[mode]}`` in OpenSTA", gave])

    # Constraints against a released chip's, or against the sign-off run's own
    if options.sdc_reference:
        same = ("which the sign-off run read" if options.sdc_reference == options.commit
                else "so every budget, clock, load and driver is the same")
        rows.append(["constraints", f"``{sdcs['func']}`` and ``{sdcs['shift']}``",
                     f"byte for byte the files of ``constraints/`` at commit ``{options.sdc_reference}``, {same}"])
    if options.clocks:
        periods = ", ".join(f"``{clock}`` {period:g} ns" for clock, period in liberty["periods"].items())
        rows.append(["clocks", f"``{sdcs['func']}`` with the board budgets of the timing model read-back",
                     f"periods {periods}, asynchronous inputs bounded to {liberty['async_bound']:g} ns from the pin "
                     f"to their first synchronizer stage"])
    if options.bank:
        bank = load(options.bank)
        if bank["failures"]:
            give_up("the bank-read read-back failed")
        worst = " and ".join(f"lane {lane} {ns(entry['slack'])} ns ({entry['stage']}, bank {entry['bank']})"
                             for lane, entry in bank["worst"].items())
        rows.append(["bank read", f"``{options.bank_table}`` and ``{options.bank_notes.split('/')[-1]}``, against "
                     f"the bank-read check on ``{top}.v`` and ``{top}_slow.spef`` in OpenSTA",
                     f"{bank['banks']} banks in {bank['lanes']} lanes, every bank in "
                     f"{' or '.join(str(count) for count in bank['cycles'])} cycles, worst stage slack {worst}, "
                     f"both tables equal to the one measured"])
    if "reference" in pads:
        changes = pads.get("cell_changes")
        if changes is None:
            kept = ("every lead with the pad, signal, direction, cell, drive, supply, pair and domain that it has "
                    "there, the bond pad centres moved as below the pad table")
        elif not changes:
            kept = ("every lead with the pad, signal, direction, cell, drive, supply, pair and domain that it has "
                    "there, so no pad cell changed, and the bond pad centres as below the pad table")
        else:
            changed = ", ".join(f"lead {change['lead']} (``{change['signal']}``) from ``{change['before']}`` to "
                                f"``{change['after']}``, {change['drive']}" for change in changes)
            kept = ("every lead with the pad, signal, direction, supply, pair and domain that it has there, and "
                    f"the pad cell changed on {changed}, the bond pad centres as below the pad table")
        rows.append(["pad table", f"``{top}_pads.csv`` against the table of ``{pads['reference']}``", kept])
    lines += table(["read-back", "read", "gave"], rows)
    opens = sorted(set(liberty["open"]) | set(liberty_shift["open"]))
    if opens:
        lines += ["The timing model read-back also reported:", ""]
        lines += [f"* {text}" for text in opens] + [""]
    lines += [".. readback-end", "", ".. timing-start", "",
              f"Worst slack of the hand-off netlists with their SPEF and SDC, against {run}:", ""]

    rows = []
    blocks = False
    for mode in ("func", "shift"):
        for corner in STA_CORNERS:
            data = timing[(mode, corner)]
            for check in ("setup", "hold"):
                figure = data[check]
                rows.append([mode, corner, check, ns(figure["worst"]), ns(figure["signoff"]),
                             f"{figure['difference']:+.3f}", f"``{figure['endpoint']}``"])
                if "inside" in figure:
                    inside = figure["inside"]
                    rows.append([mode, corner, f"{check}, shaper", ns(inside["worst"]), ns(inside["signoff"]),
                                 f"{inside['difference']:+.3f}", f"``{inside['endpoint']}``"])
                    blocks = True
    lines += table(["mode", "corner", "check", "read-back, ns", "sign-off, ns", "difference, ns", "worst endpoint"],
                   rows)
    if blocks:
        lines += ["A row marked shaper gives a worst path that starts and ends in one shaper instance, against the "
                  "shaper's own sign-off run, whose figure it must not fall below by more than 0.05 ns. The row "
                  "above it gives the worst path that no shaper holds alone, against the chip's run.", ""]
    lines += [".. timing-end", "", ".. board-start", ""]

    # Board table
    model = {corner: {(row["interface"], row["figure"].split(" from ")[0].split(" to ")[0]): row
                      for data in (liberty, liberty_shift) for row in data["rows"][corner]}
             for corner in liberty["rows"]}

    def model_figures(interface, figure):
        found = [model[corner].get((interface, figure)) for corner in CORNERS]
        if None in found:
            give_up(f"the timing model read-back has no {figure} of {interface} at every corner")
        edge_names = {row["figure"].rsplit(" ", 2)[-2] for row in found}
        if len(edge_names) != 1:
            give_up(f"the {figure} of {interface} is taken at different clock edges")
        slow_edges = [row["chip_slow_edges"] for row in found]
        worst = min(slow_edges) if figure == "clock-to-out min" else max(slow_edges)
        budgets = {ns(row["budget"]) for row in found}
        if len(budgets) != 1:
            give_up(f"the budget of {figure} of {interface} differs between corners")
        edge = {"rise": "rising", "fall": "falling"}[edge_names.pop()]
        return " / ".join(ns(row["chip"]) for row in found), min(row["margin"] for row in found), worst, \
            budgets.pop(), edge

    def sta(mode, group, check, field="slack"):
        values = []
        for corner in STA_CORNERS:
            entry = timing[(mode, corner)]["ports"].get(group, {}).get(check)
            if entry is None:
                give_up(f"no {check} figure for {group} in {mode} at {corner}")
            values.append(entry[field])
        return " / ".join(ns(value) for value in values)

    rows = []
    for interface, board, chip, figure, group, check in [
        ("ADC bus", "``adcK_d`` changes 3.5 to 5.5 ns after a rising ``adcK_clk``",
         "setup before the {edge} edge", "setup", "adc_in", "setup"),
        ("ADC bus", "", "hold after the {edge} edge", "hold", "adc_in", "hold"),
        ("readout data", "samples at the next rising ``ro_clk``, needs 8 ns of setup, 10 pF",
         "clock-to-out from the {edge} edge, at most 12 ns", "clock-to-out max", "readout_out", "setup"),
        ("readout data", "needs no hold after the rising ``ro_clk``", "clock-to-out from the {edge} edge, at least 0 ns",
         "clock-to-out min", "readout_out", "hold"),
        ("readout ready", "``ro_ready`` changes 2 to 9 ns after a rising ``ro_clk``",
         "setup before the {edge} edge", "setup", "ready_in", "setup"),
        ("readout ready", "", "hold after the {edge} edge", "hold", "ready_in", "hold"),
        ("SPI inputs", "``spi_mosi``, ``spi_cs_n`` change 0 to 15 ns after a falling SCLK, 10 MHz at most",
         "setup before the {edge} SCLK", "setup", "spi_in", "setup"),
        ("SPI inputs", "", "hold after the {edge} SCLK", "hold", "spi_in", "hold"),
        ("SPI output", "samples ``spi_miso`` at the rising SCLK, needs 10 ns of setup",
         "clock-to-out from the {edge} SCLK, at most 40 ns", "clock-to-out max", "spi_out", "setup"),
        ("trigger output", "synchronizes ``trig_out``",
         "clock-to-out from the {edge} ``core_clk``, at most {budget} ns", "clock-to-out max", "trigger_out", "setup"),
    ]:
        figures, margin, slow_edges, budget, clock_edge = model_figures(interface, figure)
        slack = sta("func", group, check)
        if figure.startswith("clock-to-out"):
            slack += " (arrival " + sta("func", group, check, "arrival") + ")"
        rows.append([interface, board, chip.format(edge=clock_edge, budget=budget), budget, figures, ns(margin),
                     ns(slow_edges), slack])
    rows.append(["asynchronous inputs", "``rst_n`` low at least 100 ns, ``ts_sync`` and ``trig_in`` high and low "
                 "at least 30 ns", "pin to first synchronizer stage", ns(liberty["async_bound"]),
                 "", "", "", sta("func", "async_in", "setup") + " (arrival "
                 + sta("func", "async_in", "setup", "arrival") + ")"])
    for board, chip, interface, figure, group, check in [
        ("drives inputs 5 to 20 ns after a rising ``scan_clk`` (50 ns)", "setup before the {edge} edge", "scan inputs",
         "setup", "scan_in", "setup"),
        ("", "hold after the {edge} edge", "scan inputs", "hold", "scan_in", "hold"),
        ("strobes outputs 10 ns before the next rising ``scan_clk``", "clock-to-out from the {edge} edge",
         "scan outputs", "clock-to-out max", "scan_out", "setup"),
        ("needs no hold after the rising ``scan_clk``", "clock-to-out from the {edge} edge, at least 0 ns", "scan outputs",
         "clock-to-out min", "scan_out", "hold"),
    ]:
        figures, margin, slow_edges, budget, clock_edge = model_figures(interface, figure)
        slack = sta("shift", group, check)
        if figure.startswith("clock-to-out"):
            slack += " (arrival " + sta("shift", group, check, "arrival") + ")"
        rows.append(["scan shift", board, chip.format(edge=clock_edge), budget, figures, ns(margin), ns(slow_edges),
                     slack])
    edges = " / ".join(ns(liberty["driver_edges"][corner]) for corner in CORNERS)
    lines += [f"Figures from {run}. The model columns take board edges of the SDC's driver "
              f"(``sg13g2_buf_4``, {edges} ns at slow / typ / fast), and the next column the worst corner with "
              f"edges up to {liberty['board_edge']} ns. Slack and arrival are from OpenSTA on the netlists at "
              f"slow / typ / fast.", ""]
    lines += table(["interface", "board provides", "chip needs or guarantees", "budget, ns",
                    "model, ns (slow / typ / fast)",
                    "margin, ns", f"{liberty['board_edge']} ns edges", "netlists, ns (slow / typ / fast)"], rows)
    lines += [".. board-end", "", ".. pads-start", ""]

    # Pad and bonding table
    with open(f"{views}/{top}_pads.csv", newline="") as channel:
        reader = csv.reader(channel)
        header = next(reader)
        rows = [row for row in reader]
    lines += [f"Copied by ``make {check_target}`` from ``{top}_pads.csv``, which ``make {options.target}`` writes "
              f"from the final DEF of {run}.", ""]
    lines += table(header, [[cell if cell else "" for cell in row] for row in rows])
    lines += [".. pads-end"]
    if "reference" in pads:
        lines += ["", ".. moves-start", "",
                  f"Bond pad centres on each edge, in um from the die's lower left corner, in the table of "
                  f"``{pads['reference']}`` and in this one:", ""]
        lines += table(["edge", "leads", "across, there", "across, here", "along, there", "along, here"],
                       pads["moves"])
        lines += [".. moves-end"]

    with open(options.out, "w") as channel:
        channel.write("\n".join(lines) + "\n")
    say(f"wrote {options.out}")


if __name__ == "__main__":
    main()
