#!/usr/bin/env python3
# ============================================================================
# results.py : sign-off figures of one run as a datasheet
# ============================================================================

import argparse
import csv
import json
import math
import re
import sys
import textwrap
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]

MODES = ("func", "shift")
CORNERS = (("slow", "slow_1p08V_125C"), ("typ", "typ_1p20V_25C"), ("fast", "fast_1p32V_m40C"))
CORNER_NAMES = {"slow": "slow (1.08 V, 125 C)", "typ": "typical (1.20 V, 25 C)", "fast": "fast (1.32 V, -40 C)"}
RAILS = ("VDD", "VSS")

# Check kinds each mode must time. The shift mode has no removal check,
# because its reset pins are false paths for hold.
REQUIRED = {
    "func": ("setup", "hold", "recovery", "removal"),
    "shift": ("setup", "hold", "recovery"),
}

# Sign-off checks whose verdicts this document quotes when the run has one
QUOTED_CHECKS = ("slack", "clocks", "electrical", "sdc", "power", "ir")


class Missing(Exception):
    pass


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------

def read_text(path, empty_ok=False):
    if not path.is_file():
        raise Missing(f"{path}: missing")
    text = path.read_text(errors="replace")
    if not text.strip() and not empty_ok:
        raise Missing(f"{path}: empty")
    return text


def number(text, path, line_number):
    try:
        value = float(text)
    except ValueError:
        raise Missing(f"{path}:{line_number}: '{text}' is not a number")
    if not math.isfinite(value):
        raise Missing(f"{path}:{line_number}: '{text}' is not a finite number")
    return value


def count(text, path, line_number):
    if not re.fullmatch(r"\d+", text):
        raise Missing(f"{path}:{line_number}: '{text}' is not a count")
    return int(text)


def search(pattern, text, path, what):
    found = re.search(pattern, text, re.M)
    if not found:
        raise Missing(f"{path}: no {what}")
    return found


# ----------------------------------------------------------------------------
# Timer facts: endpoint slacks and clocked pins
# ----------------------------------------------------------------------------

def read_facts(path):
    slacks = {}
    worst = {}
    registers = []
    ended = False
    for line_number, line in enumerate(read_text(path).splitlines(), 1):
        fields = line.split("\t")
        kind = fields[0]
        if kind == "slack":
            if len(fields) != 7:
                raise Missing(f"{path}:{line_number}: slack line has {len(fields)} fields, not 7")
            _, side, role, _, value, end, start = fields
            slacks.setdefault(role, []).append((number(value, path, line_number), end, start))
        elif kind == "worst":
            if len(fields) != 3 or fields[1] not in ("max", "min"):
                raise Missing(f"{path}:{line_number}: cannot read the worst-slack line")
            worst[fields[1]] = number(fields[2], path, line_number)
        elif kind == "register":
            if len(fields) != 8:
                raise Missing(f"{path}:{line_number}: register line has {len(fields)} fields, not 8")
            registers.append({"pin": fields[1], "macro": fields[2] == "1", "clocked": fields[4] == "1"})
        elif kind == "end":
            ended = True
    if not ended:
        raise Missing(f"{path}: ends before its closing 'end' line")
    for side in ("max", "min"):
        if side not in worst:
            raise Missing(f"{path}: no worst {side} slack")
    return slacks, worst, registers


def slack_summary(slacks, kinds):
    rows = [row for kind in kinds for row in slacks.get(kind, [])]
    if not rows:
        return None
    rows.sort()
    failing = [row for row in rows if row[0] < 0]
    return {"wns": rows[0][0], "tns": sum(row[0] for row in failing), "failing": len(failing),
            "endpoints": len(rows), "worst": rows[0]}


# ----------------------------------------------------------------------------
# Constraints as the timer read them
# ----------------------------------------------------------------------------

def read_constraints(path):
    derates = {}
    uncertainty = {}
    periods = {}
    max_transition = {}
    max_fanout = None
    for line_number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        if not words:
            continue
        command = words[0]
        if command == "set_timing_derate":
            options = words[1:-1]
            value = number(words[-1], path, line_number)
            sides = [side for side in ("early", "late") if f"-{side}" in options]
            kinds = [kind for kind in ("cell", "net") if f"-{kind}_delay" in options] or ["cell", "net"]
            if len(sides) != 1 or set(options) - {"-early", "-late", "-cell_delay", "-net_delay"}:
                raise Missing(f"{path}:{line_number}: derate form not read here: {line.strip()}")
            for kind in kinds:
                derates[sides[0], kind] = value
        elif command == "set_clock_uncertainty":
            if len(words) != 4 or words[1] not in ("-setup", "-hold"):
                raise Missing(f"{path}:{line_number}: uncertainty form not read here: {line.strip()}")
            uncertainty[words[3], words[1][1:]] = number(words[2], path, line_number)
        elif command == "create_clock":
            found = re.match(r"create_clock -name (\S+) -period (\S+) ", line)
            if not found:
                raise Missing(f"{path}:{line_number}: cannot read the clock: {line.strip()}")
            periods[found[1]] = number(found[2], path, line_number)
        elif command == "set_max_transition":
            if words[1] == "-clock_path":
                max_transition["clock"] = number(words[2], path, line_number)
            elif line.rstrip().endswith("[current_design]"):
                max_transition["data"] = number(words[1], path, line_number)
        elif command == "set_max_fanout":
            max_fanout = number(words[1], path, line_number)

    for key in (("early", "cell"), ("early", "net"), ("late", "cell"), ("late", "net")):
        if key not in derates:
            raise Missing(f"{path}: no {key[0]} {key[1]} derate")
    if not periods:
        raise Missing(f"{path}: no clock")
    for clock in periods:
        for check in ("setup", "hold"):
            if (clock, check) not in uncertainty:
                raise Missing(f"{path}: no {check} uncertainty on {clock}")
    for kind in ("data", "clock"):
        if kind not in max_transition:
            raise Missing(f"{path}: no {kind} max_transition")
    if max_fanout is None:
        raise Missing(f"{path}: no max_fanout")
    return {"derates": derates, "uncertainty": uncertainty, "periods": periods,
            "max_transition": max_transition, "max_fanout": max_fanout}


