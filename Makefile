# ============================================================================
# Makefile : prml_adapt implementation flow
# ============================================================================

DESIGN   := prml_adapt
BUILD    ?= build/$(DESIGN)
KIT      ?= build/kit
THREADS  ?= 4

OPENROAD ?= openroad
YOSYS    ?= yosys
PYTHON   ?= python3

SCRIPTS  := flow/scripts
STAMPS    = $(BUILD)/stamps
LOGS      = $(BUILD)/logs
REPORTS   = $(BUILD)/reports

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -ec

.DELETE_ON_ERROR:
.PHONY: all kit synth floorplan pdn place ci-flow check-floorplan ci-faults FORCE

all: place

# ----------------------------------------------------------------------------
# Views and constraints
# ----------------------------------------------------------------------------

PLATFORM     := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_MASTER  := RM_IHPSG13_2P_256x32_c2_bm_bist
SRAM_VIEWS   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(SRAM_MASTER).lef \
                $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(SRAM_MASTER)_slow_1p08V_125C.lib

KIT_LIBS     := $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,$(KIT)/sg13g2_stdcell_$(corner).lib)
KIT_VIEWS    := $(KIT_LIBS) $(KIT)/sg13g2_tech.lef

export DESIGN BUILD THREADS
export KIT_DIR      := $(KIT)
export SYNTH_DIR    := $(BUILD)
export KIT_TECH_LEF := $(KIT)/sg13g2_tech.lef
export KIT_CELL_LEF := $(PLATFORM)/lef/sg13g2_stdcell.lef
export KIT_SLOW_LIB := $(KIT)/sg13g2_stdcell_slow_1p08V_125C.lib
# The flow closes the layout at the 150 MHz grade
export SDC_FUNC     := constraints/$(DESIGN)_150_func.sdc
export SIGNOFF_ROLE := slow

# Grade that the clock report, the interface check and the fill timing
# judge: 150 (configuration prml_adapt_150) or 140 (prml_adapt)
GRADE      ?= 150
GRADE_TAG  := $(if $(filter 150,$(GRADE)),_150,$(if $(filter 140,$(GRADE)),,$(error GRADE is 140 or 150, not $(GRADE))))
GRADE_NAME := $(DESIGN)$(GRADE_TAG)
GRADE_SDC  := constraints/$(GRADE_NAME)_func.sdc

