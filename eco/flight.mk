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
