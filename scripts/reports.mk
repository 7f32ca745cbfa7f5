include tools/tools.mk

REPORT_OUT ?= build/reports
REPORT_PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
REPORT_PLATFORM ?= $(FLOW_HOME)/platforms/asap7

# libraries of each corner, macros last
REPORT_NLDM := $(REPORT_PLATFORM)/lib/NLDM
REPORT_VTS := L R SL
report_cells = $(foreach vt,$(REPORT_VTS),$(REPORT_NLDM)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(REPORT_NLDM)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(REPORT_NLDM)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(REPORT_NLDM)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib \
  $(REPORT_NLDM)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz)
REPORT_MACROS := fakeram7_256x34 fakeram_256x64 fakeram7_256x32 fakeregfile_128x64
REPORT_MACRO_LIBS := $(foreach macro,$(REPORT_MACROS),$(REPORT_NLDM)/$(macro).lib)
REPORT_LIBS_slow := $(call report_cells,SS) $(REPORT_MACRO_LIBS)
REPORT_LIBS_fast := $(call report_cells,FF) $(REPORT_MACRO_LIBS)
REPORT_LIBS_typical := $(call report_cells,TT) $(REPORT_MACRO_LIBS)
REPORT_LEFS := $(REPORT_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(REPORT_VTS),$(REPORT_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(REPORT_MACROS),$(REPORT_PLATFORM)/lef/$(macro).lef)

# finished layouts of both levels
SLICE_RESULTS ?= build/flow/pcc_slice/results/asap7/pcc_slice/base
TOP_RESULTS ?= build/flow/pcc_top/results/asap7/pcc_top/base
SLICE_LAYOUT ?= $(SLICE_RESULTS)/6_final.odb
TOP_LAYOUT ?= $(TOP_RESULTS)/6_final.odb

# Netlists and parasitics of both levels: by default those of the sign-off runs, with
# REPORT_FROM = flow the finished layouts' netlists and view parasitics, and with
# REPORT_FROM = levels those that report-levels writes from any saved stage.
REPORT_FROM ?= signoff
SLICE_RUN ?= build/signoff/pcc_slice
TOP_RUN ?= build/signoff/pcc_top
LEVELS_OUT := $(REPORT_OUT)/levels
REPORT_CORNERS := slow fast typical
ifeq ($(REPORT_FROM),levels)
SLICE_NETLIST ?= $(LEVELS_OUT)/pcc_slice.v
TOP_NETLIST ?= $(LEVELS_OUT)/pcc_top.v
$(foreach corner,$(REPORT_CORNERS),$(eval SLICE_SPEF_$(corner) ?= $(LEVELS_OUT)/pcc_slice.spef))
$(foreach corner,$(REPORT_CORNERS),$(eval TOP_SPEF_$(corner) ?= $(LEVELS_OUT)/pcc_top.spef))
else ifeq ($(REPORT_FROM),flow)
SLICE_NETLIST ?= build/flow/pcc_slice/results/6_final.v
TOP_NETLIST ?= build/flow/pcc_top/results/6_final.v
$(foreach corner,$(REPORT_CORNERS),$(eval SLICE_SPEF_$(corner) ?= build/flow/pcc_slice/views/pcc_slice_$(subst typical,typ,$(corner)).spef))
$(foreach corner,$(REPORT_CORNERS),$(eval TOP_SPEF_$(corner) ?= build/flow/pcc_top/views/pcc_top_$(subst typical,typ,$(corner)).spef))
else
SLICE_NETLIST ?= $(SLICE_RUN)/layout/final.v
TOP_NETLIST ?= $(TOP_RUN)/layout/final.v
SIGNOFF_CORNER_slow := SS
SIGNOFF_CORNER_fast := FF
SIGNOFF_CORNER_typical := TT
$(foreach corner,$(REPORT_CORNERS),$(eval SLICE_SPEF_$(corner) ?= $(SLICE_RUN)/parasitics/$(SIGNOFF_CORNER_$(corner)).spef))
$(foreach corner,$(REPORT_CORNERS),$(eval TOP_SPEF_$(corner) ?= $(TOP_RUN)/parasitics/$(SIGNOFF_CORNER_$(corner)).spef))
endif

.PHONY: reports report-levels report-flat-timing report-clock-skew report-utilization report-slvt report-idle-power report-faults

reports: report-flat-timing report-clock-skew report-utilization report-slvt report-idle-power

# netlist and parasitics of each level's layout
SLICE_VIEW_LIB ?= build/flow/pcc_slice/views/pcc_slice_slow.lib
define level_parasitics
	test -f $(2) || { echo "report-levels: FAIL: missing layout $(2)"; exit 1; }
	@echo "netlist and parasitics $(1): $(2)"
	@PARASITICS_LIBS='$(REPORT_LIBS_slow) $(3)' PARASITICS_ODB=$(2) \
	PARASITICS_VERILOG=$(LEVELS_OUT)/$(1).v PARASITICS_SPEF=$(LEVELS_OUT)/$(1).spef \
	PLATFORM_DIR=$(REPORT_PLATFORM) $(PNR_EXE) -threads 1 -exit scripts/level_parasitics.tcl > $(LEVELS_OUT)/$(1).log 2>&1 \
	  || { tail -5 $(LEVELS_OUT)/$(1).log; echo "report-levels: FAIL: $(1), see $(LEVELS_OUT)/$(1).log"; exit 1; }
	printf '%s\t%s\n' $(1) $(2) >> $(LEVELS_OUT)/sources.tsv
endef

report-levels:
	mkdir -p $(LEVELS_OUT)
	rm -f $(LEVELS_OUT)/sources.tsv
	$(call level_parasitics,pcc_slice,$(SLICE_LAYOUT))
	$(call level_parasitics,pcc_top,$(TOP_LAYOUT),$(SLICE_VIEW_LIB))
	cat $(LEVELS_OUT)/sources.tsv

# flat timing of the top with the eight slices, a session for each mode and corner
FLAT_OUT := $(REPORT_OUT)/flat
FLAT_THREADS ?= 2
FLAT_PATHS ?= 10
FLAT_SESSIONS := func_slow func_fast shift_slow shift_fast
# The top's SDC leaves out the crossings inside the slices, which a flat session sees.
# The constraints that bound them are read after the top's own.
FLAT_EXTRA_SDC ?= $(wildcard constraints/pcc_top_flat.sdc)
flat_mode = $(word 1,$(subst _, ,$(1)))
flat_corner = $(word 2,$(subst _, ,$(1)))

.PHONY: report-always
$(FLAT_OUT)/%/figures.tsv: report-always
	for file in $(SLICE_NETLIST) $(TOP_NETLIST) $(SLICE_SPEF_$(call flat_corner,$*)) $(TOP_SPEF_$(call flat_corner,$*)) $(FLAT_EXTRA_SDC); do \
	  test -f $$file || { echo "flat timing: FAIL: missing file $$file"; exit 1; }; \
	done
	rm -rf $(FLAT_OUT)/$* && mkdir -p $(FLAT_OUT)/$*
	@echo "flat timing $*: $(SLICE_NETLIST) $(TOP_NETLIST)"
	@FLAT_OUT=$(FLAT_OUT)/$* FLAT_MODE=$(call flat_mode,$*) FLAT_CORNER=$(call flat_corner,$*) \
	FLAT_LIBS='$(REPORT_LIBS_$(call flat_corner,$*))' FLAT_NETLISTS='$(SLICE_NETLIST) $(TOP_NETLIST)' \
	FLAT_TOP=pcc_top FLAT_BLOCK=pcc_slice FLAT_BLOCK_SPEF=$(SLICE_SPEF_$(call flat_corner,$*)) \
	FLAT_TOP_SPEF=$(TOP_SPEF_$(call flat_corner,$*)) FLAT_SDC='constraints/pcc_top_$(call flat_mode,$*).sdc $(FLAT_EXTRA_SDC)' \
	FLAT_PATHS=$(FLAT_PATHS) FLAT_CLOCK=clk \
	$(PNR_EXE) -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl > $(FLAT_OUT)/$*.log 2>&1 \
	  || { grep -E "^(Error|\[ERROR)" $(FLAT_OUT)/$*.log; echo "flat timing: FAIL: session $*, see $(FLAT_OUT)/$*.log"; exit 1; }

report-flat-timing: $(foreach session,$(FLAT_SESSIONS),$(FLAT_OUT)/$(session)/figures.tsv)
	$(REPORT_PYTHON) scripts/flat_timing.py --paths $(FLAT_PATHS) --out $(FLAT_OUT)/summary.txt \
	  $(foreach session,$(FLAT_SESSIONS),$(FLAT_OUT)/$(session))

# clock arrival at every register from the clk port, in the functional sessions
report-clock-skew: $(FLAT_OUT)/func_slow/figures.tsv $(FLAT_OUT)/func_fast/figures.tsv
	$(REPORT_PYTHON) scripts/clock_skew.py --pin-skew 20 --insertion 650 --block-skew 40 --skew 120 \
	  --macros "$(REPORT_MACROS)" --out $(REPORT_OUT)/clock_skew.txt $(FLAT_OUT)/func_slow $(FLAT_OUT)/func_fast

# instances by master of each level's layout
USAGE_OUT := $(REPORT_OUT)/usage
define cell_usage
	mkdir -p $(USAGE_OUT)
	test -f $(2) || { echo "cell usage: FAIL: missing layout $(2)"; exit 1; }
	@echo "cell usage $(1): $(2)"
	@USAGE_LAYOUT=$(2) USAGE_LEFS='$(REPORT_LEFS)' USAGE_OUT=$(USAGE_OUT)/$(1).tsv \
	$(PNR_EXE) -threads 1 -exit scripts/cell_usage.tcl > $(USAGE_OUT)/$(1).log 2>&1 \
	  || { tail -5 $(USAGE_OUT)/$(1).log; echo "cell usage: FAIL: $(1), see $(USAGE_OUT)/$(1).log"; exit 1; }
	printf 'layout\t%s\n' $(2) >> $(USAGE_OUT)/$(1).tsv
endef

report-utilization:
	$(call cell_usage,pcc_slice,$(SLICE_LAYOUT))
	$(REPORT_PYTHON) scripts/utilization.py --target 62 --band 6 --out $(REPORT_OUT)/utilization.txt $(USAGE_OUT)/pcc_slice.tsv

report-slvt:
	$(call cell_usage,pcc_slice,$(SLICE_LAYOUT))
	$(call cell_usage,pcc_top,$(TOP_LAYOUT))
	$(REPORT_PYTHON) scripts/slvt_share.py --limit 32 --out $(REPORT_OUT)/slvt_share.txt \
	  $(USAGE_OUT)/pcc_slice.tsv $(USAGE_OUT)/pcc_top.tsv

# idle against busy power of the workload run, at each level that has a finished layout
IDLE_LEVELS ?= pcc_slice pcc_top
POWER_OUT := $(REPORT_OUT)/power
POWER_THREADS ?= 2
POWER_PLUSARGS ?= +test=workload +period_ns=0.833
# POWER_REVISION = eco runs the late-rule revision's testbench (make eco writes it)
POWER_REVISION ?=
power_netlists_pcc_slice = $(SLICE_NETLIST)
power_netlists_pcc_top = $(SLICE_NETLIST) $(TOP_NETLIST)
power_spef_pcc_slice = $(SLICE_SPEF_typical)
power_spef_pcc_top = $(TOP_SPEF_typical)
power_blocks_pcc_top = u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7

report-idle-power:
	@for level in $(IDLE_LEVELS); do \
	  case $$level in \
	    pcc_slice) netlists='$(power_netlists_pcc_slice)'; spef=$(power_spef_pcc_slice); block_spef=; blocks= ;; \
	    pcc_top) netlists='$(power_netlists_pcc_top)'; spef=$(power_spef_pcc_top); \
	      block_spef=$(SLICE_SPEF_typical); blocks='$(power_blocks_pcc_top)' ;; \
	    *) echo "idle power: FAIL: unknown level $$level"; exit 1 ;; \
	  esac; \
	  POWER_NETLISTS="$$netlists" POWER_SPEF=$$spef POWER_BLOCK_SPEF="$$block_spef" POWER_BLOCKS="$$blocks" \
	  POWER_BLOCK=$$([ -n "$$blocks" ] && echo pcc_slice) POWER_LIBS='$(REPORT_LIBS_typical)' \
	  POWER_CELL_MODELS=$(REPORT_PLATFORM)/verilog/stdcell POWER_PLUSARGS='$(POWER_PLUSARGS)' \
	  POWER_THREADS=$(POWER_THREADS) POWER_LIMIT=15 SIM_RUN='$(SIM_RUN)' PNR_EXE=$(PNR_EXE) \
	  POWER_DESIGN=$(if $(POWER_REVISION),designs/$${level}_$(POWER_REVISION).json) \
	  bash scripts/idle_power.sh $$level $(POWER_OUT)/$$level || exit 1; \
	done

# each report script on bad copies of the reports above, where it must fail
report-faults:
	bash scripts/report_faults.sh $(REPORT_OUT)
