# Merganser-PCC build: sign-off checks, layout flow of each level, models
LEVELS := pcc_slice pcc_top
SIGNOFF ?= signoff
FLOW = $(MAKE) --no-print-directory -f flow/flow.mk

.PHONY: test ci lock bench mutants place route early eqcheck check-floorplan xcheck scan-shift model signoff clean

# the test command of the repository, as CI runs it
test ci:
	bash scripts/ci.sh

lock:
	$(SIGNOFF) lock

bench:
	for level in $(LEVELS); do $(SIGNOFF) run signoff/$$level.toml --only lock,design,bench --out build/signoff/$$level.bench || exit 1; done

mutants:
	for level in $(LEVELS); do $(SIGNOFF) run signoff/$$level.toml --only mutants --out build/signoff/$$level.mutants || exit 1; done

place:
	$(FLOW) place LEVEL=pcc_slice
	$(FLOW) views LEVEL=pcc_slice
	$(FLOW) place LEVEL=pcc_top

route:
	$(FLOW) route LEVEL=pcc_slice
	$(FLOW) route LEVEL=pcc_top

early:
	bash scripts/early.sh

eqcheck:
	$(FLOW) eqcheck LEVEL=pcc_slice

check-floorplan:
	for level in $(LEVELS); do bash scripts/check_floorplan.sh $$level || exit 1; done

# gate-level checks: no control output unknown after reset, and a flush of every scan chain
xcheck:
	for level in $(LEVELS); do for view in rtl synth; do bash scripts/xcheck.sh $$level $$view || exit 1; done; done

scan-shift:
	for level in $(LEVELS); do bash scripts/scan_shift.sh $$level || exit 1; done

include model/murphi/model.mk
-include scripts/reports.mk

# every level is rebuilt from its RTL where it is out of date, the slice with its hand-off
signoff:
	$(FLOW) handoff LEVEL=pcc_slice
	$(FLOW) final LEVEL=pcc_top
	for level in $(LEVELS); do $(SIGNOFF) run signoff/$$level.toml || exit 1; done

clean:
	rm -rf build/flow build/signoff
