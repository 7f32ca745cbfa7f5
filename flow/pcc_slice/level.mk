# ECO revision: the late link rule applied to the base revision's routed slice
# make -f flow/flow.mk eco LEVEL=pcc_slice [ECO_BASE=folder of another build's pcc_slice]
ECO_BASE ?= $(FLOW_REPO)/build/flow/pcc_slice
ECO_BASE_RESULTS := $(ECO_BASE)/results/asap7/pcc_slice/$(FLOW_VARIANT)
ECO_BUILD := $(FLOW_REPO)/build/flow/pcc_slice_eco
ECO_RESULTS := $(ECO_BUILD)/results/asap7/pcc_slice/$(FLOW_VARIANT)
ECO_REPORTS := $(ECO_BUILD)/reports/asap7/pcc_slice/$(FLOW_VARIANT)
ECO_LOGS := $(ECO_BUILD)/logs/asap7/pcc_slice/$(FLOW_VARIANT)
ECO_DESIGN_JSON := $(FLOW_REPO)/designs/pcc_slice_eco.json
ECO_SCRIPTS := $(FLOW_REPO)/flow/pcc_slice
ECO_FLOW = $(MAKE) --no-print-directory -f $(FLOW_REPO)/flow/flow.mk LEVEL=pcc_slice \
  FLOW_BUILD=$(ECO_BUILD) DESIGN_JSON=$(ECO_DESIGN_JSON)
ECO_FILL_CELLS := $(foreach vt,L R SL,$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(vt)))

.PHONY: eco eco-synth eco-views eco-equivalence eco-timing eco-scan eco-finish
ifneq ($(FLOW_BUILD),$(ECO_BUILD))
eco: $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/1_2_yosys.v
	$(ECO_FLOW) views

# patched RTL, made by the top-level Makefile's eco-rtl target
ECO_RTL := $(FLOW_REPO)/build/eco/rtl/pcc_union.sv
$(ECO_RTL): $(FLOW_REPO)/eco/rtl.patch $(wildcard $(FLOW_REPO)/rtl/*.sv)
	$(MAKE) --no-print-directory -C $(FLOW_REPO) eco-rtl

# synthesis of the patched RTL with the base revision's script and settings
eco-synth: $(ECO_RESULTS)/1_2_yosys.v
$(ECO_RESULTS)/1_2_yosys.v: $(ECO_RTL)
	$(ECO_FLOW) $@

# link select and root sizes of the base netlist, by simulation against the RTL's signals
$(ECO_RESULTS)/link_nets.tcl: $(ECO_BASE_RESULTS)/6_final.odb $(ECO_SCRIPTS)/eco_nets.py
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	python3 $(ECO_SCRIPTS)/eco_nets.py --netlist $(ECO_BASE_RESULTS)/6_final.v --liberty $(SLOW_CELL_LIBS) --tcl $@ > $(ECO_LOGS)/link_nets.log 2>&1 \
	  || (cat $(ECO_LOGS)/link_nets.log; exit 1)
	cat $(ECO_LOGS)/link_nets.log

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_BASE_RESULTS)/6_final.odb $(ECO_RESULTS)/link_nets.tcl $(ECO_SCRIPTS)/eco.tcl
	ECO_START_ODB=$< ECO_NETS=$(ECO_RESULTS)/link_nets.tcl ECO_RESULTS=$(ECO_RESULTS) ECO_REPORTS=$(ECO_REPORTS) \
	ECO_THREADS=$(FLOW_THREADS) ECO_DONT_USE='$(PNR_DONT_USE)' ECO_FILL_CELLS='$(ECO_FILL_CELLS)' PLATFORM_DIR=$(PLATFORM_DIR) \
	SLOW_LIBS='$(SLOW_CELL_LIBS) $(MACRO_LIBS)' FAST_LIBS='$(subst _SS_,_FF_,$(SLOW_CELL_LIBS)) $(MACRO_LIBS)' \
	$(PNR_EXE) -exit $(ECO_SCRIPTS)/eco.tcl > $(ECO_LOGS)/6_eco.log 2>&1 || (tail -30 $(ECO_LOGS)/6_eco.log; exit 1)
	cp $(ECO_BASE_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc

# final report, netlist, DEF and GDS as the base flow writes them
$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_FLOW) eco-finish

eco-views:
	$(ECO_FLOW) views

eco-equivalence:
	$(ECO_FLOW) equivalence STAGE=6_final

# routed timing of the ECO in each mode, slow corner for setup and fast for hold
eco-timing:
	$(ECO_FLOW) timing STAGE=6_final STAGE_CLOCKS=propagated STAGE_WIRES=extracted
	mkdir -p $(ECO_REPORTS)/shift
	$(ECO_FLOW) timing STAGE=6_final STAGE_CLOCKS=propagated STAGE_WIRES=extracted \
	  FLOW_SDC=$(FLOW_REPO)/constraints/pcc_slice_shift.sdc FLOW_REPORTS=$(ECO_REPORTS)/shift

# chains and clock leaves against the base's
eco-scan:
	python3 $(FLOW_REPO)/scripts/eco_scan_check.py --base $(ECO_BASE)/results/6_final.v \
	  --eco $(ECO_BUILD)/results/6_final.v --chains $(ECO_BASE)/results/scan_chains.json
else
eco-finish:
	cp $(FLOW_RESULTS)/6_1_fill.sdc $(FLOW_RESULTS)/6_final.sdc
	$(ORFS) do-6_report do-gds
	cp $(FLOW_RESULTS)/6_final.gds $(FLOW_RESULTS)/6_final.v $(FLOW_RESULTS)/6_final.def $(FLOW_BUILD)/results/
endif
