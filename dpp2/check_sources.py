#!/usr/bin/env python3
# Derived sources against their base release

import argparse
import difflib
import pathlib
import sys

# Bounds of every crossing in the speed grade's functional mode, and of the asynchronous inputs
CROSSINGS = [
    "-from [get_ports {rst_n ts_sync trig_in}]",
    "-from [get_clocks core_clk] -to [get_clocks adc0_clk]",
    "-from [get_clocks adc0_clk] -to [get_clocks core_clk]",
    "-from [get_clocks core_clk] -to [get_clocks adc1_clk]",
    "-from [get_clocks adc1_clk] -to [get_clocks core_clk]",
    "-from [get_clocks core_clk] -to [get_clocks adc2_clk]",
    "-from [get_clocks adc2_clk] -to [get_clocks core_clk]",
    "-from [get_clocks core_clk] -to [get_clocks adc3_clk]",
    "-from [get_clocks adc3_clk] -to [get_clocks core_clk]",
    "-from [get_clocks core_clk] -to [get_clocks ro_clk]",
    "-from [get_clocks ro_clk] -to [get_clocks core_clk]",
    "-from [get_clocks core_clk] -to [get_clocks spi_sclk]",
    "-from [get_clocks spi_sclk] -to [get_clocks core_clk]",
    "-from [get_clocks spi_block] -to [get_clocks spi_sclk]",
]
CASES = "+cases=dpp2_133/tests/cases/"