# ----------------------------------------------------------------------------
# Timer limit reports: slew, capacitance, fanout
# ----------------------------------------------------------------------------

LIMIT_ROW = re.compile(r"^(\S+)\s+(\S+)\s+(\S+)\s+(?:(\S+)\s+)?\((MET|VIOLATED)\)$")


def read_limit_report(path, title):
    blocks = []
    for line_number, line in enumerate(read_text(path).splitlines(), 1):
        text = line.strip()
        if text == title:
            blocks.append([])
            continue
        if not text or text.startswith("Pin ") or set(text) == {"-"}:
            continue
        found = LIMIT_ROW.match(text)
        if not found or not blocks:
            raise Missing(f"{path}:{line_number}: cannot read '{text}'")
        limit = number(found[2], path, line_number)
        value = number(found[3], path, line_number)
        blocks[-1].append({"pin": found[1], "limit": limit, "value": value, "met": found[5] == "MET"})
    if not blocks or len(blocks[0]) != 1:
        raise Missing(f"{path}: no '{title}' summary with its one pin of least slack")
    if len(blocks) > 2:
        raise Missing(f"{path}: {len(blocks)} '{title}' sections, not one or two")
    violators = blocks[1] if len(blocks) == 2 else []
    if any(row["met"] for row in violators):
        raise Missing(f"{path}: a met pin in the list of violators")
    if blocks[0][0]["met"] == bool(violators):
        raise Missing(f"{path}: the summary and the list of violators disagree")
    return {"least": blocks[0][0], "violators": violators}


# ----------------------------------------------------------------------------
# Clock reports of the project
# ----------------------------------------------------------------------------

def read_clock_report(path, corner):
    text = read_text(path)
    lines = text.splitlines()
    header = search(r"^Clock report, (\S+) corner, (\S+), parasitics (.+)$", text, path, "title line")
    if header[1] != corner:
        raise Missing(f"{path}: a report of the {header[1]} corner, not {corner}")
    clocks = {}
    srams = {}
    gates = None
    limits = None
    verdict = None
    departures = []
    section = None
    for line_number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        if line.startswith("Clock  "):
            section = "clocks"
        elif line.startswith("SRAM  "):
            section = "srams"
        elif line.startswith("Lead of"):
            section = None
        elif line.startswith("Departure from"):
            section = "departures"
        elif line.startswith("Limits:"):
            found = re.match(r"Limits: skew (\S+) ns, insertion (\S+) ns, clock-pin slew (\S+) ps at the typical corner, "
                             r"SRAM read setup, input setup and input hold slack (\S+) ns, SRAM lead planned at most (\S+) ns\.$", line)
            if not found:
                raise Missing(f"{path}:{line_number}: cannot read the limits")
            limits = {"skew": number(found[1], path, line_number), "insertion": number(found[2], path, line_number),
                      "slew": number(found[3], path, line_number) / 1000,
                      "sram_slack": number(found[4], path, line_number),
                      "lead": number(found[5], path, line_number)}
            section = None
        elif words[0] in ("PASS", "FAIL"):
            verdict = words[0]
            section = "faults"
        elif section == "clocks" and words[0] == "gates":
            if len(words) != 6:
                raise Missing(f"{path}:{line_number}: cannot read the clock-gate row")
            gates = {"count": count(words[1], path, line_number), "slew": number(words[5], path, line_number)}
        elif section == "clocks":
            if len(words) != 7:
                raise Missing(f"{path}:{line_number}: cannot read the clock row '{line.strip()}'")
            clocks[words[0]] = {"pins": count(words[1], path, line_number), "earliest": number(words[2], path, line_number),
                                "latest": number(words[3], path, line_number),
                                "skew": number(words[4], path, line_number),
                                "slew": number(words[5], path, line_number), "latest_pin": words[6]}
        elif section == "srams":
            if len(words) != 8:
                raise Missing(f"{path}:{line_number}: cannot read the SRAM row '{line.strip()}'")
            srams[words[0]] = [number(word, path, line_number) for word in words[1:]]
        elif section == "departures":
            found = re.match(r"(\S+) clocked (\S+) ns ahead of a read register, over the plan's (\S+) ns$", line)
            if not found:
                raise Missing(f"{path}:{line_number}: cannot read the departure '{line.strip()}'")
            departures.append(found[1])
    for name, value in (("clock rows", clocks), ("clock-gate row", gates), ("SRAM rows", srams),
                        ("limits line", limits), ("PASS or FAIL line", verdict)):
        if not value:
            raise Missing(f"{path}: no {name}")
    return {"stage": header[2], "parasitics": header[3], "clocks": clocks, "gates": gates, "srams": srams,
            "limits": limits, "verdict": verdict, "departures": departures}


