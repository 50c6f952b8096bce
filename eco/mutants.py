#!/usr/bin/env python3
# Mutants of the revision 1.1 trig_out change

import argparse
import json
import os
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SOURCE = ROOT / "build" / "eco1" / "src"
DESIGN = ROOT / "eco" / "iwana_dpp_eco1.json"

# Each mutant replaces one piece of text, which must occur exactly once in its file
MUTANTS = [
    ("bit2-ignored", "TRIG_CTRL bit 2 has no effect on trig_out",
     "hit_detect.sv",
     "assign out_start      = trig_local && (!trig_accepted_only || trig_accept);",
     "assign out_start      = trig_local;"),
    ("acceptance-ignored", "every trigger counts as accepted for trig_out",
     "ring_ctrl.sv",
     "assign trig_accept = accept;",
     "assign trig_accept = trig_now;"),
    ("acceptance-inverted", "bit 2 set pulses for refused triggers instead of accepted ones",
     "hit_detect.sv",
     "assign out_start      = trig_local && (!trig_accepted_only || trig_accept);",
     "assign out_start      = trig_local && (!trig_accepted_only || !trig_accept);"),
    ("busy-ignored", "a trigger refused as busy counts as accepted for trig_out",
     "ring_ctrl.sv",
     "assign trig_accept = accept;",
     "assign trig_accept = trig_now && !is_pileup;"),
    ("acceptance-late", "trig_out follows the acceptance of the cycle before",
     "hit_detect.sv",
     "assign out_start      = trig_local && (!trig_accepted_only || trig_accept);",
     "logic accept_q;\n  always_ff @(posedge core_clk) accept_q <= trig_accept;\n"
     "  assign out_start      = trig_local && (!trig_accepted_only || accept_q);"),
    ("external-pulses", "external triggers start trig_out too",
     "hit_detect.sv",
     "assign out_start      = trig_local && (!trig_accepted_only || trig_accept);",
     "assign out_start      = (trig_local || trig_ext) && (!trig_accepted_only || trig_accept);"),
    ("no-restart", "a local trigger does not restart a running pulse",
     "hit_detect.sv",
     "assign out_count_next = out_start ? 6'd32 :",
     "assign out_count_next = (out_start && out_count_q == 6'd0) ? 6'd32 :"),
    ("bit2-not-reset", "rst_n leaves TRIG_CTRL bit 2 as it was",
     "reg_file.sv",
     "      trig_ctrl_q   <= '0;",
     "      trig_ctrl_q   <= {trig_ctrl_q[2], 2'b00};"),
    ("bit2-not-readable", "TRIG_CTRL bit 2 reads 0",
     "reg_file.sv",
     "ADDR_TRIG_CTRL:      read_value[2:0] = trig_ctrl_q;",
     "ADDR_TRIG_CTRL:      read_value[1:0] = trig_ctrl_q[1:0];"),
    ("write-mask-1-0", "writes reach TRIG_CTRL bits 1:0 only",
     "reg_file.sv",
     "ADDR_TRIG_CTRL:   trig_ctrl_q   <= reg_wdata[2:0];",
     "ADDR_TRIG_CTRL:   trig_ctrl_q   <= {trig_ctrl_q[2], reg_wdata[1:0]};"),
    ("bit2-from-bit1", "the external trigger enable acts as bit 2",
     "reg_file.sv",
     "assign trig_accepted_only = trig_ctrl_q[2];",
     "assign trig_accepted_only = trig_ctrl_q[1];"),
    ("id-minor-unchanged", "ID still reads revision 1.0",
     "reg_file.sv",
     "localparam logic [31:0] ID_VALUE = 32'h1DA0_0101;",
     "localparam logic [31:0] ID_VALUE = 32'h1DA0_0100;"),
]