# Changes allowed in each derived file: its base file, and for each change the base line, the line or
# lines that replace it, and the reason
TABLES = {
    "2.0": {
        "subject": "the derivative",
        "globs": ["*.sv"],
        "files": {
            "iwana_dpp2.sv": ("iwana_dpp.sv", [
                ("// Iwana-DPP chip top level", "// Iwana-DPP2 chip top level: revision 1.1 with two lanes",
                 "title"),
                ("module iwana_dpp #(", "module iwana_dpp2 #(", "own module name beside 1.0's"),
                ("  parameter int LANES = 1", "  parameter int LANES = 2", "two lanes"),
            ]),
            "reg_file.sv": ("reg_file.sv", [
                ("  localparam logic [31:0] ID_VALUE = 32'h1DA0_0101;",
                 "  localparam logic [31:0] ID_VALUE = 32'h1DA0_0200;", "release 2.0's ID"),
            ]),
            "hit_detect.sv": ("hit_detect.sv", []),
            "ring_ctrl.sv": ("ring_ctrl.sv", []),
            "pass_sched.sv": ("pass_sched.sv", []),
        },
        "summary": "the derivative's RTL is revision 1.1's with LANES = 2 and ID 0x1DA0_0200",
    },
    "133": {
        "subject": "the speed grade",
        "globs": ["dpp2_133/rtl/*", "constraints/*133*", "designs/*133*"],
        "files": {
            "dpp2_133/rtl/reg_file.sv": ("dpp2/rtl/reg_file.sv", [
                ("  localparam logic [31:0] ID_VALUE = 32'h1DA0_0200;",
                 "  localparam logic [31:0] ID_VALUE = 32'h1DA0_0201;", "the speed grade's ID"),
            ]),
            "dpp2_133/rtl/hit_detect.sv": ("dpp2/rtl/hit_detect.sv", [
                ("module hit_detect (", [
                    "module hit_detect #(",
                    "  // 37 core cycles at 7.5 ns give the board its 272 ns of trig_out",
                    "  parameter int TRIG_OUT_CYCLES = 37",
                    ") (",
                ], "trig_out length in core cycles, 37 at 7.5 ns for at least 2.0's 272 ns"),
                ("  // Hold trig_out for 32 cycles after every local trigger, or after every accepted one",
                 "  // Hold trig_out for TRIG_OUT_CYCLES cycles after every local trigger, or after every accepted one",
                 "comment follows the parameter"),
                ("  assign out_count_next = out_start ? 6'd32 : out_count_q - 6'(out_count_q != 6'd0);",
                 "  assign out_count_next = out_start ? 6'(TRIG_OUT_CYCLES) : out_count_q - 6'(out_count_q != 6'd0);",
                 "trig_out length from the parameter"),
            ]),
            "constraints/iwana_dpp2_133_func.sdc": ("constraints/iwana_dpp_func.sdc", [
                ("# Iwana-DPP functional mode", "# Iwana-DPP2 speed grade functional mode, core clock at 133.3 MHz",
                 "title"),
                ("create_clock -name core_clk -period 8.5106 [get_ports core_clk]",
                 "create_clock -name core_clk -period 7.5 [get_ports core_clk]", "133.3 MHz core clock"),
                ("set_clock_uncertainty -setup 0.2553 [get_clocks core_clk]",
                 "set_clock_uncertainty -setup 0.225 [get_clocks core_clk]", "3 % of the period, as in 2.0"),
                ("# so that Gray-coded bits reach the synchronizer within one cycle of each other.", [
                    "# so that Gray-coded bits reach the synchronizer within one cycle of each other. At 7.5 ns the bound",
                    "# is 7.0 ns, because the readout FIFO's write pointer can step on two consecutive core edges.",
                ], "states why the bounds are 7.0 ns"),
            ] + [
                (f"set_max_delay 8.0 -ignore_clock_latency {path}", f"set_max_delay 7.0 -ignore_clock_latency {path}",
                 "bound below the 7.5 ns core period")
                for path in CROSSINGS
            ]),
            "constraints/dpp_shaper_133.sdc": ("constraints/dpp_shaper.sdc", [
                ("# dpp_shaper constraints", "# dpp_shaper constraints, core clock at 133.3 MHz", "title"),
                ("    create_clock -name core_clk -period 8.5106 [get_ports core_clk]",
                 "    create_clock -name core_clk -period 7.5 [get_ports core_clk]", "133.3 MHz core clock"),
                ("    set_clock_uncertainty -setup 0.2553 [get_clocks core_clk]",
                 "    set_clock_uncertainty -setup 0.225 [get_clocks core_clk]", "3 % of the period, as in 2.0"),
            ]),
            "designs/iwana_dpp2_133.json": ("designs/iwana_dpp2.json", [
                ('    "dpp2/rtl/hit_detect.sv",', '    "dpp2_133/rtl/hit_detect.sv",', "the grade's trig_out length"),
                ('    "dpp2/rtl/reg_file.sv",', '    "dpp2_133/rtl/reg_file.sv",', "the grade's ID"),
                ('      "period_ns": 8.5106,', '      "period_ns": 7.5,', "133.3 MHz core clock"),
                ('      "target_ns": 8.5106', '      "target_ns": 7.5', "133.3 MHz core clock"),
                ('      "dpp2/tests/cases"', '      "dpp2_133/tests/cases"', "the grade's own bench data"),
            ] + [
                (f'      "+test={test} +verilator+error+limit+100000"{end}',
                 f'      "+test={test} +period_ns=7.5 +trig_pulse_cycles=37 {CASES} +verilator+error+limit+100000"{end}',
                 "bench clock, trig_out length and data of the grade")
                for test, end in [("workload", ","), ("align", ","), ("resets", ","), ("trigout", ","), ("lanes", ","),
                                  ("reserve", ","), ("pretrig0", "")]
            ] + [
                ('      "constraints/iwana_dpp_func.sdc"', '      "constraints/iwana_dpp2_133_func.sdc"',
                 "the grade's functional SDC for the layout"),
            ]),
            "designs/dpp_shaper_133.json": ("designs/dpp_shaper.json", [
                ('      "period_ns": 8.5106,', '      "period_ns": 7.5,', "133.3 MHz core clock"),
                ('      "target_ns": 8.5106', '      "target_ns": 7.5', "133.3 MHz core clock"),
                ('      "+verilator+error+limit+100000"', '      "+period_ns=7.5 +verilator+error+limit+100000"',
                 "bench clock of the grade"),
                ('      "constraints/dpp_shaper.sdc"', '      "constraints/dpp_shaper_133.sdc"',
                 "the grade's shaper SDC for the layout"),
            ]),
        },
        "summary": "the speed grade's sources are release 2.0's with ID 0x1DA0_0201, trig_out of 37 cycles "
                   "and the 7.5 ns core clock",
    },
    "tb": {
        "subject": "the derivative's testbench",
        "globs": ["dpp2/tb/*"],
        "files": {
            "dpp2/tb/iwana_dpp2_tb.sv": ("dpp2/tb/iwana_dpp2_tb.sv", [
                ("  real trig_out_rise = 0.0;", [
                    "  real trig_out_rise = 0.0;",
                    "  int  trig_pulse_cycles = 32;         // core cycles of a trig_out pulse, +trig_pulse_cycles=N",
                    "  initial void'($value$plusargs(\"trig_pulse_cycles=%d\", trig_pulse_cycles));",
                ], "pulse length as a run argument, 32 when absent"),
                ("        if ($realtime - trig_out_rise < 31.5 * core_period || $realtime - trig_out_rise > 40.5 * core_period)",
                 "        if ($realtime - trig_out_rise < (trig_pulse_cycles - 0.5) * core_period || "
                 "$realtime - trig_out_rise > (trig_pulse_cycles + 8.5) * core_period)",
                 "length check of every pulse follows the argument"),
                ('          fail($sformatf("trig_out high for %0.1f ns, not 32 core cycles", $realtime - trig_out_rise));',
                 '          fail($sformatf("trig_out high for %0.1f ns, not %0d core cycles", $realtime - trig_out_rise, '
                 'trig_pulse_cycles));',
                 "its message"),
                ("  // at most 32 edges apart make one pulse, from the first start's edge to 32 edges after the",
                 "  // at most trig_pulse_cycles edges apart make one pulse, from the first start's edge to",
                 "comment of the matching"),
                ("  // last one's.", "  // trig_pulse_cycles edges after the last one's.", "comment of the matching"),
                ("      reach = last + 32;", "      reach = last + trig_pulse_cycles;",
                 "matching of pulses to planned triggers"),
                ("        reach = last + 32;", "        reach = last + trig_pulse_cycles;",
                 "matching of pulses to planned triggers"),
                ("        ok = ok && epoch_end[e] <= high[$] + 32;",
                 "        ok = ok && epoch_end[e] <= high[$] + trig_pulse_cycles;",
                 "matching of pulses to planned triggers"),
                ("        ok = ok && pulse_fall[pulse] >= low[$] + 32 && pulse_fall[pulse] <= high[$] + 32;",
                 "        ok = ok && pulse_fall[pulse] >= low[$] + trig_pulse_cycles && "
                 "pulse_fall[pulse] <= high[$] + trig_pulse_cycles;",
                 "matching of pulses to planned triggers"),
                ("                       plan_sample[cluster[0]], plan_sample[cluster[$]], low[0], high[0], "
                 "low[$] + 32, high[$] + 32));",
                 "                       plan_sample[cluster[0]], plan_sample[cluster[$]], low[0], high[0], "
                 "low[$] + trig_pulse_cycles, high[$] + trig_pulse_cycles));",
                 "its message"),
                ("        learn_edge(plan_sample[cluster[$]], e, pulse_fall[pulse] - 32);",
                 "        learn_edge(plan_sample[cluster[$]], e, pulse_fall[pulse] - trig_pulse_cycles);",
                 "matching of pulses to planned triggers"),
            ]),
        },
        "summary": "the derivative's testbench is release 2.0's with the trig_out pulse length as a run argument",
    },
}