def read_clock_route(path):
    text = read_text(path)
    nets = search(r"^(\d+) clock nets above the leaf buffers, (\d+) pin-access stubs", text, path,
                  "count of clock nets")
    spacing = search(r"^(\d+) spacing faults on Metal4 and Metal5, (\d+) of them shorts$", text, path,
                     "count of spacing faults")
    verdict = search(r"^(PASS|FAIL)(?:: (\d+) faults)?", text, path, "PASS or FAIL line")
    result = {"nets": int(nets[1]), "verdict": verdict[1], "faults": int(verdict[2] or 0), "off_layer": None,
              "spacing": int(spacing[1]), "shorts": int(spacing[2])}
    if verdict[1] == "FAIL":
        if verdict[2] is None:
            raise Missing(f"{path}: FAIL line without its count of faults")
        total = search(r"^all\s+(?:\d+\s+[\d.]+\s+){3}(\d+)\s+([\d.]+)$", text, path, "off-layer total row")
        result["off_layer"] = (int(total[1]), number(total[2], path, 0))
    return result


# ----------------------------------------------------------------------------
# Power and IR drop
# ----------------------------------------------------------------------------

def read_power(folder):
    log = read_text(folder / "power" / "power.log")
    if "SCRIPT FINISHED" not in log:
        raise Missing(f"{folder / 'power' / 'power.log'}: the power session did not finish")
    pins = int(search(r"^PINS (\d+)$", log, folder / "power" / "power.log", "count of pins")[1])
    unannotated = len(read_text(folder / "power" / "unannotated.txt", empty_ok=True).split())

    path = folder / "power" / "instances.tsv"
    lines = read_text(path).splitlines()
    if lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise Missing(f"{path}: unexpected header '{lines[0]}'")
    sums = [0.0, 0.0, 0.0, 0.0]
    for line_number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            raise Missing(f"{path}:{line_number}: {len(fields)} fields, not 6")
        for index in range(4):
            sums[index] += number(fields[index + 2], path, line_number)

    settings = read_text(folder / "power" / "clocks.tcl")
    corner = search(r'"SIGNOFF_CORNER" "(\S+)"', settings, folder / "power" / "clocks.tcl", "corner")[1]
    mode = search(r'"SIGNOFF_MODE" "(\S+)"', settings, folder / "power" / "clocks.tcl", "mode")[1]

    run_log = folder / "activity" / "run.log"
    workload = read_text(run_log)
    test = search(r"^test (\S+), (\S+) period (\S+) ns$", workload, run_log, "test and clock period")
    if "BENCH PASS" not in workload:
        raise Missing(f"{run_log}: the workload did not pass")
    throughput = search(r"^FIGURE msample_per_s (\S+)$", workload, run_log, "throughput figure")
    return {"internal": sums[0], "switching": sums[1], "leakage": sums[2], "total": sums[3],
            "pins": pins, "unannotated": unannotated, "corner": corner, "mode": mode,
            "test": test[1], "clock": test[2], "period": number(test[3], run_log, 0),
            "msample": number(throughput[1], run_log, 0)}


def read_ir(folder, rail):
    log_path = folder / "ir" / f"{rail}.log"
    log = read_text(log_path)
    if "SCRIPT FINISHED" not in log:
        raise Missing(f"{log_path}: the IR session did not finish")
    net = search(r"^Net\s+: (\S+)$", log, log_path, "net line")[1]
    if net != rail:
        raise Missing(f"{log_path}: reports net {net}, not {rail}")
    supply = number(search(r"^Supply voltage\s+: (\S+) V$", log, log_path, "supply voltage")[1], log_path, 0)
    drop = number(search(r"^Worstcase IR drop\s*: (\S+) V$", log, log_path, "worst-case drop")[1], log_path, 0)
    power = number(search(r"^Total power\s+: (\S+) W$", log, log_path, "total power")[1], log_path, 0)

    # Where the worst drop lies, from the solver's voltage at every cell pin
    path = folder / "ir" / f"{rail}.voltage.csv"
    if not path.is_file():
        raise Missing(f"{path}: missing")
    worst = None
    with path.open(newline="") as file:
        rows = csv.reader(file)
        if next(rows, None) != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            raise Missing(f"{path}: unexpected header")
        for line_number, row in enumerate(rows, 2):
            if len(row) != 6:
                raise Missing(f"{path}:{line_number}: {len(row)} fields, not 6")
            voltage = number(row[5], path, line_number)
            if worst is None or (voltage < worst[0] if rail == "VDD" else voltage > worst[0]):
                worst = (voltage, row[0], number(row[3], path, line_number), number(row[4], path, line_number))
    if worst is None:
        raise Missing(f"{path}: no pins")

    sources = read_text(folder / "ir" / f"{rail}.tcl")
    feed = len(re.findall(r'\[list "TopMetal\d" \[list', search(r"^set ::so::sources .*$", sources,
                                                                folder / "ir" / f"{rail}.tcl", "feed points")[0]))
    return {"supply": supply, "drop": drop, "power": power, "worst": worst, "feed_points": feed}