SDC_FILES    := $(sort $(wildcard constraints/*.sdc)) /opt/signoff/sdc.tcl
STAGE_VIEWS  := $(KIT_TECH_LEF) $(KIT_CELL_LEF) $(KIT_SLOW_LIB) $(SRAM_VIEWS) $(SDC_FILES)

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stage reruns when the digest of its inputs, tool and settings changes,
# not when a fresh checkout only renews the files' dates. The stamp is
# rewritten only when its text differs, so its date marks the last change.
OPENROAD_VERSION := $(shell $(OPENROAD) -version 2>/dev/null | tail -1)
YOSYS_VERSION    := $(shell $(YOSYS) -V 2>/dev/null)

define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "$(1)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

# SDC commands whose objects match nothing, as OpenSTA reports them
EMPTY_MATCH := \[WARNING STA-[0-9]+\] .* not found

define openroad_stage
	@mkdir -p $(LOGS)
	@echo "$(1): openroad, $(THREADS) threads, log $(LOGS)/$(1).log"
	@start=$$(date +%s); \
	$(3) $(OPENROAD) -no_init -exit -threads $(THREADS) $(SCRIPTS)/$(2) > $(LOGS)/$(1).log 2>&1 \
	  || { tail -20 $(LOGS)/$(1).log; echo "$(1): openroad failed"; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s $(THREADS) threads" >> $(LOGS)/times.txt
	@if grep -E '$(EMPTY_MATCH)' $(LOGS)/$(1).log; then \
	  echo "$(1): an SDC command matches nothing"; rm -f $@; exit 1; fi
endef

# ----------------------------------------------------------------------------
# Kit copies
# ----------------------------------------------------------------------------

kit: $(KIT_VIEWS)

$(KIT)/kit.sum: flow/kit/tighten.py $(wildcard $(PLATFORM)/lib/sg13g2_stdcell_*.lib) \
                $(PLATFORM)/lef/sg13g2_tech.lef FORCE
	$(call stamp,$(PLATFORM))

# tighten.py writes to build/kit below the folder it runs in
$(KIT_VIEWS) &: $(KIT)/kit.sum
	cd $(abspath $(KIT)/../..) && $(PYTHON) $(CURDIR)/flow/kit/tighten.py
	@touch $(KIT_VIEWS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: $(BUILD)/1_synth.v

RTL := $(sort $(wildcard rtl/*.sv))

$(STAMPS)/synth.sum: $(RTL) $(SCRIPTS)/synth.tcl $(KIT_LIBS) $(SRAM_VIEWS) FORCE
	$(call stamp,$(YOSYS_VERSION))

$(BUILD)/1_synth.v: $(STAMPS)/synth.sum
	@mkdir -p $(LOGS)
	@start=$$(date +%s); \
	RTL_FILES="$(RTL)" $(YOSYS) -q -l $(LOGS)/1_synth.log -c $(SCRIPTS)/synth.tcl; \
	echo "synth $$(( $$(date +%s) - start )) s 1 thread" >> $(LOGS)/times.txt

# ----------------------------------------------------------------------------
# Floorplan, power grid, placement
# ----------------------------------------------------------------------------

floorplan: $(BUILD)/2_floorplan.odb
pdn:       $(BUILD)/3_pdn.odb
place:     $(BUILD)/4_place.odb

COMMON_TCL := $(SCRIPTS)/common.tcl $(SCRIPTS)/checks.tcl

$(STAMPS)/floorplan.sum: $(BUILD)/1_synth.v $(SCRIPTS)/floorplan.tcl $(COMMON_TCL) $(STAGE_VIEWS) FORCE
	$(call stamp,$(OPENROAD_VERSION))

$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan.sum
	$(call openroad_stage,2_floorplan,floorplan.tcl)

$(STAMPS)/pdn.sum: $(BUILD)/2_floorplan.odb $(SCRIPTS)/pdn.tcl $(COMMON_TCL) $(STAGE_VIEWS) FORCE
	$(call stamp,$(OPENROAD_VERSION))

$(BUILD)/3_pdn.odb: $(STAMPS)/pdn.sum
	$(call openroad_stage,3_pdn,pdn.tcl)

$(STAMPS)/place.sum: $(BUILD)/3_pdn.odb $(SCRIPTS)/place.tcl $(SCRIPTS)/congestion.tcl $(SCRIPTS)/place_image.py \
                     $(COMMON_TCL) $(STAGE_VIEWS) FORCE
	$(call stamp,$(OPENROAD_VERSION))

$(BUILD)/4_place.odb: $(STAMPS)/place.sum
	$(call openroad_stage,4_place,place.tcl)
	$(call openroad_stage,4_place_congestion,congestion.tcl)
	klayout -zz -r $(SCRIPTS)/place_image.py -rd layout_def=$(BUILD)/4_place.def -rd png=$(REPORTS)/4_place.png \
	  -rd lefs="$(KIT_TECH_LEF) $(KIT_CELL_LEF) $(word 1,$(SRAM_VIEWS))"

# Later stages follow the same pattern: cts (5_cts.odb), route (6_route.odb),
# eco (6_eco.odb) and finish (6_final.odb, 6_final.gds).

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

.PHONY: scan check-chains

scan: $(BUILD)/4_scan.odb

SCAN_CHAINS := $(REPORTS)/4_scan.chains.json

$(STAMPS)/scan.sum: $(BUILD)/4_place.odb $(SCRIPTS)/scan.tcl $(COMMON_TCL) $(STAGE_VIEWS) FORCE
	$(call stamp,$(OPENROAD_VERSION))

$(BUILD)/4_scan.odb $(BUILD)/4_scan.v $(SCAN_CHAINS) &: $(STAMPS)/scan.sum
	$(call openroad_stage,4_scan,scan.tcl)

check-chains: $(BUILD)/4_scan.odb
	$(PYTHON) scripts/check_floorplan.py $(REPORTS)/2_floorplan.json $(REPORTS)/4_place.json --chains $(SCAN_CHAINS)

# ----------------------------------------------------------------------------
# Netlist simulation
# ----------------------------------------------------------------------------

.PHONY: scan-sim xcheck netlist-faults

# Either check takes the final netlist too, for example
# make scan-sim SCAN_NETLIST=$(BUILD)/6_final.v
SCAN_NETLIST   ?= $(BUILD)/4_scan.v
XCHECK_NETLIST ?= $(BUILD)/1_synth.v

scan-sim: $(SCAN_NETLIST) $(BUILD)/4_scan.odb
	$(PYTHON) scripts/scan_shift_sim.py $(SCAN_NETLIST) $(SCAN_CHAINS) --work $(BUILD)/scan_sim

xcheck: $(XCHECK_NETLIST)
	$(PYTHON) scripts/xcheck_sim.py $(XCHECK_NETLIST) --work $(BUILD)/xcheck

# Each simulation check seen to fail once, on a planted netlist fault
netlist-faults: $(BUILD)/4_scan.odb $(BUILD)/1_synth.v
	$(PYTHON) tests/cases/netlist/plant_faults.py

# ----------------------------------------------------------------------------
# Clock tree, routing and finish
# ----------------------------------------------------------------------------

.PHONY: cts route eco fix finish clock-report clock-report-faults clock-route-check clock-route-faults

cts:    $(BUILD)/5_cts.odb
route:  $(BUILD)/6_route.odb
eco:    $(BUILD)/6_eco.odb
fix:    $(BUILD)/6_fix.odb
finish: $(BUILD)/6_final.gds

# The layout that the checks and views take
FINAL ?= 6_final
.PHONY: final
final: $(BUILD)/$(FINAL).gds

# Every stage after the tree times the fast corner beside the slow one
SRAM_LIB     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(SRAM_MASTER)
FAST_VIEWS   := $(KIT)/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_LIB)_fast_1p32V_m55C.lib
TYP_VIEWS    := $(KIT)/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_LIB)_typ_1p20V_25C.lib
TREE_TCL     := $(COMMON_TCL) $(SCRIPTS)/corners.tcl
RCX_RULES    := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
CELL_GDS     := $(PLATFORM)/gds/sg13g2_stdcell.gds \
                $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(SRAM_MASTER).gds

ROUTING_TCL  := $(SCRIPTS)/routing.tcl

# Detailed routing alone runs wider
ROUTE_THREADS ?= 8
export ROUTE_THREADS

$(STAMPS)/cts.sum: $(BUILD)/4_scan.odb $(SCRIPTS)/cts.tcl $(TREE_TCL) $(PLATFORM)/setRC.tcl $(STAGE_VIEWS) $(FAST_VIEWS) FORCE
	$(call stamp,$(OPENROAD_VERSION))

$(BUILD)/5_cts.odb: $(STAMPS)/cts.sum
	$(call openroad_stage,5_cts,cts.tcl)

$(STAMPS)/route.sum: $(BUILD)/5_cts.odb $(SCRIPTS)/route.tcl $(ROUTING_TCL) $(TREE_TCL) $(PLATFORM)/setRC.tcl $(STAGE_VIEWS) $(FAST_VIEWS) FORCE
	$(call stamp,$(OPENROAD_VERSION) $(ROUTE_THREADS))

$(BUILD)/6_route.odb: $(STAMPS)/route.sum
	$(call openroad_stage,6_route,route.tcl)
	@echo "6_route detailed routing at $(ROUTE_THREADS) threads" >> $(LOGS)/times.txt

# Clock skew, slew, setup and hold repaired on the extracted layout. The
# clock nets above the leaves are then routed alone on Metal4 and Metal5
# and held as special nets while the rest is routed, and the DEF with both
# spliced is read back as 6_eco.odb.
CLOCK_HOLD := $(SCRIPTS)/clock_hold.tcl $(addprefix scripts/,def_special.py def_wiring.py clock_route_check.py)
ECO_FILES  := $(addprefix $(BUILD)/6_eco,_clocks.def _held_nets.txt _held.def _held_routed.def _spliced.def)

$(STAMPS)/eco.sum: $(BUILD)/6_route.odb $(SCRIPTS)/eco.tcl $(CLOCK_HOLD) $(ROUTING_TCL) $(TREE_TCL) $(PLATFORM)/setRC.tcl \
                   $(STAGE_VIEWS) $(FAST_VIEWS) $(RCX_RULES) FORCE
	$(call stamp,$(OPENROAD_VERSION) $(ROUTE_THREADS))

$(BUILD)/6_eco.odb: $(STAMPS)/eco.sum
	@rm -f $(ECO_FILES) $(BUILD)/6_eco_repaired.odb
	$(call openroad_stage,6_eco,eco.tcl)
	$(call openroad_stage,6_eco_clocks,clock_hold.tcl,CLOCK_HOLD_STAGE=6_eco CLOCK_HOLD_STEP=clocks)
	$(PYTHON) scripts/def_special.py special $(BUILD)/6_eco_clocks.def $(BUILD)/6_eco_held_nets.txt $(KIT_TECH_LEF) \
	  $(BUILD)/6_eco_held.def
	$(call openroad_stage,6_eco_route,clock_hold.tcl,CLOCK_HOLD_STAGE=6_eco CLOCK_HOLD_STEP=route)
	$(PYTHON) scripts/def_special.py splice $(BUILD)/6_eco_held_routed.def $(BUILD)/6_eco_clocks.def \
	  $(BUILD)/6_eco_held_nets.txt $(BUILD)/6_eco_spliced.def
	$(call openroad_stage,6_eco_import,clock_hold.tcl,CLOCK_HOLD_STAGE=6_eco CLOCK_HOLD_STEP=import)
	$(call openroad_stage,6_eco_timing,clock_hold.tcl,CLOCK_HOLD_STAGE=6_eco CLOCK_HOLD_STEP=timing)

# Slew misses that the eco stage's redraw leaves take a buffer at their
# driver, and only the nets split by it are routed again (6_fix.odb)
$(STAMPS)/fix.sum: $(BUILD)/6_eco.odb $(SCRIPTS)/fix.tcl $(ROUTING_TCL) $(PLATFORM)/setRC.tcl \
                   $(STAGE_VIEWS) $(FAST_VIEWS) FORCE
	$(call stamp,$(OPENROAD_VERSION) $(ROUTE_THREADS))

$(BUILD)/6_fix.odb: $(STAMPS)/fix.sum
	$(call openroad_stage,6_fix,fix.tcl)

$(STAMPS)/finish.sum: $(BUILD)/6_fix.odb $(SCRIPTS)/finish.tcl $(SCRIPTS)/stream_gds.py $(SCRIPTS)/layout_image.py \
                      $(SCRIPTS)/place_image.py $(TREE_TCL) \
                      $(STAGE_VIEWS) $(FAST_VIEWS) $(RCX_RULES) $(CELL_GDS) FORCE
	$(call stamp,$(OPENROAD_VERSION))

# The GDS is streamed from the DEF with the platform's layer map and the
# LEF files by full path
define stream_layout
	klayout -zz -r $(SCRIPTS)/stream_gds.py -rd layout_def=$(BUILD)/$(1).def -rd gds=$@ \
	  -rd tech=$(PLATFORM)/sg13g2.lyt -rd layer_map=$(PLATFORM)/sg13g2.map \
	  -rd lefs="$(abspath $(KIT_TECH_LEF) $(KIT_CELL_LEF) $(word 1,$(SRAM_VIEWS)))" -rd cell_gds="$(abspath $(CELL_GDS))" \
	  > $(LOGS)/$(1)_gds.log 2>&1 || { tail -20 $(LOGS)/$(1)_gds.log; rm -f $@; exit 1; }
	@tail -1 $(LOGS)/$(1)_gds.log
	klayout -zz -r $(SCRIPTS)/layout_image.py -rd gds=$@ -rd lyp=$(PLATFORM)/sg13g2.lyp -rd png=$(REPORTS)/$(1).png
endef

$(BUILD)/6_final.gds: $(STAMPS)/finish.sum
	$(call openroad_stage,6_final,finish.tcl)
	$(call stream_layout,6_final)
	klayout -zz -r $(SCRIPTS)/place_image.py -rd layout_def=$(BUILD)/6_final.def -rd spares=$(REPORTS)/4_scan.spares.tsv \
	  -rd png=$(REPORTS)/6_final_spares.png -rd lefs="$(KIT_TECH_LEF) $(KIT_CELL_LEF) $(word 1,$(SRAM_VIEWS))"

$(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.v $(BUILD)/6_final.spef: $(BUILD)/6_final.gds ;

# ----------------------------------------------------------------------------
# Cell area
# ----------------------------------------------------------------------------

# Standard-cell area of a database by master, by origin and tie loads, the
# figure of sign-off's cell-area goal (CELL_AREA_STAGE, the final layout by
# default). A report only: the goal is sign-off's.
CELL_AREA_STAGE ?= $(FINAL)

.PHONY: cell-area
cell-area: $(BUILD)/$(CELL_AREA_STAGE).odb
	CELL_AREA_ODB=$< $(OPENROAD) -no_init -no_splash -exit scripts/cell_area.tcl

# ----------------------------------------------------------------------------
# Clock checks
# ----------------------------------------------------------------------------

# Skew, insertion, clock-pin slew and SRAM clocking, one session a corner,
# read with the grade's functional SDC. The 140 MHz grade writes
# clock_CORNER.rpt, which the results document reads, and the 150 MHz grade
# clock_150_CORNER.rpt. CLOCK_STAGE=5_cts reads the tree stage with
# estimated wires.
CLOCK_STAGE   ?= $(FINAL)
CLOCK_REPORTS := $(REPORTS)/clock$(GRADE_TAG)

clock-report: $(BUILD)/$(CLOCK_STAGE).odb $(TYP_VIEWS) $(FAST_VIEWS)
	@mkdir -p $(LOGS)
	@echo "clock-report: grade $(GRADE), $(GRADE_SDC)"
	@failed=0; \
	for corner in slow typ fast; do \
	  rm -f $(CLOCK_REPORTS)_$$corner.rpt; \
	  CORNER=$$corner STAGE=$(CLOCK_STAGE) SDC_FUNC=$(GRADE_SDC) CLOCK_REPORT=$(CLOCK_REPORTS)_$$corner.rpt \
	    $(OPENROAD) -no_init -exit -threads $(THREADS) scripts/clock_report.tcl \
	    > $(LOGS)/clock$(GRADE_TAG)_$$corner.log 2>&1 || failed=1; \
	  sed -n '/^Clock report/,/^PASS\|^FAIL/p' $(LOGS)/clock$(GRADE_TAG)_$$corner.log; \
	  grep -q '^PASS' $(CLOCK_REPORTS)_$$corner.rpt 2>/dev/null || failed=1; \
	done; \
	test $$failed -eq 0 || { echo "clock-report: limits missed, see $(CLOCK_REPORTS)_*.rpt"; exit 1; }

# The clock report's DR-5 items seen to fail on the layout read against
# faulty copies of the grade's constraints: a channel period of 6.0 ns in
# the grade's file (read setup, slow corner) and 0.5 ns of hold uncertainty
# on clk_chan added to the functional file (input hold, fast corner). The
# period is cut well below both grades, because 6.5 ns left release 1.5's
# eq SRAM read at only -0.089 ns, a margin that a layout closed at 150 MHz
# would erase.
CLOCK_FAULTS       := $(BUILD)/faults/clock_report/$(GRADE_NAME)
CLOCK_FAULT_PERIOD := 6.0

clock-report-faults: $(BUILD)/$(CLOCK_STAGE).odb
	@rm -rf $(CLOCK_FAULTS); mkdir -p $(CLOCK_FAULTS)/setup $(CLOCK_FAULTS)/hold
	@cp constraints/*.sdc $(CLOCK_FAULTS)/setup; cp constraints/*.sdc $(CLOCK_FAULTS)/hold
	@sed -i 's/^set chan_period_ns .*/set chan_period_ns $(CLOCK_FAULT_PERIOD)/' $(CLOCK_FAULTS)/setup/$(GRADE_NAME)_grade.sdc
	@grep -qx 'set chan_period_ns $(CLOCK_FAULT_PERIOD)' $(CLOCK_FAULTS)/setup/$(GRADE_NAME)_grade.sdc
	@echo 'set_clock_uncertainty -hold 0.5 [get_clocks clk_chan]' >> $(CLOCK_FAULTS)/hold/$(GRADE_NAME)_func.sdc
	@for case in setup:slow:'read setup slack -' hold:fast:'input hold slack -'; do \
	  IFS=: read name corner expected <<< "$$case"; \
	  if CORNER=$$corner STAGE=$(CLOCK_STAGE) SDC_FUNC=$(CLOCK_FAULTS)/$$name/$(GRADE_NAME)_func.sdc \
	     CLOCK_REPORT=$(CLOCK_FAULTS)/$$name/clock_$$corner.rpt \
	     $(OPENROAD) -no_init -exit -threads $(THREADS) scripts/clock_report.tcl > $(CLOCK_FAULTS)/$$name/run.log 2>&1; then \
	    echo "clock-report-faults: $$name case passed the clock report"; exit 1; fi; \
	  grep -q "$$expected" $(CLOCK_FAULTS)/$$name/clock_$$corner.rpt \
	    || { echo "clock-report-faults: $$name case failed without '$$expected'"; exit 1; }; \
	  echo "clock-report-faults: $$name case fails as planted: $$(grep -m1 "$$expected" $(CLOCK_FAULTS)/$$name/clock_$$corner.rpt)"; \
	done

clock-route-check: $(BUILD)/$(FINAL).def
	$(PYTHON) scripts/clock_route_check.py $< $(KIT_TECH_LEF) > $(REPORTS)/$(FINAL).clock_route.rpt \
	  || { tail -20 $(REPORTS)/$(FINAL).clock_route.rpt; exit 1; }
	@tail -1 $(REPORTS)/$(FINAL).clock_route.rpt

# The clock route check seen to pass a small clean DEF and to fail each of
# its faulty copies, which tests/cases/clock_route/cases.py generates
clock-route-faults: $(KIT_TECH_LEF)
	$(PYTHON) tests/cases/clock_route/cases.py check $(KIT_TECH_LEF)

# ----------------------------------------------------------------------------
# Power by group
# ----------------------------------------------------------------------------

.PHONY: power-report power-report-faults

# Sign-off's power figure split into SRAM, clock, register, repair and
# logic groups, from a finished sign-off run's parasitics and activity. The
# inputs are not prerequisites, so that a missing one fails the report and
# never starts a build.
POWER_SIGNOFF ?= build/signoff/$(DESIGN)
POWER_REPORT  := $(REPORTS)/$(FINAL).power_groups.rpt
POWER_ENV     := POWER_ODB=$(BUILD)/$(FINAL).odb \
                 POWER_SPEF=$(POWER_SIGNOFF)/parasitics/typ_1p20V_25C.spef \
                 POWER_PORTS_SDC=$(POWER_SIGNOFF)/power/ports.sdc \
                 POWER_ACTIVITY=$(POWER_SIGNOFF)/activity/activity.tcl \
                 POWER_SIGNOFF_JSON=$(POWER_SIGNOFF)/report.json \
                 POWER_CELL_LIB=$(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                 POWER_SRAM_LIB=$(SRAM_LIB)_typ_1p20V_25C.lib

power-report:
	@mkdir -p $(REPORTS); rm -f $(POWER_REPORT)
	@echo "power-report: openroad, $(THREADS) threads, log $(REPORTS)/$(FINAL).power_groups.log"
	@status=0; env $(POWER_ENV) POWER_REPORT=$(POWER_REPORT) $(OPENROAD) -no_init -exit -threads $(THREADS) \
	  $(SCRIPTS)/power_groups.tcl > $(REPORTS)/$(FINAL).power_groups.log 2>&1 || status=$$?; \
	test -s $(POWER_REPORT) || { tail -20 $(REPORTS)/$(FINAL).power_groups.log; echo "power-report: no report"; exit 1; }; \
	sed -n '/^Group/,/^Difference/p' $(POWER_REPORT); \
	grep '^PASS\|^FAIL' $(POWER_REPORT); \
	test $$status -eq 0 && tail -1 $(POWER_REPORT) | grep -q '^PASS' \
	  || { echo "power-report: failed, see $(POWER_REPORT)"; exit 1; }

# The power report seen to fail on bad inputs: the activity without the
# SRAM pins' lines (OpenSTA then gives those pins their drivers' activity
# and the sum holds, but the access counts have no data), the SRAM pins with
# no toggles, sign-off's power_mw doubled, the Liberty of another SRAM and
# a missing SPEF
POWER_FAULTS := $(BUILD)/faults/power_report

power-report-faults:
	@rm -rf $(POWER_FAULTS); mkdir -p $(POWER_FAULTS)
	$(PYTHON) scripts/power_faults.py $(POWER_SIGNOFF) $(POWER_FAULTS)
	@for case in \
	  "sram_lines|POWER_ACTIVITY=$(POWER_FAULTS)/sram_lines/activity.tcl|has no entry for u_delay_line" \
	  "sram_idle|POWER_ACTIVITY=$(POWER_FAULTS)/sram_idle/activity.tcl|outside 1 %" \
	  "figure|POWER_SIGNOFF_JSON=$(POWER_FAULTS)/figure/report.json|outside 1 %" \
	  "sram_view|POWER_SRAM_LIB=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib|have no Liberty cell;SRAM, delay line is empty" \
	  "spef|POWER_SPEF=$(POWER_FAULTS)/spef/missing.spef|missing parasitics"; do \
	  IFS='|' read name setting expected <<< "$$case"; \
	  mkdir -p $(POWER_FAULTS)/$$name; report=$(POWER_FAULTS)/$$name/power_groups.rpt; \
	  if env $(POWER_ENV) $$setting POWER_REPORT=$$report \
	     $(OPENROAD) -no_init -exit -threads $(THREADS) $(SCRIPTS)/power_groups.tcl > $(POWER_FAULTS)/$$name/run.log 2>&1; then \
	    echo "power-report-faults: $$name case passed the power report"; exit 1; fi; \
	  IFS=';' read -a wanted <<< "$$expected"; \
	  for want in "$${wanted[@]}"; do \
	    grep -q "^FAIL.*$$want" $$report 2>/dev/null \
	      || { echo "power-report-faults: $$name case failed without '$$want'"; exit 1; }; \
	    echo "power-report-faults: $$name case fails as planted: $$(grep -m1 "^FAIL.*$$want" $$report)"; \
	  done; \
	done

# Hold cells of the final layout counted by repair, cell and the pin that
# each delays, from the layout as built (no rebuild); seen to fail on the
# power grid's database, which has none
.PHONY: hold-cells hold-cells-faults
HOLD_REPORT := $(REPORTS)/$(FINAL).hold_cells.rpt

hold-cells:
	@mkdir -p $(REPORTS); rm -f $(HOLD_REPORT)
	$(OPENROAD) -python -exit scripts/hold_cells.py $(BUILD)/$(FINAL).odb $(HOLD_REPORT) > $(REPORTS)/$(FINAL).hold_cells.log 2>&1 \
	  || { tail -5 $(REPORTS)/$(FINAL).hold_cells.log; exit 1; }
	@sed -n '/^Repair/,$$p' $(HOLD_REPORT)

hold-cells-faults:
	@mkdir -p $(BUILD)/faults/hold_cells
	@if $(OPENROAD) -python -exit scripts/hold_cells.py $(BUILD)/3_pdn.odb $(BUILD)/faults/hold_cells/hold_cells.rpt \
	     > $(BUILD)/faults/hold_cells/run.log 2>&1; then \
	   echo "hold-cells-faults: the power grid's database passed the census"; exit 1; fi
	@grep -q 'FAIL .* has no hold cell' $(BUILD)/faults/hold_cells/run.log \
	  || { echo "hold-cells-faults: failed without 'has no hold cell'"; exit 1; }
	@echo "hold-cells-faults: fails as planted: $$(grep -m1 FAIL $(BUILD)/faults/hold_cells/run.log)"

# ----------------------------------------------------------------------------
# Sign-off inputs
# ----------------------------------------------------------------------------

.PHONY: power-sources

# IR-drop feed points under the assumed chip TopMetal2 grid. The straps are
# fixed at the power grid stage, and the file is committed with its script.
POWER_SOURCES := signoff/$(DESIGN).power.toml

power-sources: $(BUILD)/3_pdn.odb $(SCRIPTS)/power_sources.tcl
	@mkdir -p $(LOGS)
	POWER_GRID_DB=$< POWER_SOURCES=$(POWER_SOURCES) $(OPENROAD) -no_init -exit $(SCRIPTS)/power_sources.tcl \
	  > $(LOGS)/power_sources.log 2>&1 || { tail -20 $(LOGS)/power_sources.log; exit 1; }
	@grep 'feed points' $(LOGS)/power_sources.log

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

.PHONY: views interface-check

# GDS, abstract, netlist, standalone SDC of both modes at both grades, and
# Liberty and SPEF for each corner. The Liberty views are one set for both
# grades, written with the flow's functional SDC (the 150 MHz grade).
# VIEWS_SOURCE=4_scan VIEWS_EARLY=1 gives early views from placement, with
# ideal clocks, no SPEF and no GDS.
VIEWS_SOURCE  ?= $(FINAL)
VIEWS_EARLY   ?=
VIEWS_DIR     := $(BUILD)/views
VIEWS_RCX     := $(PLATFORM)/IHP_rcx_patterns.rules
VIEWS_CORNERS := slow typ fast
VIEWS_MODES   := func shift
VIEWS_GRADES  := $(DESIGN) $(DESIGN)_150
VIEWS_SRAM    := $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C, \
                   $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(SRAM_MASTER)_$(corner).lib)
VIEWS_SDC     := $(foreach grade,$(VIEWS_GRADES),$(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/$(grade)_$(mode).sdc))
VIEWS_TIMING  := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).lib \
                   $(if $(VIEWS_EARLY),,$(VIEWS_DIR)/$(DESIGN)_$(corner).spef))
