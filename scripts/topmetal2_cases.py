"""TopMetal2 wide-line deck cases"""
import os
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

TOP_METAL2 = (134, 0)

# Case: width of each line, space and run in um, and whether it breaks TM2.bR
CASES = {
    "wide_close": (10.0, 10.0, 4.0, 60.0, True),
    "wide_narrow_close": (10.0, 2.0, 4.0, 60.0, True),
    "wide_at_space": (10.0, 10.0, 5.0, 60.0, False),
    "wide_short_run": (10.0, 10.0, 4.0, 40.0, False),
    "narrow_close": (4.0, 4.0, 4.0, 60.0, False),
}


def write_cases(path):
    layout = db.Layout()
    layout.dbu = 0.001
    layer = layout.layer(*TOP_METAL2)
    for name, (width1, width2, space, run, _) in CASES.items():
        cell = layout.create_cell(name)
        cell.shapes(layer).insert(db.DBox(0.0, 0.0, run, width1))
        cell.shapes(layer).insert(db.DBox(0.0, width1 + space, run, width1 + space + width2))
    layout.write(path)


def markers(deck, gds, cell, work):
    report = os.path.join(work, cell + ".lyrdb")
    command = [os.environ.get("KLAYOUT", "klayout"), "-b", "-r", deck,
               "-rd", f"input={gds}", "-rd", f"top_cell={cell}", "-rd", f"report={report}"]
    with open(os.path.join(work, cell + ".log"), "w") as log:
        subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, check=True)
    return len(ElementTree.parse(report).getroot().findall("./items/item"))


def main(deck, work):
    # Give the deck whole paths, since it reads them from its own folder
    deck, work = os.path.abspath(deck), os.path.abspath(work)
    os.makedirs(work, exist_ok=True)
    gds = os.path.join(work, "cases.gds")
    write_cases(gds)
    misses = 0
    for name, (*_, breaks) in CASES.items():
        found = markers(deck, gds, name, work)
        if (found > 0) == breaks:
            print(f"topmetal2 case {name}: {found} markers, as it must")
        else:
            print(f"topmetal2 case {name}: FAIL {found} markers, expected {'some' if breaks else 'none'}")
            misses += 1
    print(f"topmetal2 cases: {len(CASES) - misses} of {len(CASES)} as they must")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1], sys.argv[2]))
