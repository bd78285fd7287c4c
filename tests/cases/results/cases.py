#!/usr/bin/env python3
# ============================================================================
# cases.py : bad sign-off folders that results.py must reject
# ============================================================================
#
# cases.py check   the untouched copy must pass, each fault must fail

import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
GENERATOR = ROOT / "scripts" / "results.py"
BUILD = Path(os.environ.get("BUILD", ROOT / "build" / "prml_adapt")).resolve()
SIGNOFF = Path(os.environ.get("SIGNOFF_OUT", ROOT / "build" / "signoff" / "prml_adapt")).resolve()
SCRATCH = Path(os.environ.get("RESULTS_SCRATCH", BUILD / "faults" / "results")).resolve()

# Only the folders that the generator reads are linked into each copy
FOLDERS = ("timing", "power", "ir", "activity")
CLOCK_REPORTS = ("clock_slow.rpt", "clock_typ.rpt", "clock_fast.rpt", "6_final.clock_route.rpt")
FEED_POINTS = ROOT / "signoff" / "prml_adapt.power.toml"


# ----------------------------------------------------------------------------
# Scratch copies
# ----------------------------------------------------------------------------

def link_tree(source, target):
    for path in source.rglob("*"):
        if path.is_file():
            link = target / path.relative_to(source)
            link.parent.mkdir(parents=True, exist_ok=True)
            link.symlink_to(path)


def scratch(name):
    folder = SCRATCH / name
    shutil.rmtree(folder, ignore_errors=True)
    for part in FOLDERS:
        link_tree(SIGNOFF / part, folder / "signoff" / part)
    if (SIGNOFF / "report.json").is_file():
        (folder / "signoff" / "report.json").symlink_to(SIGNOFF / "report.json")
    (folder / "reports").mkdir(parents=True)
    for report in CLOCK_REPORTS:
        (folder / "reports" / report).symlink_to(BUILD / "reports" / report)
    (folder / "feed_points.toml").symlink_to(FEED_POINTS)
    return folder


def edit(path, change):
    text = path.read_text()
    changed = change(text)
    assert changed != text, f"the fault changed nothing in {path}"
    path.unlink()
    path.write_text(changed)


# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

def good(folder):
    pass


def missing_report(folder):
    (folder / "signoff" / "timing" / "shift" / "fast_1p32V_m40C" / "max_slew.rpt").unlink()


def missing_ir_log(folder):
    (folder / "signoff" / "ir" / "VSS.log").unlink()


def missing_sram_table(folder):
    edit(folder / "reports" / "clock_typ.rpt", lambda text: re.sub(r"\nLead of .*?\n\n(?=Limits:)", "\n", text,
                                                                    flags=re.S))


def unreadable_slack(folder):
    edit(folder / "signoff" / "timing" / "func" / "slow_1p08V_125C" / "sta.tsv",
         lambda text: re.sub(r"^(slack\tmax\tsetup\t0\t)[-+0-9.e]+", r"\1n/a", text, count=1, flags=re.M))


def unreadable_departure(folder):
    edit(folder / "reports" / "clock_slow.rpt",
         lambda text: text.replace("\nLimits:", "\nDeparture from the plan of DR-5, judged by the slacks above:\n"
                                   "u_delay_line.u_eq_sram.u_macro clocked early\n\nLimits:", 1))


def cut_short(folder):
    edit(folder / "signoff" / "timing" / "func" / "typ_1p20V_25C" / "sta.tsv",
         lambda text: text[:text.rindex("\nend")] + "\n")


def no_removal(folder):
    edit(folder / "signoff" / "timing" / "func" / "fast_1p32V_m40C" / "sta.tsv",
         lambda text: re.sub(r"^slack\tmin\tremoval\t.*\n", "", text, flags=re.M))


def unreadable_slew_row(folder):
    edit(folder / "signoff" / "timing" / "func" / "slow_1p08V_125C" / "max_slew.rpt",
         lambda text: re.sub(r"\((VIOLATED|MET)\)", lambda found: f"({found[1].lower()})", text, count=1))


def other_layout(folder):
    edit(folder / "reports" / "clock_fast.rpt", lambda text: re.sub(r"^(clk_ctrl\s+)(\d+) ",
                                                                     lambda found: f"{found[1]}{int(found[2]) - 1} ",
                                                                     text, flags=re.M))


def fewer_feed_points(folder):
    edit(folder / "feed_points.toml", lambda text: text.replace('  ["TopMetal1", 25.080, 40.000],\n', "", 1))


def power_unfinished(folder):
    edit(folder / "signoff" / "power" / "power.log", lambda text: text.replace("SCRIPT FINISHED", ""))


# name: (fault, message the generator must give, or None for a pass)
CASES = {
    "good": (good, None),
    "missing_report": (missing_report, r"shift/fast_1p32V_m40C/max_slew\.rpt: missing"),
    "missing_ir_log": (missing_ir_log, r"ir/VSS\.log: missing"),
    "missing_sram_table": (missing_sram_table, r"clock_typ\.rpt: no SRAM rows"),
    "unreadable_slack": (unreadable_slack, r"sta\.tsv:\d+: 'n/a' is not a number"),
    "unreadable_departure": (unreadable_departure, r"clock_slow\.rpt:\d+: cannot read the departure"),
    "cut_short": (cut_short, r"func/typ_1p20V_25C/sta\.tsv: ends before its closing 'end' line"),
    "no_removal": (no_removal, r"func/fast_1p32V_m40C/sta\.tsv: no removal endpoint"),
    "unreadable_slew_row": (unreadable_slew_row, r"max_slew\.rpt:\d+: cannot read"),
    "other_layout": (other_layout, r"clock report, fast corner: \d+ clock pins where sign-off timed \d+"),
    "fewer_feed_points": (fewer_feed_points, r"IR drop of VDD: the run used 585 feed points, the power table lists 584"),
    "power_unfinished": (power_unfinished, r"power\.log: the power session did not finish"),
}


def run(folder):
    output = folder / "results.rst"
    command = [sys.executable, str(GENERATOR), "--run", "fault-case", "--commit", "0000000",
               "--signoff", str(folder / "signoff"), "--reports", str(folder / "reports"),
               "--feed-points", str(folder / "feed_points.toml"),
               "--output", str(output), "--excerpts", str(folder / "excerpts.txt")]
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    return result.returncode, result.stdout, output


def check():
    if not (SIGNOFF / "timing").is_dir():
        print(f"cases: no sign-off output at {SIGNOFF}; run the sign-off first")
        sys.exit(1)
    failures = []
    for name, (fault, message) in CASES.items():
        folder = scratch(name)
        fault(folder)
        code, log, output = run(folder)
        if message is None:
            good_output = (code == 0 and output.is_file()
                           and output.read_text().startswith(".. Generated by scripts/results.py"))
            verdict = "passes" if good_output else "FAILS"
        else:
            caught = code != 0 and re.search(message, log) is not None and not output.exists()
            verdict = "caught" if caught else "MISSED"
        if verdict in ("FAILS", "MISSED"):
            failures.append(f"{name}:\n{log}")
        print(f"{name:20} {verdict}  {log.strip().splitlines()[0] if log.strip() else ''}")
    if failures:
        print("\n".join(failures))
        sys.exit(1)


if __name__ == "__main__":
    if sys.argv[1:] == ["check"]:
        check()
    else:
        print("usage: cases.py check")
        sys.exit(2)
