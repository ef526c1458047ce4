# patched copies of rtl/ and tb/, ECO 1 alone in rtl1 and tb1, both ECOs in
# rtl and tb
ECO_BUILD := build/eco
ECO1_PATCHES := eco/eco1_rtl.patch eco/eco1_bench.patch
ECO2_PATCHES := eco/eco2_rtl.patch eco/eco2_bench.patch
ECO_INPUTS = $(sort $(wildcard rtl/* tb/*)) $(ECO1_PATCHES) $(ECO2_PATCHES) eco/eco.mk
ECO_CORES ?= 4

.PHONY: eco-rtl eco-patch eco-bench

# apply_patch folder, patch: every context line must match, so a hunk that
# needs fuzz is rejected, and a rejected hunk fails the target
define apply_patch
	@echo "eco-rtl: $(2)"
	@patch -d $(1) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- < $(2) \
	  || { echo "eco-rtl: $(2) does not apply"; exit 1; }
endef

eco-rtl:
	@mkdir -p $(ECO_BUILD)/stamps
	@hash=$$(sha256sum $(ECO_INPUTS) | sha256sum | cut -d' ' -f1); \
	if [ -d $(ECO_BUILD)/rtl ] && [ -d $(ECO_BUILD)/rtl1 ] && [ "$$hash" = "$$(cat $(ECO_BUILD)/stamps/rtl 2>/dev/null)" ]; then \
	  echo "eco-rtl: inputs unchanged"; \
	else \
	  rm -f $(ECO_BUILD)/stamps/rtl; \
	  $(MAKE) --no-print-directory eco-patch; \
	  echo $$hash > $(ECO_BUILD)/stamps/rtl; \
	fi

eco-patch:
	rm -rf $(ECO_BUILD)/patching $(ECO_BUILD)/rtl1 $(ECO_BUILD)/tb1 $(ECO_BUILD)/rtl $(ECO_BUILD)/tb
	mkdir -p $(ECO_BUILD)/patching
	cp -r rtl tb $(ECO_BUILD)/patching/
	$(call apply_patch,$(ECO_BUILD)/patching,eco/eco1_rtl.patch)
	$(call apply_patch,$(ECO_BUILD)/patching,eco/eco1_bench.patch)
	cp -r $(ECO_BUILD)/patching/rtl $(ECO_BUILD)/rtl1
	cp -r $(ECO_BUILD)/patching/tb $(ECO_BUILD)/tb1
	$(call apply_patch,$(ECO_BUILD)/patching,eco/eco2_rtl.patch)
	$(call apply_patch,$(ECO_BUILD)/patching,eco/eco2_bench.patch)
	mv $(ECO_BUILD)/patching/rtl $(ECO_BUILD)/rtl
	mv $(ECO_BUILD)/patching/tb $(ECO_BUILD)/tb
	rmdir $(ECO_BUILD)/patching

# the patched bench on both ECOs, then the same runs on ECO 1 alone, each
# through the sign-off configuration of the base with its design file swapped
eco-bench: eco-rtl
	sed 's|^design = .*|design = "design_eco.json"|' $(SIGNOFF_CONFIG) > $(ECO_BUILD)/ixia_sfp_eco.toml
	signoff run $(ECO_BUILD)/ixia_sfp_eco.toml --only design,bench -j $(ECO_CORES) \
	  --out $(ECO_BUILD)/signoff/bench 2>&1 | tee $(ECO_BUILD)/bench.log
	@tail -n 1 $(ECO_BUILD)/bench.log | grep -q "^SIGNOFF PARTIAL"
	sed 's|build/eco/rtl/|build/eco/rtl1/|; s|build/eco/tb/|build/eco/tb1/|' design_eco.json > $(ECO_BUILD)/design_eco1.json
	sed 's|^design = .*|design = "$(ECO_BUILD)/design_eco1.json"|' $(SIGNOFF_CONFIG) > $(ECO_BUILD)/ixia_sfp_eco1.toml
	signoff run $(ECO_BUILD)/ixia_sfp_eco1.toml --only design,bench -j $(ECO_CORES) \
	  --out $(ECO_BUILD)/signoff/bench1 2>&1 | tee $(ECO_BUILD)/bench1.log
	@tail -n 1 $(ECO_BUILD)/bench1.log | grep -q "^SIGNOFF PARTIAL"