def read_feed_plan(path):
    text = read_text(path)
    grid = search(r"grid: (\S+) um straps, VDD at\s+(\S+) um and VSS at (\S+) um\n# from the block's south edge, "
                  r"each repeated every (\S+) um", text, path, "description of the TopMetal2 grid")
    sources = tomllib.loads(text).get("power", {}).get("sources", {})
    plan = {"width": grid[1], "VDD": grid[2], "VSS": grid[3], "pitch": grid[4], "points": {}}
    for rail in RAILS:
        if rail not in sources:
            raise Missing(f"{path}: no sources of {rail}")
        layers = {point[0] for point in sources[rail]}
        plan["points"][rail] = (len(sources[rail]), ", ".join(sorted(layers)),
                                len({point[1] for point in sources[rail]}), len({point[2] for point in sources[rail]}))
    return plan


# ----------------------------------------------------------------------------
# Gathering
# ----------------------------------------------------------------------------

def gather(folder, reports, limits_path, feed_path, require_verdict):
    data = {"timing": {}, "constraints": {}, "slew": {}, "capacitance": {}, "fanout": {}, "registers": {}}
    for mode in MODES:
        for corner, corner_folder in CORNERS:
            where = folder / "timing" / mode / corner_folder
            slacks, worst, registers = read_facts(where / "sta.tsv")
            summary = {}
            for kind in REQUIRED[mode] + ("removal",):
                kinds = (kind, f"output {kind}") if kind in ("setup", "hold") else (kind,)
                summary[kind] = slack_summary(slacks, kinds)
                if summary[kind] is None and kind in REQUIRED[mode]:
                    raise Missing(f"{where / 'sta.tsv'}: no {kind} endpoint")
            for side, kinds in (("max", ("setup", "output setup", "recovery")), ("min", ("hold", "output hold", "removal"))):
                least = slack_summary(slacks, kinds)
                if least is None or abs(least["wns"] - worst[side]) > 1e-6:
                    raise Missing(f"{where / 'sta.tsv'}: worst {side} slack {worst[side]} is not that of the endpoints")
            data["timing"][mode, corner] = summary
            data["registers"][mode, corner] = registers
            data["constraints"][mode, corner] = read_constraints(where / "effective.sdc")
            data["slew"][mode, corner] = read_limit_report(where / "max_slew.rpt", "max slew")
            data["capacitance"][mode, corner] = read_limit_report(where / "max_capacitance.rpt", "max capacitance")
            data["fanout"][mode, corner] = read_limit_report(where / "max_fanout.rpt", "max fanout")

    data["clock"] = {corner: read_clock_report(reports / f"clock_{corner}.rpt", corner) for corner, _ in CORNERS}
    data["clock_route"] = read_clock_route(reports / "6_final.clock_route.rpt")
    data["power"] = read_power(folder)
    data["ir"] = {rail: read_ir(folder, rail) for rail in RAILS}
    data["feed_plan"] = read_feed_plan(feed_path)

    limits = tomllib.loads(read_text(limits_path)).get("limits", {})
    if "ir_drop_pct" not in limits:
        raise Missing(f"{limits_path}: no ir_drop_pct under [limits]")
    if not isinstance(limits["ir_drop_pct"], (int, float)):
        raise Missing(f"{limits_path}: ir_drop_pct is not a number")
    data["ir_limit_pct"] = float(limits["ir_drop_pct"])

    report = folder / "report.json"
    data["verdict"] = None
    if report.is_file():
        try:
            content = json.loads(report.read_text())
            data["verdict"] = (content["verdict"], {name: content["checks"][name]["status"]
                                                    for name in QUOTED_CHECKS if name in content["checks"]})
        except (ValueError, KeyError, TypeError) as error:
            raise Missing(f"{report}: cannot read the verdict ({error})")
    elif require_verdict:
        raise Missing(f"{report}: missing, so the run has no verdict")

    consistency(data)
    return data


def consistency(data):
    # One derate set for each corner and one uncertainty set for each mode
    for corner, _ in CORNERS:
        sets = {mode: data["constraints"][mode, corner]["derates"] for mode in MODES}
        if len({tuple(sorted(value.items())) for value in sets.values()}) != 1:
            raise Missing(f"derates differ between the modes at the {corner} corner")
    for mode in MODES:
        sets = [data["constraints"][mode, corner] for corner, _ in CORNERS]
        for key in ("uncertainty", "periods", "max_transition", "max_fanout"):
            if any(other[key] != sets[0][key] for other in sets[1:]):
                raise Missing(f"{key} differs between the corners in the {mode} mode")

    # The clock reports must cover the pins that sign-off timed as clocked
    clocked = [register for register in data["registers"]["func", "typ"] if register["clocked"]]
    for corner, _ in CORNERS:
        report = data["clock"][corner]
        covered = sum(clock["pins"] for clock in report["clocks"].values())
        if covered != len(clocked):
            raise Missing(f"clock report, {corner} corner: {covered} clock pins where sign-off timed "
                          f"{len(clocked)}; the reports may be of another layout")
        clocks = set(data["constraints"]["func", corner]["periods"])
        if set(report["clocks"]) != clocks:
            raise Missing(f"clock report, {corner} corner: clocks {sorted(report['clocks'])}, not {sorted(clocks)}")

    # The IR run's feed points and power must be those of this document
    for rail in RAILS:
        if abs(data["ir"][rail]["power"] - data["power"]["total"]) > 0.01 * data["power"]["total"]:
            raise Missing(f"IR drop of {rail}: solved at {data['ir'][rail]['power']} W, "
                          f"the power run gives {data['power']['total']:.4f} W")
        planned = data["feed_plan"]["points"][rail][0]
        used = data["ir"][rail]["feed_points"]
        if planned != used:
            raise Missing(f"IR drop of {rail}: the run used {used} feed points, the power table lists {planned}")
        csv_drop = abs(data["ir"][rail]["worst"][0] - (data["ir"]["VDD"]["supply"] if rail == "VDD" else 0.0))
        if abs(csv_drop - data["ir"][rail]["drop"]) > max(2e-6, 0.01 * data["ir"][rail]["drop"]):
            raise Missing(f"IR drop of {rail}: the log gives {data['ir'][rail]['drop']} V, "
                          f"the voltage file {csv_drop:.6f} V")