VIEWS_GDS     := $(if $(VIEWS_EARLY),,$(VIEWS_DIR)/$(DESIGN).gds)

export VIEWS_SOURCE VIEWS_EARLY VIEWS_DIR VIEWS_RCX

# The abstract's antenna areas are held against the routed DEF and the cells'
# own LEF; early views have no DEF, and their antenna areas go unchecked
VIEWS_ANTENNA := $(if $(VIEWS_EARLY),,$(BUILD)/$(VIEWS_SOURCE).def --cell-lef $(KIT_CELL_LEF) \
                   --cell-lef $(word 1,$(SRAM_VIEWS)))

views: $(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN).v $(VIEWS_TIMING) $(VIEWS_SDC) $(VIEWS_GDS)
	$(PYTHON) scripts/check_lef.py $(VIEWS_DIR)/$(DESIGN).lef doc/specification.rst doc/integration.rst \
	  $(VIEWS_ANTENNA)

$(STAMPS)/views.sum: $(BUILD)/$(VIEWS_SOURCE).odb $(SCRIPTS)/views.tcl $(SCRIPTS)/views_corner.tcl scripts/lef_antenna.py \
                     $(KIT_LIBS) $(VIEWS_SRAM) $(VIEWS_RCX) $(wildcard constraints/*.sdc) FORCE
	$(call stamp,$(OPENROAD_VERSION) $(VIEWS_SOURCE) $(VIEWS_EARLY))

# The pins' antenna areas are added to the abstract from the same database
$(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN).v &: $(STAMPS)/views.sum
	$(call openroad_stage,views,views.tcl)
	@$(OPENROAD) -python -exit scripts/lef_antenna.py $(BUILD)/$(VIEWS_SOURCE).odb $(VIEWS_DIR)/$(DESIGN).lef \
	  > $(LOGS)/views_antenna.log 2>&1 || { tail -20 $(LOGS)/views_antenna.log; rm -f $(VIEWS_DIR)/$(DESIGN).lef; exit 1; }
	@tail -1 $(LOGS)/views_antenna.log

$(VIEWS_DIR)/$(DESIGN).gds: $(BUILD)/$(FINAL).gds
	@mkdir -p $(@D)
	cp $< $@

# The abstract check seen to fail on bad copies of the built abstract
.PHONY: views-faults
views-faults: $(VIEWS_DIR)/$(DESIGN).lef
	$(PYTHON) tests/cases/views/plant_lef.py $< $(BUILD)/faults/views $(if $(VIEWS_ANTENNA),--def $(VIEWS_ANTENNA))

# Pin compatibility of the abstract with release 1.1's (outline, pins and
# their shapes; obstructions and antenna areas left out), and the comparison
# seen to fail on copies of the reference with a pin moved and with another
# outline
.PHONY: abstract-compare abstract-compare-faults
LEF_REFERENCE := handoff/$(DESIGN)_1.1.lef

abstract-compare: $(VIEWS_DIR)/$(DESIGN).lef
	$(PYTHON) scripts/compare_lef.py $(LEF_REFERENCE) $<

abstract-compare-faults:
	$(PYTHON) tests/cases/views/plant_compare.py $(LEF_REFERENCE) $(BUILD)/faults/compare

# One session a corner, which also extracts a routed source
CORNER_VIEWS := $(VIEWS_DIR)/$(DESIGN)_%.lib $(if $(VIEWS_EARLY),,$(VIEWS_DIR)/$(DESIGN)_%.spef)

$(CORNER_VIEWS): export CORNER = $*
$(CORNER_VIEWS): $(STAMPS)/views.sum
	$(call openroad_stage,views_$*,views_corner.tcl)
	@tail -2 $(LOGS)/views_$*.log

# One session a grade and mode, after the corners, whose SPEF places the
# reference pins
$(VIEWS_SDC): export VIEWS_CONSTRAINTS = $*
$(VIEWS_SDC): $(VIEWS_DIR)/%.sdc: $(STAMPS)/views.sum $(VIEWS_TIMING)
	$(call openroad_stage,views_$*,views.tcl)

# Each Liberty view timed at its ports against the final netlist and SPEF of
# its corner with the grade's functional SDC, and the grade's standalone SDC
# read alone. INTERFACE_VIEWS takes views from elsewhere, for example a faulty copy.
STA             ?= sta
INTERFACE_VIEWS ?= $(VIEWS_DIR)
INTERFACE_WORK  ?= $(REPORTS)/interface$(GRADE_TAG)
INTERFACE_SDC   := $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/$(GRADE_NAME)_$(mode).sdc)

interface-check: $(foreach corner,$(VIEWS_CORNERS),$(INTERFACE_VIEWS)/$(DESIGN)_$(corner).lib) $(INTERFACE_SDC)
	@mkdir -p $(INTERFACE_WORK)
	@failed=0; \
	for corner in $(VIEWS_CORNERS); do \
	  rm -f $(INTERFACE_WORK)/block_$$corner.arcs $(INTERFACE_WORK)/interface_$$corner.rpt; \
	  for side in block view; do \
	    CORNER=$$corner INTERFACE_SIDE=$$side INTERFACE_WORK=$(INTERFACE_WORK) VIEWS_DIR=$(INTERFACE_VIEWS) SDC_FUNC=$(GRADE_SDC) \
	      $(STA) -no_init -no_splash -exit -threads $(THREADS) scripts/interface_check.tcl \
	      > $(INTERFACE_WORK)/$${side}_$$corner.log 2>&1 || { failed=1; break; }; \
	  done; \
	  grep -h '^PASS\|^FAIL' $(INTERFACE_WORK)/interface_$$corner.rpt 2>/dev/null \
	    || { failed=1; echo "$$corner: no result, $(INTERFACE_WORK)/$${side}_$$corner.log ends:"; tail -3 $(INTERFACE_WORK)/$${side}_$$corner.log; }; \
	done; \
	for mode in $(VIEWS_MODES); do \
	  INTERFACE_SIDE=sdc INTERFACE_SDC=$(GRADE_NAME)_$$mode INTERFACE_WORK=$(INTERFACE_WORK) VIEWS_DIR=$(INTERFACE_VIEWS) \
	    $(STA) -no_init -no_splash -exit -threads $(THREADS) scripts/interface_check.tcl \
	    > $(INTERFACE_WORK)/sdc_$$mode.log 2>&1 || failed=1; \
	  if grep -E '^(Warning|Error)' $(INTERFACE_WORK)/sdc_$$mode.log; then failed=1; else tail -1 $(INTERFACE_WORK)/sdc_$$mode.log; fi; \
	done; \
	test $$failed -eq 0 || { echo "interface-check: failed, see $(INTERFACE_WORK)"; exit 1; }

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check-floorplan: $(BUILD)/4_place.odb
	$(PYTHON) scripts/check_floorplan.py $(REPORTS)/2_floorplan.json $(REPORTS)/4_place.json

ci-flow: place check-floorplan scan check-chains scan-sim xcheck

# Each check seen to fail once, on a fault planted in a scratch copy
ci-faults: $(BUILD)/4_scan.odb
	$(PYTHON) tests/cases/layout/plant_faults.py

# One sweep_bank flop in each learner, and the count seen to fail on a copy
# of the netlist in which learner 0's flop serves all four
.PHONY: check-bank-copies check-bank-copies-faults
BANK_COPIES_NETLIST ?= $(BUILD)/1_synth.v
BANK_COPIES_FAULTS  := $(BUILD)/faults/bank_copies

check-bank-copies: $(BANK_COPIES_NETLIST)
	$(PYTHON) scripts/check_bank_copies.py $<

check-bank-copies-faults: $(BUILD)/1_synth.v
	@rm -rf $(BANK_COPIES_FAULTS); mkdir -p $(BANK_COPIES_FAULTS)
	$(PYTHON) tests/cases/netlist/merge_bank_copies.py $< $(BANK_COPIES_FAULTS)/1_synth.v
	@if $(PYTHON) scripts/check_bank_copies.py $(BANK_COPIES_FAULTS)/1_synth.v > $(BANK_COPIES_FAULTS)/check.log 2>&1; then \
	   cat $(BANK_COPIES_FAULTS)/check.log; echo "check-bank-copies-faults: the merged netlist passed the count"; exit 1; fi
	@grep -q '^FAIL 1 of 4 sweep_bank copies' $(BANK_COPIES_FAULTS)/check.log \
	  || { cat $(BANK_COPIES_FAULTS)/check.log; echo "check-bank-copies-faults: failed without 'FAIL 1 of 4'"; exit 1; }
	@echo "check-bank-copies-faults: fails as planted: $$(grep -m1 '^FAIL' $(BANK_COPIES_FAULTS)/check.log)"

# Results document of one sign-off run, for example RUN=signoff-3 COMMIT=abc1234
.PHONY: results results-faults
results:
	@test -n "$(RUN)" -a -n "$(COMMIT)" || { echo "results: set RUN and COMMIT"; exit 1; }
	$(PYTHON) scripts/results.py --run $(RUN) --commit $(COMMIT) --signoff build/signoff/$(DESIGN) \
	  --reports $(REPORTS) --require-verdict

# The results generator seen to fail on each bad copy of the sign-off output
results-faults:
	$(PYTHON) tests/cases/results/cases.py check

# The revision 1.3 bench cases seen to fail on release 1.2's RTL (base/rtl)
# and to pass on the current RTL
.PHONY: bench-base
bench-base:
	bash scripts/bench_base.sh $(BUILD)/bench_base

# The RTL restructured for the 150 MHz grade, proven equal cycle by cycle to
# release 1.5's (commit a04ce26) with the register-crossing change applied
# to it, and the proof seen to fail on a copy whose equalized-row counter
# starts one row off
.PHONY: retime-equiv retime-equiv-faults
RETIME_BASE  := a04ce26
RETIME_PATCH := tests/cases/retime/register_crossing.patch

retime-equiv:
	bash scripts/retime_equiv.sh $(BUILD)/retime $(RETIME_BASE) rtl $(RETIME_PATCH)

retime-equiv-faults:
	@rm -rf $(BUILD)/retime_faults; mkdir -p $(BUILD)/retime_faults
	@cp -r rtl $(BUILD)/retime_faults/rtl
	@sed -i "s/eq_address <= 8'd251;/eq_address <= 8'd250;/" $(BUILD)/retime_faults/rtl/prml_delay_line.sv
	@grep -q "eq_address <= 8'd250;" $(BUILD)/retime_faults/rtl/prml_delay_line.sv
	@if bash scripts/retime_equiv.sh $(BUILD)/retime_faults/work $(RETIME_BASE) $(BUILD)/retime_faults/rtl \
	     $(RETIME_PATCH) > $(BUILD)/retime_faults/run.log 2>&1; then \
	  echo "retime-equiv-faults: the planted counter offset passed"; exit 1; fi
	@grep -q '^FAIL prml_adapt' $(BUILD)/retime_faults/run.log
	@echo "retime-equiv-faults: the planted counter offset fails: $$(grep -m1 '^FAIL' $(BUILD)/retime_faults/run.log)"

# The crossing's held data at a reset whose branches arrive in a bad order,
# and the test seen to fail on each load enable built from several flops
.PHONY: unit-crossing unit-crossing-faults
UNIT_CROSSING_FAULTS := $(sort $(wildcard tests/faults/crossing_*.patch))

unit-crossing:
	bash scripts/unit_crossing.sh $(BUILD)/unit_crossing rtl

unit-crossing-faults:
	@test -n "$(UNIT_CROSSING_FAULTS)" || { echo "unit-crossing-faults: no fault patches"; exit 1; }
	@for fault in $(UNIT_CROSSING_FAULTS); do \
	  work=$(BUILD)/unit_crossing_faults/$$(basename $$fault .patch); \
	  rm -rf $$work; mkdir -p $$work; cp -r rtl $$work/rtl; \
	  patch -p1 -s -d $$work < $$fault || exit 1; \
	  if bash scripts/unit_crossing.sh $$work/sim $$work/rtl > $$work/run.log 2>&1; then \
	    echo "unit-crossing-faults: $$fault passed"; exit 1; fi; \
	  grep -q '^UNIT FAIL register_crossing' $$work/run.log || { echo "unit-crossing-faults: $$fault gave no verdict"; exit 1; }; \
	  echo "unit-crossing-faults: $$fault fails: $$(grep -m1 '^FAIL' $$work/run.log)"; \
	done

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

.PHONY: ci
ci:
	bash scripts/ci.sh

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

.PHONY: signoff

# Rebuilds to GDS, then runs the own checks on the final layout and the
# whole sign-off run, which records its figures in runs/signoff.csv
signoff:
	bash scripts/signoff.sh

# ----------------------------------------------------------------------------
# Fill and clock spacing measurements
# ----------------------------------------------------------------------------

include flow/fill.mk
include flow/compare.mk
