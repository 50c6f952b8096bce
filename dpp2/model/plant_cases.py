#!/usr/bin/env python3
# Planted faults in copies of the testbench cases

import argparse
import shutil
import sys
from pathlib import Path

PLAN_OPCODE = 0x1B000002
WRITE_OPCODE = 0x02000002
REG_SOFT_RESET = 0x0002
PLAN_BUSY = 2
MAGIC_EXPECT = 0x45585054


def read_hex(path):
    lines = path.read_text().splitlines()
    return lines[:2], [int(line, 16) for line in lines[2:] if line.strip()]


def write_hex(path, head, words):
    path.write_text("\n".join(head + [f"{w:08x}" for w in words]) + "\n")


def entries(words):
    """Word offsets of every expected entry, with its record count and number of variants."""
    if words[0] != MAGIC_EXPECT:
        raise ValueError("expect.hex does not start with the expected magic word")
    found = []
    at = 2
    for _ in range(words[1]):
        variants = (words[at + 1] >> 8) & 0xFF
        records = words[at + 1] & 0xFF
        found.append((at, records, variants))
        at += 3 + variants * (1 + 2 * records)
    return found


def record_offset(at, records, variant, index):
    return at + 3 + variant * (1 + 2 * records) + 1 + 2 * index


def plant_plan(root):
    """The first busy trigger of the trig_out run is planned as accepted."""
    path = root / "trigout" / "program.hex"
    head, words = read_hex(path)
    for i in range(len(words) - 2):
        if words[i] == PLAN_OPCODE and words[i + 2] & 3 == PLAN_BUSY:
            words[i + 2] &= ~3
            write_hex(path, head, words)
            return f"trigout: trigger at sample {words[i + 1]} planned as accepted instead of busy"
    raise ValueError("no busy trigger in the trigout plan")


def plant_record(root):
    """Bit 8 of the energy of the last record of the first event of 4 records is inverted."""
    path = root / "lanes" / "expect.hex"
    head, words = read_hex(path)
    for at, records, variants in entries(words):
        if records == 4:
            for variant in range(variants):
                # Energy bits 23:8 are bits 15:0 of the record's upper word
                words[record_offset(at, records, variant, 3)] ^= 0x1
            write_hex(path, head, words)
            return f"lanes: energy of record 3 of the event at sample {words[at]} changed"
    raise ValueError("no event of 4 records in the lanes run")


def plant_order(root):
    """Records 1 and 2 of the first event of 8 records are expected the other way round."""
    path = root / "lanes" / "expect.hex"
    head, words = read_hex(path)
    for at, records, variants in entries(words):
        if records == 8:
            packed = words[at + 2]
            first = (packed >> 4) & 0xF
            second = (packed >> 8) & 0xF
            words[at + 2] = (packed & ~0xFF0) | (second << 4) | (first << 8)
            for variant in range(variants):
                one = record_offset(at, records, variant, 1)
                two = record_offset(at, records, variant, 2)
                words[one:one + 2], words[two:two + 2] = words[two:two + 2], words[one:one + 2]
            write_hex(path, head, words)
            return f"lanes: records 1 and 2 of the event at sample {words[at]} swapped"
    raise ValueError("no event of 8 records in the lanes run")


def plant_drop(root):
    """The readout reset that ends the waiting trace of the lanes run writes 0 instead."""
    path = root / "lanes" / "program.hex"
    head, words = read_hex(path)
    for i in range(len(words) - 3, -1, -1):
        if words[i:i + 3] == [WRITE_OPCODE, REG_SOFT_RESET, 0x10]:
            words[i + 2] = 0
            write_hex(path, head, words)
            return f"lanes: the last readout reset, program word {i}, writes 0"
    raise ValueError("no readout reset in the lanes run")


PLANTS = {"plan": plant_plan, "record": plant_record, "order": plant_order, "drop": plant_drop}


def main():
    parser = argparse.ArgumentParser(description="Copy the cases and plant one fault in the copy.")
    parser.add_argument("cases")
    parser.add_argument("out")
    parser.add_argument("plant", choices=sorted(PLANTS))
    args = parser.parse_args()
    out = Path(args.out)
    shutil.rmtree(out, ignore_errors=True)
    shutil.copytree(args.cases, out)
    print(f"plant_cases: {PLANTS[args.plant](out)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