# ----------------------------------------------------------------------------
# Writing
# ----------------------------------------------------------------------------

def table(header, rows):
    columns = list(zip(header, *rows))
    widths = [max(len(cell) for cell in column) for column in columns]
    rule = "+" + "+".join("-" * (width + 2) for width in widths) + "+"

    def line(cells):
        return "| " + " | ".join(cell.ljust(width) for cell, width in zip(cells, widths)) + " |"

    out = [rule, line(header), rule.replace("-", "=")]
    for row in rows:
        out += [line(row), rule]
    return "\n".join(out)


def ns(value):
    return f"{value:+.3f}"


def paragraph(text):
    return textwrap.fill(text, 78, break_long_words=False, break_on_hyphens=False)


def heading(text, mark):
    return f"{text}\n{mark * len(text)}"


def write_document(data, run, commit, folder, reports):
    tag = f"run {run} ({commit})"
    out = []

    def add(text):
        prose = text and not text.startswith(("..", "+", "=", "-")) and "\n" not in text
        out.append(paragraph(text) if prose else text)
    add(f".. Generated by scripts/results.py from run {run} at commit {commit}; do not edit.")
    add(".. " + "=" * 75)
    add(".. results.rst : sign-off figures of the routed block")
    add(".. " + "=" * 75)
    add("")
    title = "prml_adapt: sign-off results"
    add("=" * len(title))
    add(title)
    add("=" * len(title))
    add("")

    # Run
    add(heading("1 Run", "="))
    add("")
    add(f"Every figure in this document comes from run {run}, on the layout built at commit {commit}. "
        f"The timing, slew, power and IR figures are read from the sign-off run's output folder "
        f"(``{folder}``), and the clock figures from the project's clock reports (``make clock-report``, "
        f"``{reports}``) and clock-route check of the same layout.")
    add("")
    if data["verdict"]:
        verdict, checks = data["verdict"]
        add(f"The run ended with SIGNOFF {verdict}. The checks that this document draws on gave the "
            f"verdicts in the table below.")
        add("")
        add(table(["Check", "Status"], [[f"``{name}``", status] for name, status in checks.items()]))
    else:
        add("The output folder holds no ``report.json``, so the run left no verdict, and the sign-off "
            "checks' own judgements are not quoted here. The figures below are read from the tools' reports.")
    add("")

    # Timing
    add(heading("2 Timing", "="))
    add("")
    add(heading("2.1 Derates and uncertainty", "-"))
    add("")
    add("The derates are listed in the table below, as the sign-off timer read them from the "
        f"committed constraints in {tag} (``timing/MODE/CORNER/effective.sdc``). They are the same in "
        f"both modes. At the slow corner the late cell derate carries 6% of aging on top of the 5% of OCV, "
        f"and like every late derate it applies to data and launch clock paths alike.")
    add("")
    rows = []
    for corner, corner_folder in CORNERS:
        derates = data["constraints"]["func", corner]["derates"]
        rows.append([f"{CORNER_NAMES[corner]}", f"{derates['early', 'cell']:.2f}", f"{derates['early', 'net']:.2f}",
                     f"{derates['late', 'cell']:.2f}", f"{derates['late', 'net']:.2f}"])
    add(table(["Corner", "Early cells", "Early nets", "Late cells", "Late nets"], rows))
    add("")
    add("The clock periods and uncertainties of each mode, the same at every corner, are listed in the "
        "table below.")
    add("")
    rows = []
    for mode in MODES:
        constraints = data["constraints"][mode, "slow"]
        for clock, period in sorted(constraints["periods"].items()):
            rows.append([mode, f"``{clock}``", f"{period:.4f} ns", f"{constraints['uncertainty'][clock, 'setup']:.4f} ns",
                         f"{constraints['uncertainty'][clock, 'hold']:.2f} ns"])
    add(table(["Mode", "Clock", "Period", "Setup uncertainty", "Hold uncertainty"], rows))
    add("")

    add(heading("2.2 Slack", "-"))
    add("")
    add(f"The worst slack of each check in {tag} is listed in the table below. Setup and hold include "
        f"the output ports' checks. TNS sums the negative slacks of all endpoints, and the count in "
        f"parentheses is that of failing endpoints.")
    add("")
    rows = []
    for mode in MODES:
        for corner, _ in CORNERS:
            summary = data["timing"][mode, corner]

            def cell(kind, total=False):
                item = summary[kind]
                if item is None:
                    return "not timed"
                text = ns(item["wns"])
                if total:
                    text += f" / {item['tns']:.3f} ({item['failing']})"
                elif item["failing"]:
                    text += f" ({item['failing']})"
                return text

            rows.append([mode, corner, cell("setup", True), cell("hold", True), cell("recovery"), cell("removal")])
    add(table(["Mode", "Corner", "Setup WNS / TNS (ns)", "Hold WNS / TNS (ns)", "Recovery (ns)", "Removal (ns)"],
              rows))
    add("")
    untimed = [mode for mode in MODES if data["timing"][mode, "slow"]["removal"] is None]
    if untimed:
        add(f"The timer lists no removal endpoint in the {' and '.join(untimed)} mode, where the reset pins "
            f"drive the flops directly and are false paths for hold.")
        add("")
    failing = []
    for mode in MODES:
        for corner, _ in CORNERS:
            for kind in ("setup", "hold", "recovery", "removal"):
                item = data["timing"][mode, corner][kind]
                if item and item["failing"]:
                    failing.append([mode, corner, kind, ns(item["worst"][0]), f"``{item['worst'][2]}``",
                                    f"``{item['worst'][1]}``"])
    if failing:
        add("The worst failing endpoint of each check is listed in the table below.")
        add("")
        add(table(["Mode", "Corner", "Check", "Slack (ns)", "From", "To"], failing))
        add("")

    # Transition, capacitance, fanout
    add(heading("3 Transition, capacitance and fanout", "="))
    add("")
    limits = data["constraints"]["func", "slow"]["max_transition"]
    add(f"The constraints limit the slew to {limits['data']:.1f} ns on data nets and {limits['clock']:.1f} ns "
        f"on clock nets, and the fanout to {data['constraints']['func', 'slow']['max_fanout']:.0f}; Liberty's "
        f"own limits apply where they are tighter. The timer's slew report gives the pin of least slack and "
        f"every pin over its limit, so a worst slew is known only where some pin is over. The pins over their "
        f"limit in {tag} are counted in the table below, with a pin counted as on a clock net where its "
        f"limit is the clock limit.")
    add("")
    rows = []
    for mode in MODES:
        for corner, _ in CORNERS:
            report = data["slew"][mode, corner]
            data_rows = [row for row in report["violators"] if row["limit"] == limits["data"]]
            clock_rows = [row for row in report["violators"] if row["limit"] == limits["clock"]]
            other_rows = [row for row in report["violators"] if row["limit"] not in (limits["data"], limits["clock"])]
            worst_data = f"{max(row['value'] for row in data_rows):.3f} ns" if data_rows else "none over"
            least = report["least"]
            rows.append([mode, corner, str(len(data_rows)), worst_data, str(len(clock_rows)), str(len(other_rows)),
                         f"``{least['pin']}`` {least['value']:.3f} / {least['limit']:.3f} ns"])
    add(table(["Mode", "Corner", f"Data over {limits['data']:.1f} ns", "Worst data slew",
               f"Clock over {limits['clock']:.1f} ns", "Over a Liberty limit", "Least slack: slew / limit"], rows))
    add("")
    typical = data["clock"]["typ"]
    pin_slew = max(max(clock["slew"] for clock in typical["clocks"].values()), typical["gates"]["slew"])
    add(f"At the typical corner the worst slew at a clock pin of a register, SRAM or clock gate is "
        f"{pin_slew * 1000:.0f} ps, against the limit of {typical['limits']['slew'] * 1000:.0f} ps (section 4).")
    add("")
    add(f"The capacitance and fanout reports of {tag} are summed up in the table below. The timer counts "
        f"antenna diodes into the fanout, which the sign-off check leaves out.")
    add("")
    rows = []
    for mode in MODES:
        for corner, _ in CORNERS:
            capacitance = data["capacitance"][mode, corner]
            fanout = data["fanout"][mode, corner]
            least = capacitance["least"]
            top = fanout["least"]
            rows.append([mode, corner, str(len(capacitance["violators"])),
                         f"``{least['pin']}`` {least['value']:.1f} / {least['limit']:.0f} fF",
                         str(len(fanout["violators"])), f"``{top['pin']}`` {top['value']:.0f} / {top['limit']:.0f}"])
    add(table(["Mode", "Corner", "Capacitance over", "Least slack: load / limit", "Fanout over",
               "Least slack: fanout / limit"], rows))
    add("")

    # Clocks
    add(heading("4 Clocks", "="))
    add("")
    clock_pins = data["registers"]["func", "typ"]
    macro_pins = sum(1 for register in clock_pins if register["clocked"] and register["macro"])
    first = data["clock"]["slow"]
    add(f"The clock reports time the functional constraints on the layout ``{first['stage']}`` with "
        f"parasitics {first['parasitics']}, one corner a session, with the late derates of section 2.1. "
        f"Arrivals are late rising-edge arrivals from the clock port, over every clocked pin, "
        f"{macro_pins} SRAM clock pins among them, and the insertion delay is the latest. The figures of "
        f"{tag} are listed in the table below.")
    add("")
    rows = []
    for corner, _ in CORNERS:
        report = data["clock"][corner]
        for clock, item in sorted(report["clocks"].items()):
            rows.append([corner, f"``{clock}``", f"{item['pins']:,}", f"{item['earliest']:.3f}", f"{item['latest']:.3f}",
                         f"{item['skew']:.3f}"])
    add(table(["Corner", "Clock", "Pins", "Earliest (ns)", "Insertion (ns)", "Skew (ns)"], rows))
    add("")
    clocks = sorted(first["clocks"])
    add(f"The worst slew at the clock pins of each clock, and at those of the {first['gates']['count']} clock "
        f"gates, which are no sinks of the tree, is listed in the table below for {tag}.")
    add("")
    rows = []
    for corner, _ in CORNERS:
        report = data["clock"][corner]
        rows.append([corner] + [f"{report['clocks'][clock]['slew'] * 1000:.0f}" for clock in clocks]
                    + [f"{report['gates']['slew'] * 1000:.0f}"])
    add(table(["Corner"] + [f"``{clock}`` (ps)" for clock in clocks] + ["Clock gates (ps)"], rows))
    add("")
    limits = first["limits"]
    failed = [corner for corner, _ in CORNERS if data["clock"][corner]["verdict"] != "PASS"]
    verdict = (f"The report fails at the {' and '.join(failed)} corner." if failed
               else "Every corner's report passes.")
    add(f"The limits are a skew of {limits['skew']:g} ns and an insertion delay of {limits['insertion']:g} ns at "
        f"every corner, and a clock-pin slew of {limits['slew'] * 1000:.0f} ps at the typical corner. {verdict}")
    add("")
    add(f"The design review (DR-5, DR-14) planned each SRAM's clock up to {limits['lead']:g} ns ahead of its read "
        f"registers, for the setup of every ``A_DOUT`` path and the setup and hold at every SRAM input. The clock "
        f"report judges those three slacks, at least {limits['sram_slack']:g} ns for each SRAM at each corner. The "
        f"range of the lead and the worst slacks over the {len(first['srams'])} SRAMs in {tag} are listed in the "
        f"table below.")
    add("")
    rows = []
    for corner, _ in CORNERS:
        srams = data["clock"][corner]["srams"].values()
        rows.append([corner, f"{min(item[2] for item in srams):+.3f}", f"{max(item[3] for item in srams):+.3f}",
                     f"{min(item[4] for item in srams):+.3f}", f"{min(item[5] for item in srams):+.3f}",
                     f"{min(item[6] for item in srams):+.3f}"])
    add(table(["Corner", "Least lead (ns)", "Greatest lead (ns)", "Read setup (ns)", "Input setup (ns)",
               "Input hold (ns)"], rows))
    add("")
    departed = sorted({name for corner, _ in CORNERS for name in data["clock"][corner]["departures"]})
    if departed:
        add(f"A lead over the planned {limits['lead']:g} ns is a departure from the plan, which the slacks "
            f"above judge: {', '.join(f'``{name}``' for name in departed)}.")
        add("")
    route = data["clock_route"]
    if route["verdict"] == "PASS":
        add(f"The clock-route check passes on the {route['nets']} clock nets above the leaf buffers.")
    else:
        count, length = route["off_layer"]
        add(f"The clock-route check fails on the {route['nets']} clock nets above the leaf buffers, with "
            f"{route['faults']} faults: {count} Metal2 and Metal3 wires outside the pin-access "
            f"stubs ({length:,.1f} um), and {route['spacing']} Metal4 and Metal5 shapes closer than twice the "
            f"minimum spacing to another net ({route['shorts']} of them shorts).")
    add("")

    # Power and IR
    add(heading("5 Power and static IR drop", "="))
    add("")
    power = data["power"]
    add(f"The workload is the bench's ``test={power['test']}``, run on the final netlist with "
        f"``{power['clock']}`` at {power['period']:g} ns, where it sustains {power['msample']:g} Msample/s. "
        f"Its activity, with the {power['corner']} corner's Liberty and extracted parasitics in the "
        f"{power['mode']} mode, gives the power of {tag} listed in the table below. "
        f"{power['pins'] - power['unannotated']:,} of {power['pins']:,} pins carry activity from the workload.")
    add("")
    add(table(["Component", "Power (mW)"], [
        ["Internal", f"{power['internal'] * 1e3:.2f}"],
        ["Switching", f"{power['switching'] * 1e3:.2f}"],
        ["Leakage", f"{power['leakage'] * 1e3:.3f}"],
        ["Total", f"{power['total'] * 1e3:.2f}"],
    ]))
    add("")
    plan = data["feed_plan"]
    add(f"The static drop is solved with each rail fed only where its TopMetal1 straps cross the assumed "
        f"chip TopMetal2 grid: {plan['width']} um straps, VDD at {plan['VDD']} um and VSS at {plan['VSS']} um from "
        f"the south edge, repeated every {plan['pitch']} um (sign-off power table, generated by "
        f"``flow/scripts/power_sources.tcl``). The feed points are listed in the table below.")
    add("")
    rows = [[rail, str(plan["points"][rail][2]), str(plan["points"][rail][3]), str(plan["points"][rail][0])]
            for rail in RAILS]
    add(table(["Rail", "TopMetal1 straps", "TopMetal2 lines", "Feed points"], rows))
    add("")
    supply = data["ir"]["VDD"]["supply"]
    add(f"The drop of {tag} at that power is listed in the table below, against {data['ir_limit_pct']:g}% of "
        f"the {supply:g} V supply ({supply * data['ir_limit_pct'] * 10:.0f} mV).")
    add("")
    rows = []
    for rail in RAILS:
        item = data["ir"][rail]
        voltage, instance, x, y = item["worst"]
        rows.append([rail, f"{item['drop'] * 1e3:.3f}", f"{item['drop'] / supply * 100:.3f}",
                     f"``{instance}`` at ({x:,.2f}, {y:,.2f})"])
    add(table(["Rail", "Worst drop (mV)", "Drop (%)", "Worst pin, x and y (um)"], rows))
    add("")
    return "\n".join(out)


