#!/usr/bin/env python3
# ============================================================================
# plant_faults.py : bad inputs that each layout check must reject
# ============================================================================

# Each fault goes into a scratch copy under BUILD/faults, never into the
# flow's own results, and its check must fail with its own message.

import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
SCRIPTS = ROOT / "flow" / "scripts"
BUILD = Path(os.environ["BUILD"]).resolve()
FAULTS = BUILD / "faults"
OPENROAD = os.environ.get("OPENROAD", "openroad")
PYTHON = sys.executable

EMPTY_MATCH = re.compile(r"\[WARNING STA-[0-9]+\] .* not found")


def scratch(name):
    folder = FAULTS / name
    shutil.rmtree(folder, ignore_errors=True)
    (folder / "reports").mkdir(parents=True)
    return folder


def openroad(folder, script, sdc=None):
    environment = dict(os.environ, BUILD=str(folder))
    if sdc:
        environment["SDC_FUNC"] = str(sdc)
    result = subprocess.run([OPENROAD, "-no_init", "-exit", "-threads", os.environ.get("THREADS", "4"), str(script)],
                            env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    (folder / "openroad.log").write_text(result.stdout)
    return result.returncode, result.stdout


# ----------------------------------------------------------------------------
# Faults in the constraints, caught at the floorplan
# ----------------------------------------------------------------------------

def constraints_copy(folder, edit):
    # The mode file and the files it sources beside it
    source = (ROOT / os.environ["SDC_FUNC"]).resolve()
    changed = False
    for sdc in source.parent.glob("*.sdc"):
        text = sdc.read_text()
        edited = edit(text, sdc == source)
        (folder / sdc.name).write_text(edited)
        changed |= edited != text
    assert changed, "the fault changed no constraint"
    return folder / source.name


def unconstrained_endpoint():
    folder = scratch("unconstrained_endpoint")
    shutil.copy(BUILD / "1_synth.v", folder)

    def edit(text, mode_file):
        # The detector outputs lose their output delays
        return re.sub(r"^set_output_delay .*det.*\n", "", text, flags=re.M)

    code, log = openroad(folder, SCRIPTS / "floorplan.tcl", constraints_copy(folder, edit))
    return code != 0 and "unconstrained endpoints" in log, "floorplan stops on unconstrained endpoints"


def empty_match():
    folder = scratch("empty_match")
    shutil.copy(BUILD / "1_synth.v", folder)

    def edit(text, mode_file):
        return text + "\nset_false_path -from [get_ports fe_sampel]\n" if mode_file else text

    code, log = openroad(folder, SCRIPTS / "floorplan.tcl", constraints_copy(folder, edit))
    # The stage's log scan, as the Makefile runs it
    return bool(EMPTY_MATCH.search(log)), "log scan finds an SDC command that matches nothing"


# ----------------------------------------------------------------------------
# Faults in the database, caught by the stage checks
# ----------------------------------------------------------------------------

def macro_check(name, edit_tcl, message):
    folder = scratch(name)
    shutil.copy(BUILD / "2_floorplan.odb", folder)
    script = folder / "plant.tcl"
    script.write_text(f"""set input 2_floorplan.odb
source {SCRIPTS}/common.tcl
source {SCRIPTS}/checks.tcl
set block [ord::get_db_block]
{edit_tcl}
check_macros $sram_names
""")
    code, log = openroad(folder, script)
    return code != 0 and message in log, f"check_macros stops on {message}"


def macro_off_grid():
    return macro_check("macro_off_grid", """
set inst [$block findInst u_delay_line.u_raw_sram.u_macro]
set location [$inst getLocation]
$inst setPlacementStatus PLACED
$inst setLocation [expr {[lindex $location 0] + 100}] [lindex $location 1]
$inst setPlacementStatus FIRM
""", "off the placement grid")


def macro_overlap():
    return macro_check("macro_overlap", """
set lower [$block findInst u_learner_0.u_bank_0.u_macro]
set upper [$block findInst u_learner_0.u_bank_1.u_macro]
$upper setPlacementStatus PLACED
$upper setLocation [lindex [$lower getLocation] 0] [expr {[lindex [$lower getLocation] 1] + 3780 * 30}]
$upper setPlacementStatus FIRM
""", "overlaps")


def supply_pin_unconnected():
    folder = scratch("supply_pin_unconnected")
    shutil.copy(BUILD / "2_floorplan.odb", folder)
    for script in SCRIPTS.glob("*.tcl"):
        shutil.copy(script, folder / script.name)
    pdn = folder / "pdn.tcl"
    text = pdn.read_text()
    edited = re.sub(r"^add_global_connection .*VDDARRAY.*\n", "", text, flags=re.M)
    assert edited != text, "no VDDARRAY connection to remove"
    pdn.write_text(edited)
    code, log = openroad(folder, pdn)
    return code != 0 and "supply pins not on a supply net" in log, "pdn stops on an unconnected VDDARRAY! pin"


def netlist_check(name, stage, edit_tcl, check, message):
    folder = scratch(name)
    shutil.copy(BUILD / f"{stage}.odb", folder)
    script = folder / "plant.tcl"
    script.write_text(f"""set input {stage}.odb
source {SCRIPTS}/common.tcl
source {SCRIPTS}/checks.tcl
set block [ord::get_db_block]
{edit_tcl}
{check}
""")
    code, log = openroad(folder, script)
    return code != 0 and message in log, f"{check} stops on {message}"


def idle_buffer():
    return netlist_check("idle_buffer", "2_floorplan", """
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] planted_idle_buffer]
[$buffer findITerm A] connect [[$block findBTerm clk_chan] getNet]
[$buffer findITerm X] connect [odb::dbNet_create $block planted_idle_net]
""", "check_idle_buffers", "buffers or inverters drive nothing")


def port_without_buffer():
    # The output port moves from its buffer's output to the buffer's input
    return netlist_check("port_without_buffer", "4_scan", """
set port [$block findBTerm det_level_valid]
set buffer [[lindex [[$port getNet] getITerms] 0] getInst]
$port disconnect
$port connect [[$buffer findITerm A] getNet]
""", "check_port_buffers", "ports without a buffer of their own")


def input_without_diode():
    return netlist_check("input_without_diode", "4_scan", """
set diode [$block findInst [port_diode_name ctl_in_valid]]
$diode setDoNotTouch 0
odb::dbInst_destroy $diode
""", "check_port_buffers", "ctl_in_valid has no antenna diode of its own")


def spare_check(name, edit_tcl, message):
    return netlist_check(name, "4_scan", edit_tcl, f"check_spares {BUILD}/reports/4_scan.spares.tsv", message)


def spare_moved():
    return spare_check("spare_moved", """
set inst [$block findInst spare_3_mux2_1_0]
$inst setDoNotTouch 0
$inst setPlacementStatus PLACED
$inst setLocation [expr {[lindex [$inst getLocation] 0] + 4800}] [lindex [$inst getLocation] 1]
$inst setDoNotTouch 1
""", "spare_3_mux2_1_0 moved")


def spare_used():
    # A repair that took a spare buffer onto a logic net
    return spare_check("spare_used", """
set buffer [$block findInst spare_5_buf_2_1]
set port_buffer [[lindex [[[$block findBTerm det_level_valid] getNet] getITerms] 0] getInst]
[$port_buffer findITerm A] disconnect
[$port_buffer findITerm A] connect [odb::dbNet_create $block planted_spare_output]
$buffer setDoNotTouch 0
[$buffer findITerm X] connect [[$port_buffer findITerm A] getNet]
$buffer setDoNotTouch 1
""", "spare_5_buf_2_1/X drives")


def spare_resized():
    return spare_check("spare_resized", """
set inst [$block findInst spare_0_nand2_1_1]
$inst setDoNotTouch 0
$inst swapMaster [[ord::get_db] findMaster sg13g2_nand2_2]
$inst setDoNotTouch 1
""", "spare_0_nand2_1_1 is now sg13g2_nand2_2")


def spare_column_missing():
    return netlist_check("spare_column_missing", "4_scan", """
foreach inst [$block getInsts] {
  if {[regexp {^spare_1[5-7]_} [$inst getName]]} {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 0 }
    }
    odb::dbInst_destroy $inst
  }
}
""", f"report_spares {BUILD}/faults/spare_column_missing/spares.rpt 320", "from the nearest whole spare group")


def spare_column_in_service():
    # A spare inverter of each group in one column drives a logic cell, so
    # those groups no longer count as whole
    return netlist_check("spare_column_in_service", "4_scan", """
set inverter [[ord::get_db] findMaster sg13g2_inv_1]
foreach inst [$block getInsts] {
  if {[regexp {^spare_1[5-7]_inv_2_0$} [$inst getName]]} {
    $inst setDoNotTouch 0
    set net [odb::dbNet_create $block planted_[$inst getName]]
    [$inst findITerm Y] connect $net
    [[odb::dbInst_create $block $inverter planted_load_[$inst getName]] findITerm A] connect $net
  }
}
""", f"report_spares {BUILD}/faults/spare_column_in_service/spares.rpt 320", "from the nearest whole spare group")


# ----------------------------------------------------------------------------
# Faults in the placement facts, caught by check_floorplan.py
# ----------------------------------------------------------------------------

def facts_check(name, edit, message, *options, stage="4_place"):
    folder = scratch(name)
    facts = {file: json.loads((BUILD / "reports" / f"{file}.json").read_text()) for file in ("2_floorplan", "4_place")}
    edit(facts[stage])
    (folder / "reports").mkdir(parents=True, exist_ok=True)
    for file, content in facts.items():
        (folder / "reports" / f"{file}.json").write_text(json.dumps(content))
    result = subprocess.run([PYTHON, str(ROOT / "scripts" / "check_floorplan.py"),
                             str(folder / "reports" / "2_floorplan.json"), str(folder / "reports" / "4_place.json"),
                             *options],
                            capture_output=True, text=True)
    (folder / "check_floorplan.log").write_text(result.stdout + result.stderr)
    failed = [line for line in result.stdout.splitlines() if line.startswith("FAIL")]
    return result.returncode != 0 and any(message in line for line in failed), f"check_floorplan.py: {message}"


def macro(facts, name):
    return next(entry for entry in facts["macros"] if entry["name"] == name)


def pin(facts, name):
    return next(entry for entry in facts["pins"] if entry["name"] == name)


def wider_die(facts):
    facts["die"][2] += 0.48


def flipped_sram(facts):
    macro(facts, "u_learner_2.u_bank_1.u_macro")["orient"] = "MX"


def pin_on_wrong_edge(facts):
    die = facts["die"]
    box = pin(facts, "det_level_valid")["box"]
    pin(facts, "det_level_valid")["box"] = [box[0], die[3] - 0.72, box[2], die[3]]


def pin_on_metal1(facts):
    pin(facts, "ctl_in_valid")["layer"] = "Metal1"


def cell_in_halo(facts):
    box = macro(facts, "u_delay_line.u_eq_sram.u_macro")["box"]
    facts["placed_cells"].append([box[0] + 20, box[3] + 1, box[0] + 23, box[3] + 4.78])


def unbalanced_chains(facts):
    facts["scan"]["chains"] = [
        {"scan_in": f"scan_in[{index}]", "scan_out": f"scan_out[{index}]", "length": length,
         "clocks": ["clk_ctrl" if index == 7 else "clk_chan"], "last": f"u_flop_{index}"}
        for index, length in enumerate([300, 300, 300, 300, 300, 300, 280, 120])]


def chain_on_synchronizer(facts):
    unbalanced_chains(facts)
    facts["scan"]["chains"][6]["length"] = 300
    facts["scan"]["chains"][3]["last"] = "u_register_crossing.u_request_sync.stage1[0]"


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

FAULT_LIST = [
    unconstrained_endpoint,
    empty_match,
    macro_off_grid,
    macro_overlap,
    supply_pin_unconnected,
    idle_buffer,
    port_without_buffer,
    input_without_diode,
    spare_moved,
    spare_used,
    spare_resized,
    spare_column_missing,
    spare_column_in_service,
    lambda: facts_check("wider_die", wider_die, "release 1.1's outline", stage="2_floorplan"),
    lambda: facts_check("flipped_sram", flipped_sram, "u_learner_2.u_bank_1.u_macro in R0"),
    lambda: facts_check("pin_on_wrong_edge", pin_on_wrong_edge, "det_.* on the south edge"),
    lambda: facts_check("pin_on_metal1", pin_on_metal1, "signal pins on Metal2 to Metal5"),
    lambda: facts_check("cell_in_halo", cell_in_halo, "keep-out of u_delay_line.u_eq_sram.u_macro"),
    lambda: facts_check("unbalanced_chains", unbalanced_chains, "clk_chan chains balanced", "--chains"),
    lambda: facts_check("chain_on_synchronizer", chain_on_synchronizer, "chain 3 does not end on a synchronizer"),
]


def main():
    passed = failed = 0
    for fault in FAULT_LIST:
        caught, text = fault()
        print(f"{'caught' if caught else 'MISSED'}: {text}")
        passed += caught
        failed += not caught
    print(f"faults: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
