#!/usr/bin/env python3
# ============================================================================
# power_faults.py : bad inputs for the power group report
# ============================================================================

import json
import re
import sys
from pathlib import Path

MACRO_LINE = re.compile(r'^set "::so::activity\(u_\w+\.u_\w+\.u_macro\.[^)]*\)" \{(\S+) (\S+)\}$')


def sram_lines(activity):
    """The activity file without the SRAM pins' lines"""
    kept = [line for line in activity if not MACRO_LINE.match(line)]
    return kept, len(activity) - len(kept)


def sram_idle(activity):
    """The SRAM pins' lines kept with no toggles"""
    lines = []
    changed = 0
    for line in activity:
        match = MACRO_LINE.match(line)
        if match and float(match.group(1)) > 0:
            line = line[:match.start(1)] + "0" + line[match.end(1):]
            changed += 1
        lines.append(line)
    return lines, changed


def main():
    signoff, work = Path(sys.argv[1]), Path(sys.argv[2])
    activity = (signoff / "activity" / "activity.tcl").read_text().splitlines()

    for case in (sram_lines, sram_idle):
        lines, changed = case(activity)
        if changed == 0:
            sys.exit(f"power_faults.py: {case.__name__} changes no line of the activity file")
        folder = work / case.__name__
        folder.mkdir(parents=True, exist_ok=True)
        (folder / "activity.tcl").write_text("\n".join(lines) + "\n")
        print(f"{case.__name__}: {case.__doc__}, {changed} lines")

    record = json.loads((signoff / "report.json").read_text())
    power_mw = record["figures"]["power_mw"]
    record["figures"]["power_mw"] = 2 * power_mw
    folder = work / "figure"
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "report.json").write_text(json.dumps(record, indent=1))
    print(f"figure: sign-off's power_mw doubled, {power_mw:.3f} to {2 * power_mw:.3f} mW")


if __name__ == "__main__":
    main()
