SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := place

FLOW_HOME ?= /opt/orfs/flow
DESIGN := ixia_sfp
WORK ?= build/$(DESIGN)
WORK_HOME := $(abspath $(WORK))
CONFIG := $(abspath flow/config.mk)
NUM_CORES ?= 8
NUM_SLOPES ?= 8
SDC ?= constraints/func.sdc

RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null \
  || ls rtl/*.sv)
RTL_FILES := $(abspath $(RTL))

RESULTS := $(WORK_HOME)/results/sky130hd/$(DESIGN)/base
LOGS := $(WORK_HOME)/logs/sky130hd/$(DESIGN)/base
REPORTS := $(WORK_HOME)/reports/sky130hd/$(DESIGN)/base
STAMPS := $(WORK_HOME)/stamps

ORFS = env TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CONFIG) WORK_HOME=$(WORK_HOME) NUM_CORES=$(NUM_CORES) NUM_SLOPES=$(NUM_SLOPES) \
  VERILOG_FILES="$(RTL_FILES)" SDC_FILE=$(abspath $(SDC))

# stage inputs, hashed by content
SYNTH_INPUTS = $(RTL_FILES) $(SDC) $(wildcard $(dir $(SDC))*.tcl) flow/config.mk flow/sram_views.py
FLOORPLAN_INPUTS = $(STAMPS)/synth flow/floorplan.tcl flow/pins.tcl flow/scan_replace.tcl \
  flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl flow/netlist.tcl
PLACE_INPUTS = $(STAMPS)/floorplan flow/post_global_place.tcl flow/spares.tcl flow/scan_stitch.tcl \
  flow/padding.tcl flow/detail_place.tcl
CTS_INPUTS = $(STAMPS)/place flow/pre_cts.tcl flow/post_cts.tcl flow/clock_tree.tcl
ROUTE_INPUTS = $(STAMPS)/cts flow/global_route.tcl flow/post_global_route.tcl
FINAL_INPUTS = $(STAMPS)/route

# run_stage name, inputs, ORFS targets, result: the stage runs again only when
# the hash of its inputs differs from the one stamped after its last success
define run_stage
	@mkdir -p $(STAMPS)
	@hash=$$( (echo "$(NUM_SLOPES) $(RTL)"; cat $(2)) | sha256sum | cut -d' ' -f1); \
	if [ -f $(RESULTS)/$(4) ] && [ "$$hash" = "$$(cat $(STAMPS)/$(1) 2>/dev/null)" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $(STAMPS)/$(1); \
	  start=$$(date +%s); \
	  $(ORFS) $(3); \
	  echo "$(1): $$(( $$(date +%s) - start )) s" | tee -a $(WORK_HOME)/stage_times.txt; \
	  echo $$hash > $(STAMPS)/$(1); \
	fi
endef

.PHONY: views synth floorplan place cts route final closure ci-flow check-floorplan check-placed report-place \
  check-logs clean-flow

views:
	@python3 flow/sram_views.py --out $(WORK_HOME)/views

synth: views
	$(call run_stage,synth,$(SYNTH_INPUTS),do-yosys-canonicalize do-yosys do-1_synth,1_synth.odb)
	@python3 flow/cell_count.py $(REPORTS)/synth_stat.txt $(WORK_HOME)/views/sky130_sram_1kbyte_1rw1r_32x256_8.lib

floorplan: synth
	$(call run_stage,floorplan,$(FLOORPLAN_INPUTS),do-floorplan,2_floorplan.odb)

place: floorplan
	$(call run_stage,place,$(PLACE_INPUTS),do-place,3_place.odb)

cts: place
	$(call run_stage,cts,$(CTS_INPUTS),do-cts,4_cts.odb)

route: cts
	$(call run_stage,route,$(ROUTE_INPUTS),do-route,5_route.odb)

final: route
	$(call run_stage,final,$(FINAL_INPUTS),do-finish do-gds,6_final.gds)

# closure round on the routed database: slew, capacitance, clock sinks left on
# tree nets and antennas (variant closure_round), then the fix of any net that
# the round's last routes left over a slew or capacitance limit, and the final
# report and GDS of that database (variant closure)
ROUND_RESULTS := $(WORK_HOME)/results/sky130hd/$(DESIGN)/closure_round
CLOSURE_RESULTS := $(WORK_HOME)/results/sky130hd/$(DESIGN)/closure
CLOSURE_INPUTS = $(STAMPS)/final flow/eco_closure.tcl flow/route_tail.tcl flow/padding.tcl
FIX_INPUTS = $(STAMPS)/closure_round flow/closure_fix.tcl flow/route_tail.tcl flow/padding.tcl
# repair margin in percent of the slew and capacitance limits
CLOSURE_MARGIN ?= 25
# SRAM input pins farther than this from their driver, in um, get a buffer
CLOSURE_PIN_REACH ?= 150
# the fix sizes up the driver of every net with a pin slower than this, in ns,
# on the extracted parasitics: 90% of the slow corner's 1.5 ns limit
FIX_SLEW ?= 1.35

closure: final
	@hash=$$( (echo "$(NUM_SLOPES) $(RTL) $(CLOSURE_MARGIN) $(CLOSURE_PIN_REACH)"; cat $(CLOSURE_INPUTS)) | sha256sum | cut -d' ' -f1); \
	if [ -f $(ROUND_RESULTS)/6_1_fill.odb ] && [ "$$hash" = "$$(cat $(STAMPS)/closure_round 2>/dev/null)" ]; then \
	  echo "closure round: inputs unchanged"; \
	else \
	  rm -f $(STAMPS)/closure_round $(STAMPS)/closure; \
	  start=$$(date +%s); \
	  $(ORFS) FLOW_VARIANT=closure_round BASE_RESULTS=$(RESULTS) CLOSURE_MARGIN=$(CLOSURE_MARGIN) \
	    CLOSURE_PIN_REACH=$(CLOSURE_PIN_REACH) run RUN_SCRIPT=$(abspath flow/eco_closure.tcl) \
	    RUN_LOG_NAME_STEM=closure; \
	  echo "closure round: $$(( $$(date +%s) - start )) s" | tee -a $(WORK_HOME)/stage_times.txt; \
	  echo $$hash > $(STAMPS)/closure_round; \
	fi
	@hash=$$( (echo "$(NUM_SLOPES) $(RTL) $(FIX_SLEW)"; cat $(FIX_INPUTS)) | sha256sum | cut -d' ' -f1); \
	if [ -f $(CLOSURE_RESULTS)/6_final.gds ] && [ "$$hash" = "$$(cat $(STAMPS)/closure 2>/dev/null)" ]; then \
	  echo "closure: inputs unchanged"; \
	else \
	  rm -f $(STAMPS)/closure; \
	  start=$$(date +%s); \
	  $(ORFS) FLOW_VARIANT=closure ROUND_RESULTS=$(ROUND_RESULTS) FIX_STEP=extract FIX_SLEW=$(FIX_SLEW) \
	    run RUN_SCRIPT=$(abspath flow/closure_fix.tcl) RUN_LOG_NAME_STEM=closure_fix_extract; \
	  $(ORFS) FLOW_VARIANT=closure ROUND_RESULTS=$(ROUND_RESULTS) FIX_STEP=repair FIX_SLEW=$(FIX_SLEW) \
	    run RUN_SCRIPT=$(abspath flow/closure_fix.tcl) RUN_LOG_NAME_STEM=closure_fix; \
	  $(ORFS) FLOW_VARIANT=closure do-6_report do-gds; \
	  echo "closure fix: $$(( $$(date +%s) - start )) s" | tee -a $(WORK_HOME)/stage_times.txt; \
	  echo $$hash > $(STAMPS)/closure; \
	fi

# checks on the placed design, run in the flow's own environment
check-placed:
	$(ORFS) run RUN_SCRIPT=$(abspath flow/check_placed.tcl) RUN_LOG_NAME_STEM=check_placed

check-floorplan:
	$(ORFS) run RUN_SCRIPT=$(abspath flow/check_floorplan.py) RUN_LOG_NAME_STEM=check_floorplan

check-logs:
	python3 flow/check_logs.py $(LOGS)

ci-flow: place
	$(MAKE) --no-print-directory check-placed check-floorplan check-logs

clean-flow:
	rm -rf $(WORK_HOME)

# timing and area of the placed design; CONGESTION=1 adds a trial global route
report-place:
	$(ORFS) run RUN_SCRIPT=$(abspath flow/report_place.tcl) RUN_LOG_NAME_STEM=report_place \
	  $(if $(CONGESTION),CONGESTION=1)

# verification and sign-off
SIGNOFF_CONFIG := signoff/ixia_sfp.toml
SIGNOFF_CORES ?= 6

.PHONY: bench xprop early test signoff signoff-base picture

bench:
	@mkdir -p build
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) \
	  --out build/signoff/bench 2>&1 | tee build/bench.log
	@tail -n 1 build/bench.log | grep -q "^SIGNOFF \(PARTIAL\|OPEN\|PASS\)"

xprop:
	sh tests/xprop/run.sh

# scan shift through every chain of the closed database, or of NETLIST= or ODB=
.PHONY: scan-sim
scan-sim:
	python3 tests/scan/scan_sim.py --results $(CLOSURE_RESULTS) $(if $(NETLIST),--netlist $(abspath $(NETLIST))) \
	  $(if $(ODB),--odb $(abspath $(ODB)))

# a lane's window gives the same outputs with its clock gate open in every
# cycle, which is the survivor mutant 1; the control run, with words that
# arrive with gaps, must fail
.PHONY: window-gating
window-gating:
	@mkdir -p build/formal
	cd tests/formal/window_gating && sby -f --prefix $(abspath build/formal)/window_gating window_gating.sby

# constraints and taps of the placed design, in every mode and corner
early: place
	@mkdir -p build
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_place.odb -j $(SIGNOFF_CORES) 2>&1 | tee build/early.log
	@tail -n 1 build/early.log | grep -q "^SIGNOFF PARTIAL"

test: bench xprop eco-bench eco-xprop flight-bench flight-xprop ci-flow early

# all three revisions: the base, then the ECO revision and the flight
# stepping, each on the base's closed database
signoff: signoff-base signoff-eco signoff-flight

signoff-base: closure xprop window-gating check-floorplan scan-sim check-abutment-base
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --record 2>&1 | tee build/signoff.log
	@tail -n 1 build/signoff.log | grep -q "^SIGNOFF \(OPEN\|PASS\)"

# layout picture of a stage's database for runs/, e.g. make picture STAGE=3_place;
# PICTURE_VARIANT=closure draws the closed database
STAGE ?= 6_final
PICTURE_VARIANT ?= base
picture:
	@mkdir -p $(WORK_HOME)/picture
	openroad -python -exit flow/layout_dump.py $(WORK_HOME)/results/sky130hd/$(DESIGN)/$(PICTURE_VARIANT)/$(STAGE).odb \
	  $(WORK_HOME)/picture/$(STAGE).json
	$(PYTHON_EXE) flow/layout_picture.py $(WORK_HOME)/picture/$(STAGE).json runs/$(STAGE).png 900 600

# worst setup slack of each unit and compare tree stage, e.g. make report-units UNITS_STAGE=3_place;
# UNITS_STAGE=6_final UNITS_VARIANT=closure reads the closed database
UNITS_STAGE ?= 3_place
UNITS_VARIANT ?= base
report-units:
	$(ORFS) FLOW_VARIANT=$(UNITS_VARIANT) run RUN_SCRIPT=$(abspath flow/report_units.tcl) \
	  RUN_LOG_NAME_STEM=report_units_$(UNITS_STAGE) UNITS_STAGE=$(UNITS_STAGE)

# hand-off views of the base (closure) and of the ECO revision (eco2): GDS,
# LEF, Liberty at each sign-off corner (a session each), netlist, SPEF and the
# resolved constraints of both modes
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

# handoff_views variant, folder
define handoff_views
	@mkdir -p $(2)
	for corner in $(HANDOFF_CORNERS); do \
	  $(ORFS) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(abspath flow/handoff.tcl) RUN_LOG_NAME_STEM=handoff_$$corner \
	    HANDOFF_CORNER=$$corner HANDOFF_DIR=$(2) & \
	done; \
	for mode in func shift; do \
	  $(ORFS) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(abspath flow/handoff.tcl) RUN_LOG_NAME_STEM=handoff_$$mode \
	    HANDOFF_CORNER=ss_100C_1v60 HANDOFF_MODE=$$mode HANDOFF_DIR=$(2) & \
	done; \
	status=0; for job in $$(jobs -p); do wait $$job || status=1; done; exit $$status
	cp $(WORK_HOME)/results/sky130hd/$(DESIGN)/$(1)/6_final.gds $(2)/$(DESIGN).gds
	cp $(WORK_HOME)/results/sky130hd/$(DESIGN)/$(1)/6_final.v $(2)/$(DESIGN).v
	cp $(WORK_HOME)/results/sky130hd/$(DESIGN)/$(1)/6_final.spef $(2)/$(DESIGN).spef
	for view in $(DESIGN).gds $(DESIGN).lef $(DESIGN).v $(DESIGN).spef $(DESIGN)_func.sdc $(DESIGN)_shift.sdc \
	  $(foreach corner,$(HANDOFF_CORNERS),$(DESIGN)_$(corner).lib); do \
	  test -s $(2)/$$view || { echo "handoff: $$view missing or empty"; exit 1; }; \
	done
	@# no SYMMETRY statement: a flip about the x axis would put every block
	@# strap off the chip's met5 grid, so each copy is placed R0
	! grep -q "SYMMETRY" $(2)/$(DESIGN).lef
	@ls -l $(2)
endef

.PHONY: handoff handoff-base handoff-eco
handoff: handoff-base handoff-eco handoff-flight

handoff-base: closure
	$(call handoff_views,closure,$(WORK_HOME)/handoff)

handoff-eco: eco2
	$(call handoff_views,eco2,$(WORK_HOME)/handoff_eco)

# six copies of each revision's abstract in one column at the die pitch, on
# the chip's met5 grid with its strap in each copy's south margin
.PHONY: check-abutment check-abutment-base check-abutment-eco
check-abutment: check-abutment-base check-abutment-eco check-abutment-flight

check-abutment-base: handoff-base
	python3 flow/check_abutment.py $(WORK_HOME)/handoff/$(DESIGN).lef \
	  --tech-lef "$$($(ORFS) -s print-TECH_LEF | sed 's/^TECH_LEF: //')"

check-abutment-eco: handoff-eco
	python3 flow/check_abutment.py $(WORK_HOME)/handoff_eco/$(DESIGN).lef \
	  --tech-lef "$$($(ORFS) -s print-TECH_LEF | sed 's/^TECH_LEF: //')"

include eco/eco.mk
include eco/flight.mk

# ECO revision on the closed database: the patched RTL synthesized as the
# base was, then ECO 1 and ECO 2 each applied, placed, repaired and routed
# (flow/eco_round.tcl) on the database before it
ECO_WORK := $(abspath build/eco)
ECO1_RESULTS := $(WORK_HOME)/results/sky130hd/$(DESIGN)/eco1
ECO2_RESULTS := $(WORK_HOME)/results/sky130hd/$(DESIGN)/eco2
ECO_LIBERTY := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
ECO_ROUND_INPUTS := flow/eco_derive.py flow/eco_nearer.v flow/eco_dump.tcl flow/eco_round.tcl flow/route_tail.tcl \
  flow/padding.tcl
SYNTH_SOURCES = $(SDC) $(wildcard $(dir $(SDC))*.tcl) flow/config.mk flow/sram_views.py

.PHONY: eco-synth eco1 eco2 eco

# eco_synth number, folder of the patched RTL
define eco_synth
	@mkdir -p $(ECO_WORK)/stamps
	@hash=$$( (echo "$(NUM_SLOPES) $(RTL)"; cat $(addprefix $(2)/,$(notdir $(RTL))) $(SYNTH_SOURCES)) | sha256sum | cut -d' ' -f1); \
	if [ -f $(ECO_WORK)/synth$(1)/results/sky130hd/$(DESIGN)/base/1_2_yosys.v ] \
	  && [ "$$hash" = "$$(cat $(ECO_WORK)/stamps/synth$(1) 2>/dev/null)" ]; then \
	  echo "eco-synth $(1): inputs unchanged"; \
	else \
	  rm -f $(ECO_WORK)/stamps/synth$(1); \
	  python3 flow/sram_views.py --out $(ECO_WORK)/synth$(1)/views; \
	  env TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CONFIG) \
	    WORK_HOME=$(ECO_WORK)/synth$(1) NUM_CORES=$(NUM_CORES) NUM_SLOPES=$(NUM_SLOPES) \
	    VERILOG_FILES="$(abspath $(addprefix $(2)/,$(notdir $(RTL))))" SDC_FILE=$(abspath $(SDC)) \
	    do-yosys-canonicalize do-yosys do-1_synth; \
	  echo $$hash > $(ECO_WORK)/stamps/synth$(1); \
	fi
endef

eco-synth: eco-rtl
	$(call eco_synth,1,build/eco/rtl1)
	$(call eco_synth,2,build/eco/rtl)

# eco_round number, start database, stamp of the start
define eco_round
	@mkdir -p $(ECO_WORK)/stamps $(ECO_WORK)/round$(1)
	@hash=$$( (echo "$(1)"; cat $(3) $(ECO_WORK)/stamps/synth$(1) $(ECO_ROUND_INPUTS)) | sha256sum | cut -d' ' -f1); \
	if [ -f $(WORK_HOME)/results/sky130hd/$(DESIGN)/eco$(1)/6_final.gds ] \
	  && [ "$$hash" = "$$(cat $(ECO_WORK)/stamps/eco$(1) 2>/dev/null)" ]; then \
	  echo "eco$(1): inputs unchanged"; \
	else \
	  rm -f $(ECO_WORK)/stamps/eco$(1); \
	  start=$$(date +%s); \
	  ECO_START=$(2) ECO_WORK=$(ECO_WORK)/round$(1) openroad -no_init -no_splash -threads $(NUM_CORES) \
	    -exit flow/eco_dump.tcl > $(ECO_WORK)/round$(1)/dump.log 2>&1 \
	    || { echo "eco$(1): the start database could not be read, see $(ECO_WORK)/round$(1)/dump.log"; exit 1; }; \
	  python3 flow/eco_derive.py --change $(1) --netlist $(ECO_WORK)/round$(1)/start.v \
	    --places $(ECO_WORK)/round$(1)/places.txt --liberty $(ECO_LIBERTY) \
	    --reference $(ECO_WORK)/synth$(1)/results/sky130hd/$(DESIGN)/base/1_2_yosys.v \
	    --dont-use "$$($(ORFS) -s print-DONT_USE_CELLS | sed 's/^DONT_USE_CELLS: //')" \
	    --work $(ECO_WORK)/round$(1) --edits $(ECO_WORK)/round$(1)/edits.tcl \
	    --report $(ECO_WORK)/round$(1)/patch.json; \
	  $(ORFS) FLOW_VARIANT=eco$(1) ECO_START=$(2) ECO_EDITS=$(ECO_WORK)/round$(1)/edits.tcl \
	    run RUN_SCRIPT=$(abspath flow/eco_round.tcl) RUN_LOG_NAME_STEM=eco_round; \
	  $(ORFS) FLOW_VARIANT=eco$(1) do-6_report do-gds; \
	  echo "eco$(1): $$(( $$(date +%s) - start )) s" | tee -a $(WORK_HOME)/stage_times.txt; \
	  echo $$hash > $(ECO_WORK)/stamps/eco$(1); \
	fi
endef

eco1: closure eco-synth
	$(call eco_round,1,$(CLOSURE_RESULTS)/6_final.odb,$(STAMPS)/closure)

eco2: eco1
	$(call eco_round,2,$(ECO1_RESULTS)/6_final.odb,$(ECO_WORK)/stamps/eco1)

eco: eco2

# sign-off of the ECO revision: ECO 1's database proved against the RTL with
# patch 1, then every check on the database with both patches, with the scan
# shift simulation of its chains
# four-state check of the control outputs after reset on the RTL with both
# patches; its readout of the ring shows the new status bit
.PHONY: eco-xprop signoff-eco
eco-xprop: eco-rtl
	sh tests/xprop/run.sh $(abspath $(ECO_BUILD)/rtl) $(abspath $(ECO_BUILD)/xprop)

signoff-eco: eco2 eco-xprop check-abutment-eco
	python3 tests/scan/scan_sim.py --results $(ECO2_RESULTS) --build build/scan_eco
	signoff run signoff/ixia_sfp_eco.toml -D revision=1 --only equiv -j $(SIGNOFF_CORES) \
	  --out build/signoff/ixia_sfp_eco1 2>&1 | tee build/signoff_eco1.log
	@grep -q "^PASS  equiv" build/signoff_eco1.log
	signoff run signoff/ixia_sfp_eco.toml -j $(SIGNOFF_CORES) --record 2>&1 | tee build/signoff_eco.log
	@tail -n 1 build/signoff_eco.log | grep -q "^SIGNOFF \(OPEN\|PASS\)"

# release: every check of each revision again with the release bars, under
# which an open item fails; after make signoff, in folders of their own
.PHONY: release release-base release-eco
release: release-base release-eco release-flight

release-base: closure xprop check-floorplan scan-sim
	@mkdir -p build/signoff/release
	signoff run $(SIGNOFF_CONFIG) --release -j $(SIGNOFF_CORES) --out build/signoff/release/ixia_sfp 2>&1 \
	  | tee build/release_base.log
	@tail -n 1 build/release_base.log | grep -q "^SIGNOFF PASS"

release-eco: eco2
	@mkdir -p build/signoff/release
	python3 tests/scan/scan_sim.py --results $(ECO2_RESULTS) --build build/scan_eco
	signoff run signoff/ixia_sfp_eco.toml --release -j $(SIGNOFF_CORES) --out build/signoff/release/ixia_sfp_eco 2>&1 \
	  | tee build/release_eco.log
	@tail -n 1 build/release_eco.log | grep -q "^SIGNOFF PASS"
