#!/usr/bin/env python3
# Control outputs after reset, in four states

import argparse
import shlex
import subprocess
import sys
import time
from pathlib import Path


def say(text):
    print(f"control_x: {text}", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Run the control-output testbench in four states on the RTL or "
                                     "a netlist and judge its log.")
    parser.add_argument("--name", required=True, help="what is simulated, for the report (rtl, synth, final)")
    parser.add_argument("--design", nargs="+", required=True, help="RTL or netlist files")
    parser.add_argument("--models", nargs="*", default=[], help="cell and macro models")
    parser.add_argument("--bench", required=True, help="the testbench")
    parser.add_argument("--files", required=True, help="file list to write for the simulator")
    parser.add_argument("--command", required=True,
                        help="the simulator's command line, which reads the file list and runs the bench")
    parser.add_argument("--timeout", type=int, default=1200)
    options = parser.parse_args()

    design = []
    for pattern in options.design:
        found = sorted(Path().glob(pattern)) if any(mark in pattern for mark in "*?[") else [Path(pattern)]
        if not found:
            found = [Path(pattern)]
        design.extend(found)
    files = design + [Path(path) for path in options.models] + [Path(options.bench)]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        say(f"ERROR missing: {', '.join(missing)}")
        say(f"FAIL {options.name} (the check could not run)")
        return 1

    file_list = Path(options.files)
    file_list.parent.mkdir(parents=True, exist_ok=True)
    file_list.write_text("\n".join(str(path.resolve()) for path in files) + "\n")
    log = file_list.with_suffix(".log")
    say(f"{options.name}: {len(design)} design files, {len(options.models)} models, log {log}")

    start = time.time()
    try:
        with open(log, "w") as stream:
            result = subprocess.run(shlex.split(options.command), stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=options.timeout)
    except subprocess.TimeoutExpired:
        say(f"ERROR the simulation timed out after {options.timeout} s")
        say(f"FAIL {options.name} (the check could not run)")
        return 1
    except OSError as error:
        say(f"ERROR the simulator cannot be started: {error.strerror}")
        say(f"FAIL {options.name} (the check could not run)")
        return 1

    lines = log.read_text(errors="replace").splitlines()
    for line in lines:
        if "control_x:" in line:
            print(f"  {line.strip()}")
    passed = any(line.strip().endswith("control_x: PASS") for line in lines)
    failed = any("FAIL" in line or "Error" in line or "error" in line.split(":")[0] for line in lines)
    say(f"{options.name}: simulated in {time.time() - start:.0f} s, exit {result.returncode}")
    if result.returncode != 0 or not passed or failed:
        for line in lines[-15:]:
            print(f"  | {line}")
        say(f"FAIL {options.name}")
        return 1
    say(f"PASS {options.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
