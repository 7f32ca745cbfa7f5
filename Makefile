# Merganser-PCC build: sign-off checks, layout flow of each level, models
LEVELS := pcc_slice pcc_top
SIGNOFF ?= signoff
FLOW = $(MAKE) --no-print-directory -f flow/flow.mk

.PHONY: test ci lock bench mutants mutant-proofs throughput probes pair-model place route final handoff eco-layout early equivalence check-floorplan xcheck scan-shift model model-calibration signoff clean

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

final:
	$(FLOW) final LEVEL=pcc_slice
	$(FLOW) final LEVEL=pcc_top

# GDS, LEF, Liberty and SPEF for each corner, netlist and SDC of each level and revision
ECO_LEVELS := pcc_slice_eco pcc_top_eco
SLICE_ECO_BUILD = $(CURDIR)/build/flow/pcc_slice_eco
TOP_ECO_BUILD = $(CURDIR)/build/flow/pcc_top_eco
handoff: eco-layout
	$(FLOW) handoff LEVEL=pcc_slice
	$(FLOW) handoff LEVEL=pcc_top
	$(FLOW) handoff LEVEL=pcc_slice FLOW_BUILD=$(SLICE_ECO_BUILD) HANDOFF_DATABASE=
	$(FLOW) handoff LEVEL=pcc_top FLOW_BUILD=$(TOP_ECO_BUILD) SLICE_VIEWS=$(SLICE_ECO_BUILD)/views HANDOFF_DATABASE=

# the late-rule revision from the base databases: the slice's ECO stage, then the top with its views
eco-layout: eco-rtl
	$(FLOW) handoff LEVEL=pcc_slice
	$(FLOW) final LEVEL=pcc_top
	$(FLOW) eco LEVEL=pcc_slice
	$(FLOW) eco LEVEL=pcc_top

early:
	for level in $(LEVELS); do bash scripts/early.sh $$level || exit 1; done

equivalence:
	for level in $(LEVELS); do $(FLOW) equivalence LEVEL=$$level STAGE=6_final || exit 1; done

check-floorplan:
	for level in $(LEVELS); do $(FLOW) check-floorplan LEVEL=$$level STAGE=6_final || exit 1; done

# gate-level checks: no control output unknown after reset, and a flush of every scan chain
xcheck:
	for level in $(LEVELS); do for view in rtl synth; do bash scripts/xcheck.sh $$level $$view || exit 1; done; done

scan-shift:
	for level in $(LEVELS); do bash scripts/scan_shift.sh $$level || exit 1; done