# ----------------------------------------------------------------------------
# Excerpts
# ----------------------------------------------------------------------------

def excerpt_lines(path, pick):
    lines = read_text(path, empty_ok=True).splitlines()
    chosen = pick(lines)
    if not chosen:
        raise Missing(f"{path}: nothing to quote")
    return [f"== {path}"] + chosen + [""]


def write_excerpts(folder, reports, run, commit):
    out = [f"Report excerpts of run {run} (commit {commit}), written by scripts/results.py", ""]

    def worst_slacks(role, shown=3):
        def pick(lines):
            rows = [line for line in lines if line.startswith(f"slack\t") and line.split("\t")[2] == role]
            return sorted(rows, key=lambda line: float(line.split("\t")[4]))[:shown]
        return pick

    def section(title):
        def pick(lines):
            found = [index for index, line in enumerate(lines) if line.startswith(title)]
            return lines[found[0]:found[0] + 10] if found else []
        return pick

    for mode in MODES:
        where = folder / "timing" / mode / "slow_1p08V_125C"
        out += excerpt_lines(where / "sta.tsv", worst_slacks("setup"))
        out += excerpt_lines(where / "sta.tsv", worst_slacks("hold"))
    out += excerpt_lines(folder / "timing" / "func" / "fast_1p32V_m40C" / "sta.tsv", worst_slacks("hold"))
    out += excerpt_lines(folder / "timing" / "func" / "slow_1p08V_125C" / "effective.sdc",
                         lambda lines: [line for line in lines if line.startswith(("set_timing_derate",
                                                                                   "set_clock_uncertainty"))])
    out += excerpt_lines(folder / "timing" / "func" / "slow_1p08V_125C" / "max_slew.rpt", lambda lines: lines[:12])
    out += excerpt_lines(folder / "timing" / "func" / "slow_1p08V_125C" / "max_capacitance.rpt",
                         lambda lines: lines[:5])
    out += excerpt_lines(folder / "timing" / "func" / "slow_1p08V_125C" / "max_fanout.rpt", lambda lines: lines[:12])
    for corner, _ in CORNERS:
        out += excerpt_lines(reports / f"clock_{corner}.rpt", lambda lines: lines[:8])
    out += excerpt_lines(reports / "6_final.clock_route.rpt",
                         lambda lines: [line for line in lines
                                                if re.match(r"^(\d+ clock nets|\d+ spacing faults|PASS|FAIL|all )", line)])
    out += excerpt_lines(folder / "activity" / "run.log", lambda lines: lines[:5])
    for rail in RAILS:
        out += excerpt_lines(folder / "ir" / f"{rail}.log", section("########## IR report"))
    return "\n".join(out)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def write_file(path, text):
    path.parent.mkdir(parents=True, exist_ok=True)
    scratch = path.with_name(path.name + ".new")
    scratch.write_text(text)
    scratch.replace(path)


