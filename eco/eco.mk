ECO_BUILD := build/eco
ECO_RTL ?= $(ECO_BUILD)/rtl
ECO_PATCH = patch -d $(ECO_BUILD) -p1 -F0 -N -s --no-backup-if-mismatch -r -

ifndef SIM_RUN
include tools/tools.mk
endif

.PHONY: eco eco-rtl eco-verification eco-union eco-bench eco-coverage eco-mutants

eco: eco-rtl eco-verification

# no fuzz, so a hunk whose context has changed in the frozen RTL fails
eco-rtl:
	rm -rf $(ECO_BUILD)/rtl
	mkdir -p $(ECO_BUILD)
	cp -r rtl $(ECO_BUILD)/rtl
	$(ECO_PATCH) < eco/rtl.patch

eco-verification:
	rm -rf $(ECO_BUILD)/model $(ECO_BUILD)/tb
	mkdir -p $(ECO_BUILD)
	cp -r model tb $(ECO_BUILD)/
	$(ECO_PATCH) < eco/verification.patch

# union unit bench against its reference; ECO_RTL=rtl runs it on the base RTL
ECO_UNION_FILES = $(ECO_RTL)/pcc_sram_256x32.sv tb/models/fakeram7_256x32.sv $(ECO_BUILD)/model/pcc_union_ref.sv \
  $(ECO_RTL)/pcc_union.sv $(ECO_BUILD)/tb/unit/pcc_union_tb.sv
ECO_SEED ?= 1

eco-union: eco
	printf '%s\n' $(ECO_UNION_FILES) > $(ECO_BUILD)/pcc_union.f
	$(SIM_RUN) -f $(ECO_BUILD)/pcc_union.f --top pcc_union_tb +seed=$(ECO_SEED) > $(ECO_BUILD)/pcc_union.log 2>&1; \
	  status=$$?; grep -E '^(ERROR|MISMATCH|FIGURE|PASS|FAIL)' $(ECO_BUILD)/pcc_union.log | head -40; \
	  [ $$status -eq 0 ] && grep -q '^PASS pcc_union_tb' $(ECO_BUILD)/pcc_union.log

eco-bench: eco
	for level in $(LEVELS); do $(SIGNOFF) run signoff/$${level}_eco.toml --only lock,design,bench --out build/signoff/$$level.eco.bench || exit 1; done

eco-coverage: eco
	for level in $(LEVELS); do $(SIGNOFF) run signoff/$${level}_eco.toml --only coverage --out build/signoff/$$level.eco.coverage || exit 1; done

eco-mutants: eco
	for level in $(LEVELS); do $(SIGNOFF) run signoff/$${level}_eco.toml --only mutants --out build/signoff/$$level.eco.mutants || exit 1; done