# the top bench's throughput tests, outside the sign-off list
THROUGHPUT_TESTS ?= pair_rate three_pass eight_loaded
THROUGHPUT_SEED ?= 1
ONE_BOX_SEEDS ?= 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16
throughput:
	mkdir -p build/throughput
	python3 -c "import json; d = json.load(open('designs/pcc_top.json')); print('\\n'.join(d['files'] + d['bench']['files'] + ['tb/models/ICGx1_ASAP7_75t_R.sv']))" > build/throughput/top.f
	status=0; for run in $(addsuffix :$(THROUGHPUT_SEED),$(THROUGHPUT_TESTS)) $(addprefix one_box:,$(ONE_BOX_SEEDS)); do \
	  test=$${run%%:*}; seed=$${run##*:}; log=build/throughput/$$test.$$seed.log; \
	  $(SIM_RUN) -f build/throughput/top.f --top pcc_top_tb +test=$$test +seed=$$seed +period_ns=0.833 > $$log 2>&1; \
	  tail -1 $$log | grep -q '^BENCH PASS' || status=1; \
	  echo "$$test seed $$seed: $$(tail -1 $$log | cut -c1-40)"; \
	  grep -E '^ERROR|pair phase of|intervals' $$log | cut -c1-200; \
	done; exit $$status

# cycle accounts of the pair phase: the bench in the simulator with model/pcc_pair_probes.sv bound in
PROBE_LEVEL ?= slice
PROBE_ARGS ?= +test=workload +seed=1
probes:
	mkdir -p build/probes
	python3 -c "import json; d = json.load(open('designs/pcc_$(PROBE_LEVEL).json')); print('\\n'.join(d['files'] + d['bench']['files'] + ['tb/models/ICGx1_ASAP7_75t_R.sv', 'model/pcc_pair_probes.sv']))" > build/probes/$(PROBE_LEVEL).f
	$(SIM_RUN) -f build/probes/$(PROBE_LEVEL).f --top pcc_$(PROBE_LEVEL)_tb $(PROBE_ARGS) +period_ns=0.833 > build/probes/$(PROBE_LEVEL).log 2>&1
	grep -E '^(ACCOUNT|FIGURE tile|ERROR|BENCH)|pair phase of|intervals' build/probes/$(PROBE_LEVEL).log

# the broadcast pair phase that the block pair phase replaced, and 2 x 2 cell blocks, from the pair_rate tiles
PAIR_MODEL_SEEDS ?= 1 2 3 4 5 6
pair-model:
	mkdir -p build/pair_model
	python3 -c "import json; d = json.load(open('designs/pcc_top.json')); print('\\n'.join(d['files'] + d['bench']['files'] + ['tb/models/ICGx1_ASAP7_75t_R.sv']))" > build/pair_model/top.f
	for seed in $(PAIR_MODEL_SEEDS); do \
	  $(SIM_RUN) -f build/pair_model/top.f --top pcc_top_tb +test=pair_rate +seed=$$seed +points +period_ns=0.833 > build/pair_model/seed$$seed.log 2>&1; \
	done
	python3 model/pair_phase_model.py $(foreach seed,$(PAIR_MODEL_SEEDS),build/pair_model/seed$(seed).log)

# the top's mutants that no port can show, each proved or refuted on its own unit
mutant-proofs:
	rm -rf build/formal && mkdir -p build/formal
	cd tb/formal && sby -f -d $(CURDIR)/build/formal/parent_address parent_address.sby
	python3 tb/formal/lane_carry_bit.py build/formal/lane_carry_bit
# the proof's reader takes no concurrent assertions, so the ring node's two are left out of its copy
	mkdir -p build/formal/commit_take_src
	perl -0pe 's/\n\s*\w+: assert property \([^;]*;//g' rtl/pcc_ring_node.sv > build/formal/commit_take_src/pcc_ring_node.sv
	cd tb/formal && sby -f -d $(CURDIR)/build/formal/commit_take commit_take.sby
# rules of the union unit and the request queue that two mutants break; each mutated copy must fail
	python3 tb/formal/mutant_copies.py build/formal
	cd tb/formal && sby -f -d $(CURDIR)/build/formal/union_idle union_idle.sby prove
	cd tb/formal && sby -f -d $(CURDIR)/build/formal/union_idle_fail union_idle.sby mutant; test $$? -eq 2
	cd tb/formal && sby -f -d $(CURDIR)/build/formal/queue_drop queue_drop.sby prove
	cd tb/formal && sby -f -d $(CURDIR)/build/formal/queue_drop_fail queue_drop.sby mutant; test $$? -eq 2

# the reference model's pair phase against the probes on both benches' workload runs, seeds 1 to 8
model-calibration:
	sh model/run_calibration.sh

include model/murphi/model.mk
-include scripts/reports.mk
include eco/eco.mk

# every level of both revisions is rebuilt where it is out of date, the late rule's by its ECO stage
# the project's report scripts read the base runs, whatever their verdicts
# SIGNOFF_FLAGS=--record keeps the figures of a release run in runs/signoff.csv
SIGNOFF_FLAGS ?=
signoff: eco eco-layout
	status=0; for level in $(LEVELS) $(ECO_LEVELS); do $(SIGNOFF) run $(SIGNOFF_FLAGS) signoff/$$level.toml || status=1; done; \
	$(MAKE) --no-print-directory reports || status=1; exit $$status

clean:
	rm -rf build/flow build/signoff