def main():
    parser = argparse.ArgumentParser(description="Write the sign-off results document of one run.")
    parser.add_argument("--run", required=True, help="run name, for example signoff-3")
    parser.add_argument("--commit", required=True, help="commit of the layout")
    parser.add_argument("--signoff", type=Path, default=Path("build/signoff/prml_adapt"))
    parser.add_argument("--reports", type=Path, default=Path("build/prml_adapt/reports"))
    parser.add_argument("--limits", type=Path, default=ROOT / "signoff" / "prml_adapt.limits.toml")
    parser.add_argument("--feed-points", type=Path, default=ROOT / "signoff" / "prml_adapt.power.toml")
    parser.add_argument("--output", type=Path, default=ROOT / "doc" / "results.rst")
    parser.add_argument("--excerpts", type=Path, help="default runs/RUN-excerpts.txt")
    parser.add_argument("--require-verdict", action="store_true", help="fail when the run has no report.json")
    arguments = parser.parse_args()

    if not re.fullmatch(r"[0-9a-f]{7,40}", arguments.commit):
        print(f"results: '{arguments.commit}' is not a commit hash", file=sys.stderr)
        return 1
    excerpts = arguments.excerpts or ROOT / "runs" / f"{arguments.run}-excerpts.txt"

    # Everything is read before anything is written, so a failure leaves no partial output
    try:
        data = gather(arguments.signoff, arguments.reports, arguments.limits, arguments.feed_points,
                      arguments.require_verdict)
        document = write_document(data, arguments.run, arguments.commit, arguments.signoff, arguments.reports)
        quoted = write_excerpts(arguments.signoff, arguments.reports, arguments.run, arguments.commit)
    except Missing as error:
        print(f"results: {error}", file=sys.stderr)
        print("results: nothing written", file=sys.stderr)
        return 1

    write_file(arguments.output, document)
    write_file(excerpts, quoted)
    print(f"results: wrote {arguments.output} and {excerpts}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
