# Equivalence of a saved stage's netlist with the RTL: make -f flow/flow.mk eqcheck
# LEVEL=pcc_slice [STAGE=3_place]. flow/flow.mk includes this file at its end.
# The checker refuses inputs behind a symbolic link (build/ is one) and inputs in its
# working folder, so it runs in the real folder with the inputs one level below.

EQUIV_DIR = $(realpath $(FLOW_BUILD))/equivalence
EQUIV_LIBS = $(SLOW_CELL_LIBS) $(LEVEL_LIBS)
empty :=
comma := ,
space := $(empty) $(empty)
EQUIV_LIB_LIST = $(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(EQUIV_LIBS),'$(lib)')))

.PHONY: eqcheck
eqcheck: $(MISSING_STAGE)
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/ref $(EQUIV_DIR)/net
	$(SYNTH_EXE) ref --top $(LEVEL) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) \
	  $(foreach box,$(LEVEL_BLACKBOXES),--blackbox $(box)) $(foreach p,$(LEVEL_PARAMETERS),-G $(p)) \
	  --findings $(EQUIV_DIR)/ref/findings.txt -o $(EQUIV_DIR)/ref/ref.v $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1
	STAGE_ODB=$(STAGE_ODB) STAGE_VERILOG=$(EQUIV_DIR)/net/net.v \
	  $(PNR_EXE) -exit $(FLOW_REPO)/flow/common/write_verilog.tcl > $(EQUIV_DIR)/net.log 2>&1
	cp -r $(FLOW_RESULTS)/1_2_hints $(EQUIV_DIR)/hints
	( echo "input_paths:"; \
	  echo "  - ['ref/ref.v', 'ref/ref.v.boxes']"; \
	  echo "  - ['net/net.v', 'ref/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(LEVEL)'"; \
	  echo "verilog_design2_top: '$(LEVEL)'"; \
	  echo "liberty_files: [$(EQUIV_LIB_LIST)]"; \
	  echo "mode: reset"; \
	  echo "reset: {rst_n: 0, ring_rst_n: 0}"; \
	  echo "reset_cycles: 8"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'ring_clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0, test_mode: 0}"; \
	  echo "hints: ['hints']"; \
	  echo "threads: $(FLOW_THREADS)"; \
	  echo "budget_wall_s: 1800"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'" ) > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV_RUN) job.yaml > run.log 2>&1; status=$$?; tail -5 run.log; exit $$status
