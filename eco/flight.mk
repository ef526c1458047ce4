# flight stepping: the base RTL and bench with ECO 2's change alone, patched
# into rtl2 and tb2
FLIGHT_WORK := build/eco/flight
FLIGHT_RTL := build/eco/rtl2
FLIGHT_TB := build/eco/tb2
FLIGHT_PATCHES := eco/flight_rtl.patch eco/flight_bench.patch
FLIGHT_INPUTS = $(sort $(wildcard rtl/* tb/*)) $(FLIGHT_PATCHES) eco/flight.mk

.PHONY: flight-rtl flight-bench flight-xprop flight-synth

# every context line must match, as in eco-rtl
flight-rtl:
	@mkdir -p $(FLIGHT_WORK)/stamps
	@hash=$$(sha256sum $(FLIGHT_INPUTS) | sha256sum | cut -d' ' -f1); \
	if [ -d $(FLIGHT_RTL) ] && [ -d $(FLIGHT_TB) ] && [ "$$hash" = "$$(cat $(FLIGHT_WORK)/stamps/rtl 2>/dev/null)" ]; then \
	  echo "flight-rtl: inputs unchanged"; \
	else \
	  rm -f $(FLIGHT_WORK)/stamps/rtl; \
	  rm -rf $(FLIGHT_WORK)/patching $(FLIGHT_RTL) $(FLIGHT_TB); \
	  mkdir -p $(FLIGHT_WORK)/patching; \
	  cp -r rtl tb $(FLIGHT_WORK)/patching/; \
	  for change in $(FLIGHT_PATCHES); do \
	    echo "flight-rtl: $$change"; \
	    patch -d $(FLIGHT_WORK)/patching -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	      < $$change || { echo "flight-rtl: $$change does not apply"; exit 1; }; \
	  done; \
	  mv $(FLIGHT_WORK)/patching/rtl $(FLIGHT_RTL); \
	  mv $(FLIGHT_WORK)/patching/tb $(FLIGHT_TB); \
	  rmdir $(FLIGHT_WORK)/patching; \
	  echo $$hash > $(FLIGHT_WORK)/stamps/rtl; \
	fi

flight-bench: flight-rtl
	signoff run signoff/ixia_sfp_flight.toml --only design,bench -j $(ECO_CORES) \
	  --out $(FLIGHT_WORK)/signoff/bench 2>&1 | tee $(FLIGHT_WORK)/bench.log
	@tail -n 1 $(FLIGHT_WORK)/bench.log | grep -q "^SIGNOFF PARTIAL"

flight-xprop: flight-rtl
	sh tests/xprop/run.sh $(abspath $(FLIGHT_RTL)) $(abspath build/eco/xprop_flight)

# the patched RTL synthesized with the flow's script, as eco-synth does
FLIGHT_SYNTH = $(abspath build/eco/synth_flight)

flight-synth: flight-rtl
	@hash=$$( (echo "$(NUM_SLOPES) $(RTL)"; cat $(addprefix $(FLIGHT_RTL)/,$(notdir $(RTL))) $(SYNTH_SOURCES)) \
	  | sha256sum | cut -d' ' -f1); \
	if [ -f $(FLIGHT_SYNTH)/results/sky130hd/$(DESIGN)/base/1_2_yosys.v ] \
	  && [ "$$hash" = "$$(cat $(FLIGHT_WORK)/stamps/synth 2>/dev/null)" ]; then \
	  echo "flight-synth: inputs unchanged"; \
	else \
	  rm -f $(FLIGHT_WORK)/stamps/synth; \
	  start=$$(date +%s); \
	  python3 flow/sram_views.py --out $(FLIGHT_SYNTH)/views; \
	  env TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CONFIG) \
	    WORK_HOME=$(FLIGHT_SYNTH) NUM_CORES=$(NUM_CORES) NUM_SLOPES=$(NUM_SLOPES) \
	    VERILOG_FILES="$(abspath $(addprefix $(FLIGHT_RTL)/,$(notdir $(RTL))))" SDC_FILE=$(abspath $(SDC)) \
	    do-yosys-canonicalize do-yosys do-1_synth; \
	  echo "flight-synth: $$(( $$(date +%s) - start )) s"; \
	  echo $$hash > $(FLIGHT_WORK)/stamps/synth; \
	fi

# the stepping on the base's closed database: ECO 2's patch mapped onto the
# kept event registers, spare cells and existing nets, then only the changed
# nets routed, with every other net held where it is
FLIGHT_RESULTS = $(WORK_HOME)/results/sky130hd/$(DESIGN)/flight
FLIGHT_ROUND := $(abspath build/eco/flight/round)
FLIGHT_ROUND_INPUTS := flow/eco_dump.tcl flow/flight_derive.py flow/eco_derive.py flow/flight_edit.tcl \
  flow/eco_edit.tcl flow/flight_patch.tcl flow/flight_route.py flow/flight_vias.py flow/flight_route.tcl \
  flow/global_route.tcl flow/padding.tcl
FLIGHT_CORES ?= 4
FLIGHT_LEFS = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
  $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(WORK_HOME)/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef

.PHONY: flight
flight: closure
	@mkdir -p $(FLIGHT_WORK)/stamps
	@hash=$$( (cat $(STAMPS)/closure $(FLIGHT_ROUND_INPUTS)) | sha256sum | cut -d' ' -f1); \
	if [ -f $(FLIGHT_RESULTS)/6_final.gds ] && [ "$$hash" = "$$(cat $(FLIGHT_WORK)/stamps/flight 2>/dev/null)" ]; then \
	  echo "flight: inputs unchanged"; \
	else \
	  rm -f $(FLIGHT_WORK)/stamps/flight; \
	  rm -rf $(FLIGHT_ROUND) $(FLIGHT_RESULTS); \
	  mkdir -p $(FLIGHT_ROUND) $(FLIGHT_RESULTS); \
	  start=$$(date +%s); \
	  ECO_START=$(CLOSURE_RESULTS)/6_final.odb ECO_WORK=$(FLIGHT_ROUND) openroad -no_init -no_splash -exit \
	    flow/eco_dump.tcl > $(FLIGHT_ROUND)/dump.log 2>&1 \
	    || { echo "flight: the base's database could not be read, see $(FLIGHT_ROUND)/dump.log"; exit 1; }; \
	  touch $(FLIGHT_ROUND)/clipped.txt $(FLIGHT_ROUND)/passed_over.txt; \
	  for round in 1 2 3 4 5; do \
	    python3 flow/flight_derive.py --netlist $(FLIGHT_ROUND)/start.v --places $(FLIGHT_ROUND)/places.txt \
	      --liberty $(ECO_LIBERTY) --lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
	      --edits $(FLIGHT_ROUND)/edits.tcl --report $(FLIGHT_ROUND)/flight.json \
	      --avoid $(FLIGHT_ROUND)/passed_over.txt; \
	    FLIGHT_START=$(CLOSURE_RESULTS)/6_final.odb FLIGHT_WORK=$(FLIGHT_ROUND) openroad -no_init -no_splash -exit \
	      flow/flight_patch.tcl 2>&1 | tee $(FLIGHT_ROUND)/patch.log; \
	    if HOOKS=$(abspath flow) openroad -python -no_splash flow/flight_route.py $(FLIGHT_ROUND)/flight.odb \
	      $(FLIGHT_ROUND)/changed_nets.txt $(FLIGHT_RESULTS)/6_1_fill.odb $(foreach lef,$(FLIGHT_LEFS),--lef $(lef)) \
	      --source $(FLOW_HOME)/platforms/sky130hd/setRC.tcl --source $(abspath flow/global_route.tcl) \
	      --threads $(FLIGHT_CORES) --work $(FLIGHT_ROUND)/route --clip $(FLIGHT_ROUND)/clipped.txt; then \
	      break; \
	    fi; \
	    next=0; \
	    for cell in $$(cat $(FLIGHT_ROUND)/route/stuck_cells.txt); do \
	      if ! grep -qx "$$cell" $(FLIGHT_ROUND)/clipped.txt; then \
	        echo $$cell >> $(FLIGHT_ROUND)/clipped.txt; next=1; \
	      elif echo $$cell | grep -q '^spare_' && ! grep -qx "$$cell" $(FLIGHT_ROUND)/passed_over.txt; then \
	        echo $$cell >> $(FLIGHT_ROUND)/passed_over.txt; next=1; \
	      fi; \
	    done; \
	    if [ $$round = 5 ] || [ $$next = 0 ]; then \
	      echo "flight: round $$round failed, see $(FLIGHT_ROUND)/route/flight_route.log"; exit 1; \
	    fi; \
	    echo "flight: round $$round: cells whose pin took no via, clipped: $$(cat $(FLIGHT_ROUND)/clipped.txt)"; \
	    echo "flight: round $$round: spares passed over: $$(cat $(FLIGHT_ROUND)/passed_over.txt)"; \
	    mv $(FLIGHT_ROUND)/route $(FLIGHT_ROUND)/route_$$round; \
	  done; \
	  cp $(CLOSURE_RESULTS)/6_1_fill.sdc $(FLIGHT_RESULTS)/6_1_fill.sdc; \
	  $(ORFS) FLOW_VARIANT=flight do-6_report do-gds; \
	  echo "flight: $$(( $$(date +%s) - start )) s" | tee -a $(WORK_HOME)/stage_times.txt; \
	  echo $$hash > $(FLIGHT_WORK)/stamps/flight; \
	fi

# sign-off of the stepping: its scan chains shifted, the wiring of every net
# it leaves unchanged compared with the base's, its masks compared layer by
# layer with the base's GDS, then every check with the base's limits
FLIGHT_MASKS := mcon met1 via met2 via2 met3 via3 met4

.PHONY: signoff-flight flight-compare handoff-flight check-abutment-flight release-flight
flight-compare: flight
	python3 flow/flight_except.py --changed $(FLIGHT_ROUND)/changed_nets.txt --config signoff/ixia_sfp_flight.toml
	openroad -python -no_splash -exit flow/compare_layout.py $(CLOSURE_RESULTS)/6_final.odb $(FLIGHT_RESULTS)/6_final.odb \
	  --held $(FLIGHT_ROUND)/changed_nets.txt 2>&1 | tee $(FLIGHT_ROUND)/compare_layout.log
	$(PYTHON_EXE) flow/compare_gds.py $(CLOSURE_RESULTS)/6_final.gds $(FLIGHT_RESULTS)/6_final.gds \
	  --allow $(FLIGHT_MASKS) 2>&1 | tee $(FLIGHT_ROUND)/compare_gds.log

signoff-flight: flight flight-synth flight-xprop flight-compare check-abutment-flight
	python3 tests/scan/scan_sim.py --results $(FLIGHT_RESULTS) --build build/scan_flight
	signoff run signoff/ixia_sfp_flight.toml -j $(SIGNOFF_CORES) --record 2>&1 | tee build/signoff_flight.log
	@tail -n 1 build/signoff_flight.log | grep -q "^SIGNOFF \(OPEN\|PASS\)"

handoff-flight: flight
	$(call handoff_views,flight,$(WORK_HOME)/handoff_flight)

check-abutment-flight: handoff-flight
	python3 flow/check_abutment.py $(WORK_HOME)/handoff_flight/$(DESIGN).lef \
	  --tech-lef "$$($(ORFS) -s print-TECH_LEF | sed 's/^TECH_LEF: //')"

release-flight: flight
	@mkdir -p build/signoff/release
	python3 tests/scan/scan_sim.py --results $(FLIGHT_RESULTS) --build build/scan_flight
	signoff run signoff/ixia_sfp_flight.toml --release -j $(SIGNOFF_CORES) --out build/signoff/release/ixia_sfp_flight 2>&1 \
	  | tee build/release_flight.log
	@tail -n 1 build/release_flight.log | grep -q "^SIGNOFF PASS"

# timing of the saturation events, their repeater stages and the flag at ss,
# in the base (FLIGHT_REPORT_VARIANT=closure) or the stepping
FLIGHT_REPORT_VARIANT ?= flight
.PHONY: report-flight
report-flight:
	$(ORFS) FLOW_VARIANT=$(FLIGHT_REPORT_VARIANT) run RUN_SCRIPT=$(abspath flow/report_flight.tcl) \
	  RUN_LOG_NAME_STEM=report_flight