# Functional models of the kit cells that the RTL instantiates
CELLS = """\
`timescale 1ns/1ps
module sg13g2_IOPadIn (input pad, output p2c);
  assign p2c = pad;
endmodule
module sg13g2_IOPadOut16mA (output pad, input c2p);
  assign pad = c2p;
endmodule
module sg13g2_IOPadVdd ();
endmodule
module sg13g2_IOPadVss ();
endmodule
module sg13g2_IOPadIOVdd ();
endmodule
module sg13g2_IOPadIOVss ();
endmodule
module sg13g2_mux2_1 (input A0, input A1, input S, output X);
  assign X = S ? A1 : A0;
endmodule
module sg13g2_mux2_2 (input A0, input A1, input S, output X);
  assign X = S ? A1 : A0;
endmodule
module sg13g2_dlhrq_1 (input D, input GATE, input RESET_B, output Q);
  logic state;
  always_latch
    if (!RESET_B)
      state = 1'b0;
    else if (GATE)
      state = D;
  assign Q = state;
endmodule
module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
  logic enable;
  always_latch
    if (!CLK)
      enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
"""

SRAM_MODELS = ["RM_IHPSG13_1P_512x32_c2_bm_bist.v", "RM_IHPSG13_1P_256x32_c2_bm_bist.v",
               "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

RUN_TIMEOUT_S = 120


def log(text):
    print(text, flush=True)


def design():
    with open(DESIGN) as handle:
        return json.load(handle)


def mutate(name, rtl_dir):
    """Copy the RTL and apply one mutant; None leaves it as it is."""
    rtl_dir.mkdir(parents=True, exist_ok=True)
    for source in sorted((SOURCE / "rtl").glob("*.sv")):
        shutil.copy(source, rtl_dir / source.name)
    if name is None:
        return
    _, _, file_name, old, new = next(m for m in MUTANTS if m[0] == name)
    path = rtl_dir / file_name
    text = path.read_text()
    if text.count(old) != 1:
        raise RuntimeError(f"mutant {name}: the text to change occurs {text.count(old)} times in {file_name}")
    path.write_text(text.replace(old, new))


def build(work, sram_dir, bench, threads):
    """Build the bench on the RTL copy in work/rtl; returns the binary."""
    models = work / "cells.sv"
    models.write_text(CELLS)
    sources = [str(models)] + [str(sram_dir / model) for model in SRAM_MODELS]
    sources += [str(path) for path in sorted((work / "rtl").glob("*.sv"))]
    sources += [str(ROOT / path) for path in bench["files"]]
    command = ["verilator", "--binary", "--timing", "--timescale", bench.get("timescale", "1ns/1ps"),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
               "-Wno-ZERODLY", "-DFUNCTIONAL", "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", bench["top"], "--Mdir", str(work / "obj"), "-o", "bench", "-j", str(threads),
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1",
               f"-I{SOURCE / 'tb'}", f"-I{work / 'rtl'}"] + sources
    with open(work / "build.log", "w") as out:
        result = subprocess.run(command, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT)
    binary = work / "obj" / "bench"
    if result.returncode != 0 or not binary.exists():
        raise RuntimeError(f"build failed, see {work / 'build.log'}")
    return binary


def run(binary, plusargs, period_ns, log_path):
    """Run the bench from the repository root; returns (passed, reason)."""
    command = [str(binary), "+verilator+seed+1"] + plusargs + [f"+period_ns={period_ns}"]
    try:
        with open(log_path, "w") as out:
            result = subprocess.run(command, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT, timeout=RUN_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        return False, f"no end after {RUN_TIMEOUT_S} s"
    lines = [line.strip() for line in log_path.read_text(errors="replace").splitlines() if line.strip()]
    errors = [line for line in lines if "%Error" in line or "Assertion failed" in line]
    bench_lines = [line for line in lines if line.startswith("BENCH ")]
    if errors:
        return False, errors[0].split("fail: ")[-1][:110]
    if result.returncode != 0:
        return False, f"exit code {result.returncode}"
    if not bench_lines or bench_lines[-1] != "BENCH PASS" or "BENCH FAIL" in bench_lines:
        return False, "no BENCH PASS"
    return True, "BENCH PASS"


def trial(name, out_dir, sram_dir, bench, plusargs, period_ns, threads):
    label = name or "unmutated"
    work = out_dir / label
    if work.exists():
        shutil.rmtree(work)
    start = time.monotonic()
    mutate(name, work / "rtl")
    binary = build(work, sram_dir, bench, threads)
    built = time.monotonic() - start
    passed, reason = run(binary, plusargs, period_ns, work / "run.log")
    log(f"mutants: {label:20s} built in {built:4.0f} s, ran in {time.monotonic() - start - built:5.1f} s: "
        f"{'passes' if passed else 'fails'} ({reason})")
    return passed, reason


def main():
    parser = argparse.ArgumentParser(description="Apply each mutant of the trig_out change to a copy of the RTL, "
                                                 "build the bench and run it.")
    parser.add_argument("--plusargs", help="the bench run (default: the trigout run of the revision's design file)")
    parser.add_argument("--out", default=str(ROOT / "build" / "eco1" / "mutants"))
    parser.add_argument("--only", nargs="*", help="mutant names")
    parser.add_argument("--jobs", type=int, default=2, help="builds at once, with 2 threads each")
    args = parser.parse_args()

    bench = design()["bench"]
    period_ns = design()["clocks"][0]["period_ns"]
    runs = [entry for entry in bench["plusargs"] if entry.split()[0] == "+test=trigout"]
    if args.plusargs is None and not runs:
        log(f"mutants: {DESIGN.name} lists no trigout run")
        return 2
    plusargs = (args.plusargs or runs[0]).split()
    out_dir = Path(args.out)
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        log("mutants: PDK_ROOT is not set, so the SRAM models cannot be found")
        return 2
    sram_dir = Path(pdk) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog"
    missing = [model for model in SRAM_MODELS if not (sram_dir / model).exists()]
    if missing or shutil.which("verilator") is None:
        log(f"mutants: missing {', '.join(missing) or 'verilator'}")
        return 2
    names = [m[0] for m in MUTANTS]
    if args.only:
        unknown = [name for name in args.only if name not in names]
        if unknown:
            log(f"mutants: unknown mutants {', '.join(unknown)}")
            return 2
        names = args.only

    # The run must pass on the RTL as it is before any mutant counts
    log(f"mutants: {len(names)} mutants, run '{' '.join(plusargs)}', work in {out_dir}")
    try:
        passed, reason = trial(None, out_dir, sram_dir, bench, plusargs, period_ns, 4)
    except RuntimeError as error:
        log(f"mutants: unmutated RTL: {error}")
        return 1
    if not passed:
        log("mutants: FAIL, the run fails on the unmutated RTL")
        return 1

    # Mutants
    results = {}
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        jobs = {name: pool.submit(trial, name, out_dir, sram_dir, bench, plusargs, period_ns, 2) for name in names}
        for name, job in jobs.items():
            try:
                results[name] = job.result()
            except RuntimeError as error:
                log(f"mutants: {name}: {error}")
                results[name] = None

    # Table
    log("")
    log(f"{'mutant':20s} {'verdict':9s} change / first failure")
    survived = 0
    broken = 0
    for name, description, *_ in MUTANTS:
        if name not in results:
            continue
        result = results[name]
        if result is None:
            verdict = "error"
            broken += 1
        elif result[0]:
            verdict = "survived"
            survived += 1
        else:
            verdict = "caught"
        log(f"{name:20s} {verdict:9s} {description}")
        if result is not None and not result[0]:
            log(f"{'':30s} {result[1]}")
    caught = len(results) - survived - broken
    log(f"mutants: {caught} of {len(results)} caught, {survived} survived, {broken} could not be judged")
    if survived or broken:
        log("mutants: FAIL")
        return 1
    log("mutants: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
