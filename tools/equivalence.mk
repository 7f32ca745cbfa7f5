# Equivalence of a saved stage's netlist with the RTL, in two proofs:
#   equivalence-layout   the stage's netlist against the synthesized one, register by register
#   equivalence-rtl  the synthesized netlist against the RTL, guided by synthesis' stages
# make -f flow/flow.mk equivalence LEVEL=pcc_slice [STAGE=3_place] runs both. flow/flow.mk
# includes this file at its end. The checker refuses inputs behind a symbolic link
# (build/ is one) and inputs in its working folder, so it runs in the real folder with
# the inputs one level below.

EQUIV_DIR = $(realpath $(FLOW_BUILD))/equivalence
EQUIV_LIBS = $(SLOW_CELL_LIBS) $(LEVEL_LIBS)
EQUIV_WALL ?= 300
EQUIV_DROP_PORTS ?= scan_out
EQUIV_SYN_NETLIST ?= $(FLOW_RESULTS)/1_2_yosys.v
empty :=
comma := ,
space := $(empty) $(empty)
EQUIV_LIB_LIST = $(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(EQUIV_LIBS),'$(lib)')))

.PHONY: equivalence equivalence-layout equivalence-rtl equivalence-inputs
equivalence: equivalence-layout equivalence-rtl

equivalence-inputs: $(MISSING_STAGE)
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/ref $(EQUIV_DIR)/net $(EQUIV_DIR)/syn
	cp $(EQUIV_SYN_NETLIST) $(EQUIV_DIR)/syn/syn.v
	cp -r $(FLOW_RESULTS)/1_2_hints $(EQUIV_DIR)/hints
	STAGE_ODB=$(STAGE_ODB) STAGE_VERILOG=$(EQUIV_DIR)/net/net.v \
	  $(PNR_EXE) -exit $(FLOW_REPO)/flow/common/write_verilog.tcl > $(EQUIV_DIR)/net.log 2>&1

	cp $(FLOW_RESULTS)/1_2_yosys.v $(EQUIV_DIR)/net/syn.v
# The stitched chains drive the scan outputs, which the synthesized netlist ties low. Both
# netlists of the layout proof keep them as inner wires, so that they are left unseen.
	for port in $(EQUIV_DROP_PORTS); do \
	  PORT=$$port perl -0pi -e 'my $$p = $$ENV{PORT}; s/(module\s+\S+\s*\([^;]*?),\s*\Q$$p\E(?=\s*[,)])/$$1/; s/^(\s*)output(\s+\[[^\]]*\])?\s+\Q$$p\E;/$$1wire$$2 $$p;/m' \
	    $(EQUIV_DIR)/net/syn.v $(EQUIV_DIR)/net/net.v || exit 1; \
	done

# layout: the stage keeps every register under its name, so the proof pairs them. The
# chains add readers to the flops that launch crossings (their scan inputs, unused while
# scan_en is low), which the control rule takes for new hazards, so it is off here as in
# the proof against the RTL.
equivalence-layout: equivalence-inputs
	( echo "input_paths: ['net/syn.v', 'net/net.v']"; \
	  echo "verilog_design1_top: '$(LEVEL)'"; \
	  echo "verilog_design2_top: '$(LEVEL)'"; \
	  echo "liberty_files: [$(EQUIV_LIB_LIST)]"; \
	  echo "registers: paired"; \
	  echo "clock: ['clk', 'ring_clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0, test_mode: 0}"; \
	  echo "threads: $(FLOW_THREADS)"; \
	  echo "budget_wall_s: 900"; \
	  echo "report_json: 'layout.json'"; \
	  echo "log_file: 'layout.log'" ) > $(EQUIV_DIR)/layout.yaml
	cd $(EQUIV_DIR) && $(EQUIV_RUN) layout.yaml > layout_run.log 2>&1; status=$$?; tail -4 layout_run.log; exit $$status

# synthesis: the reference is written from the RTL, and the job follows the reference's help.
# The checker finds the register relation of the slice only by way of the stages that
# synthesis writes into its hints folder (a guide line in hints.lec), so a netlist from
# a synthesis without them is refused here rather than left undecided after the budget.
equivalence-rtl: equivalence-inputs
	@grep -q '^guide ' $(EQUIV_DIR)/hints/hints.lec || \
	  { echo "equivalence-rtl: $(FLOW_RESULTS)/1_2_hints holds no stages; synthesize $(LEVEL) again"; exit 1; }
	$(SYNTH_EXE) ref --top $(LEVEL) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) \
	  $(foreach box,$(LEVEL_BLACKBOXES),--blackbox $(box)) $(foreach p,$(LEVEL_PARAMETERS),-G $(p)) \
	  --findings $(EQUIV_DIR)/ref/findings.txt -o $(EQUIV_DIR)/ref/ref.v $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1
	( echo "input_paths:"; \
	  echo "  - ['ref/ref.v', 'ref/ref.v.boxes']"; \
	  echo "  - ['syn/syn.v', 'ref/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(LEVEL)'"; \
	  echo "verilog_design2_top: '$(LEVEL)'"; \
	  echo "liberty_files: [$(EQUIV_LIB_LIST)]"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'ring_clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0, test_mode: 0}"; \
	  echo "hints: ['hints']"; \
	  echo "threads: $(FLOW_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL)"; \
	  echo "report_json: 'rtl.json'"; \
	  echo "log_file: 'rtl.log'" ) > $(EQUIV_DIR)/rtl.yaml
	cd $(EQUIV_DIR) && $(EQUIV_RUN) rtl.yaml > rtl_run.log 2>&1; status=$$?; tail -5 rtl_run.log; exit $$status