# Apply the listed changes to the base lines; count the changes that do not apply once
def apply_changes(base_path, lines, changes):
    expected = list(lines)
    failures = 0
    for old, new, reason in changes:
        if not reason:
            print(f"FAIL the change of '{old}' in {base_path} has no reason")
            failures += 1
        hits = [index for index, line in enumerate(expected) if line == old]
        if len(hits) != 1:
            print(f"FAIL {base_path} holds the line '{old}' {len(hits)} times, not once")
            failures += 1
            continue
        expected[hits[0]:hits[0] + 1] = [new] if isinstance(new, str) else new
    return expected, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="folder of the base release's files")
    parser.add_argument("derived", help="folder of the derived files")
    parser.add_argument("--table", choices=sorted(TABLES), default="2.0")
    args = parser.parse_args()
    table = TABLES[args.table]
    base_root, derived_root = pathlib.Path(args.base), pathlib.Path(args.derived)
    failures = 0

    # Find files that the table does not list
    present = sorted({str(path.relative_to(derived_root)) for pattern in table["globs"]
                      for path in derived_root.glob(pattern) if path.is_file()})
    for name in present:
        if name not in table["files"]:
            print(f"FAIL {derived_root / name} is not a file that {table['subject']} may hold")
            failures += 1

    # Compare every listed file with its base after the listed changes
    for name, (base, changes) in table["files"].items():
        ours_path, theirs_path = derived_root / name, base_root / base
        if not ours_path.is_file() or not theirs_path.is_file():
            print(f"FAIL {ours_path} or {theirs_path} is missing")
            failures += 1
            continue
        expected, table_failures = apply_changes(theirs_path, theirs_path.read_text().splitlines(), changes)
        failures += table_failures
        ours = ours_path.read_text().splitlines()
        if ours != expected:
            print(f"FAIL {ours_path} differs from {theirs_path} beyond its listed changes:")
            for line in list(difflib.unified_diff(expected, ours, str(theirs_path) + " (listed changes applied)",
                                                  str(ours_path), lineterm="", n=1))[:40]:
                print("  " + line)
            failures += 1
        elif not table_failures:
            print(f"sources: {ours_path} is {theirs_path} with {len(changes)} listed changes")
    if failures:
        print(f"sources: FAIL {failures} differences")
        return 1
    print(f"sources: {table['summary']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
