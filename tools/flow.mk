# ----------------------------------------------------------------------
# flow.mk
# Tool commands of synthesis, layout, equivalence and simulation
# ----------------------------------------------------------------------

# Included by the Makefile, which sets BUILD, THREADS, TOP, RTL_FILES,
# SIM_MODELS, SDC_FUNC and the bench variables.

SYNTH_TOOL := gatesyn
PNR_TOOL   := laypnr
EQ_TOOL    := eqcheck
SIM_TOOL   := poppy

TOOL_VERSIONS := $(shell $(SYNTH_TOOL) --version; $(PNR_TOOL) --version; $(EQ_TOOL) --version; $(SIM_TOOL) --version)

STAMPS    := $(BUILD)/stamps
SYNTH_DIR := $(BUILD)/synth
PNR_DIR   := $(BUILD)/pnr
BENCH_DIR := $(BUILD)/bench

# ----------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------

# $(STAMPS)/NAME.sha holds the hash of the tool versions and of the
# content of the files given, and is rewritten only when that hash
# changes. A stage that depends on it reruns on new content, not on a
# newer date.
define content_stamp
$(STAMPS)/$(1).sha: $(2) FORCE
	@mkdir -p $$(@D)
	@{ echo '$$(TOOL_VERSIONS)'; sha256sum $(2); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

.PHONY: FORCE tools-present
FORCE:

# The tools come with the machine; a missing one stops the run at once.
tools-present:
	@for tool in $(SYNTH_TOOL) $(PNR_TOOL) $(EQ_TOOL) $(SIM_TOOL) signoff verilator; do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

.DELETE_ON_ERROR:

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

SYNTH_INPUTS := $(RTL_FILES) $(SDC_FUNC) tools/synth.tcl
$(eval $(call content_stamp,synth,$(SYNTH_INPUTS)))

# An SDC line or a synthesis setting that names nothing (SDC-002) fails the stage.
$(SYNTH_DIR)/$(TOP).v: $(STAMPS)/synth.sha
	@mkdir -p $(@D)
	$(SYNTH_TOOL) tools/synth.tcl $(SYNTH_DIR) $(THREADS) $(SDC_FUNC) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 20 $(SYNTH_DIR)/synth.log; exit 1; }
	@if grep -n 'SDC-002' $(SYNTH_DIR)/synth.log; then echo "synthesis: a constraint names nothing"; exit 1; fi
	@grep -h 'FLOW-040' $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/vt.txt

# ----------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------

# Every stage stops where a constraint names nothing or a setting is
# guessed, and writes a run record beside its database.
PNR_RUN = BUILD_DIR=$(abspath $(BUILD)) THREADS=$(THREADS) \
  $(PNR_TOOL) -threads $(THREADS) -no_init -no_splash -exit --no-guess \
  --run-record $(PNR_DIR)/$(1).run.json -log $(PNR_DIR)/$(1).log $(2) > /dev/null \
  || { tail -n 30 $(PNR_DIR)/$(1).log; exit 1; }

PNR_SETUP := flow/setup.tcl $(SDC_FUNC)

$(eval $(call content_stamp,1_floorplan,$(SYNTH_DIR)/$(TOP).v $(PNR_SETUP) flow/floorplan.tcl))
$(PNR_DIR)/1_floorplan.def: $(STAMPS)/1_floorplan.sha
	@mkdir -p $(@D)
	$(call PNR_RUN,1_floorplan,flow/floorplan.tcl)

$(eval $(call content_stamp,2_1_scan,$(PNR_DIR)/1_floorplan.def $(PNR_SETUP) flow/scan_swap.tcl))
$(PNR_DIR)/2_1_scan.def: $(STAMPS)/2_1_scan.sha
	$(call PNR_RUN,2_1_scan,flow/scan_swap.tcl)

$(eval $(call content_stamp,2_2_pdn,$(PNR_DIR)/2_1_scan.def $(PNR_SETUP) flow/pdn.tcl))
$(PNR_DIR)/2_2_pdn.def: $(STAMPS)/2_2_pdn.sha
	$(call PNR_RUN,2_2_pdn,flow/pdn.tcl)

# The placement run ends on the checks of a legal placement with its
# macros, a connected grid, clocked registers and no unconstrained end.
PLACE_INPUTS := $(PNR_DIR)/2_2_pdn.def $(PNR_SETUP) flow/place.tcl flow/scan_stitch.tcl tools/place_checks.tcl
$(eval $(call content_stamp,3_place,$(PLACE_INPUTS)))
$(PNR_DIR)/3_place.def: $(STAMPS)/3_place.sha
	$(call PNR_RUN,3_place,tools/place_checks.tcl)

$(PNR_DIR)/3_place.v: $(PNR_DIR)/3_place.def tools/write_netlist.tcl
	LAYOUT_DB=$(PNR_DIR)/3_place.odb LAYOUT_NETLIST=$@ \
	  $(PNR_TOOL) -threads $(THREADS) -no_init -no_splash -exit -log $(PNR_DIR)/3_place_netlist.log tools/write_netlist.tcl > /dev/null

# ----------------------------------------------------------------------
# Clock tree, routing, ECO and hand-off views
# ----------------------------------------------------------------------

# Messages that the stages after placement raise on correct input, and
# that would otherwise stop a run under --no-guess:
#   STA-1140  the SRAM views have one typical corner and are read for both
#   STA-1122  the kit's FF RVT library lacks some XOR and XNOR arcs
#   STA-1556  the final check with two corners loaded names none of them
#   STA-9764  scan_out and the chain heads have no timing in func
#   DRT-9890  the kit's density rules, which the router does not enforce
#   LPN-0006  a timing view leaves out the crossings' internal exceptions
#             (views only: no path at the block's pins runs through them)
PNR_LATE_ALLOW := STA-1140 STA-1122 STA-1556 STA-9764 DRT-9890

# The tree builder's bound on skew is an option of this router alone.
export CTS_ARGS := -max_skew 40

PNR_RUN_LATE = BUILD_DIR=$(abspath $(BUILD)) THREADS=$(THREADS) \
  $(PNR_TOOL) -threads $(THREADS) -no_init -no_splash -exit --no-guess $(addprefix --allow ,$(PNR_LATE_ALLOW) $(3)) \
  --run-record $(PNR_DIR)/$(1).run.json -log $(PNR_DIR)/$(1).log $(2) > /dev/null \
  || { tail -n 30 $(PNR_DIR)/$(1).log; exit 1; }

VIEW_DIR := $(BUILD)/views

$(eval $(call content_stamp,4_cts,$(PNR_DIR)/3_place.def $(PNR_SETUP) flow/cts.tcl))
$(PNR_DIR)/4_cts.def: $(STAMPS)/4_cts.sha
	$(call PNR_RUN_LATE,4_cts,flow/cts.tcl)

$(eval $(call content_stamp,5_route,$(PNR_DIR)/4_cts.def $(PNR_SETUP) flow/route.tcl))
$(PNR_DIR)/5_3_fill.def: $(STAMPS)/5_route.sha
	$(call PNR_RUN_LATE,5_route,flow/route.tcl)

$(eval $(call content_stamp,6_1_eco,$(PNR_DIR)/5_3_fill.def $(PNR_SETUP) flow/eco.tcl))
$(PNR_DIR)/6_1_eco.def: $(STAMPS)/6_1_eco.sha
	$(call PNR_RUN_LATE,6_1_eco,flow/eco.tcl)

$(eval $(call content_stamp,6_final,$(PNR_DIR)/6_1_eco.def $(PNR_SETUP) flow/finish.tcl))
$(PNR_DIR)/6_final.def: $(STAMPS)/6_final.sha
	@mkdir -p $(VIEW_DIR)
	$(call PNR_RUN_LATE,6_final,flow/finish.tcl)

# The final stage writes the abstract, the netlist and the parasitics.
$(addprefix $(VIEW_DIR)/$(TOP),.lef .v _SS.spef _FF.spef): $(PNR_DIR)/6_final.def
	@test -s $@ || { echo "missing view: $@"; exit 1; }

# The constraints of each mode are written in a session of their own.
$(VIEW_DIR)/$(TOP)_%.sdc: $(PNR_DIR)/6_final.def flow/mode_sdc.tcl constraints/adwa_srch_%.sdc
	SDC_MODE=$* $(call PNR_RUN_LATE,6_sdc_$*,flow/mode_sdc.tcl)

# Each timing view is written in a session with its corner alone.
$(VIEW_DIR)/$(TOP)_SS.lib: $(PNR_DIR)/6_final.def flow/timing_view.tcl
	VIEW_CORNER=slow $(call PNR_RUN_LATE,6_view_ss,flow/timing_view.tcl,LPN-0006)

$(VIEW_DIR)/$(TOP)_FF.lib: $(PNR_DIR)/6_final.def flow/timing_view.tcl
	VIEW_CORNER=fast $(call PNR_RUN_LATE,6_view_ff,flow/timing_view.tcl,LPN-0006)

$(VIEW_DIR)/$(TOP).gds: $(PNR_DIR)/6_final.def flow/stream_gds.py
	$(PYTHON_EXE) flow/stream_gds.py --def $(PNR_DIR)/6_final.def --out $@ > $(PNR_DIR)/6_gds.log 2>&1 \
	  || { tail -n 20 $(PNR_DIR)/6_gds.log; exit 1; }

$(BUILD)/reports/clock_report.txt: $(PNR_DIR)/6_final.def scripts/clock_report.tcl
	CLOCK_REPORT=$(abspath $@) $(call PNR_RUN_LATE,6_clock_report,scripts/clock_report.tcl)
	@cat $@

# ----------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------

# The checker refuses paths through the build link and inputs in its own
# folder, so it runs in the real folder with its inputs one level below.
EQ_DIR   = $(realpath $(BUILD))/eq
LIB_DIR := /opt/orfs/flow/platforms/asap7/lib/NLDM
EQ_LIBS := $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $(LIB_DIR)/fakeram_256x64.lib \
           $(LIB_DIR)/fakeram7_256x32.lib $(LIB_DIR)/fakeram_256x128.lib

EQ_INPUTS := $(PNR_DIR)/3_place.v $(RTL_FILES) tools/eqcheck.yaml tools/remove_port.py
$(eval $(call content_stamp,eq,$(EQ_INPUTS)))

# The RTL ties scan_out to 0 and the flow stitches the chains to it, so
# the port leaves both designs; scan_en is held at 0 by the job.
$(BUILD)/eq.pass: $(STAMPS)/eq.sha $(SYNTH_DIR)/$(TOP).v
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	$(SYNTH_TOOL) ref --top $(TOP) $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
	  --findings $(EQ_DIR)/in/findings.txt -o $(EQ_DIR)/in/ref.v $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1 \
	  || { tail -n 20 $(EQ_DIR)/ref.log; exit 1; }
	python3 tools/remove_port.py scan_out $(PNR_DIR)/3_place.v $(EQ_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	cp tools/eqcheck.yaml $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && $(EQ_TOOL) --config job.yaml > eq.log 2>&1 || { tail -n 30 eq.log; exit 1; }
	@tail -n 3 $(EQ_DIR)/eq.log
	touch $@

# ----------------------------------------------------------------------
# Bench
# ----------------------------------------------------------------------

# The simulator builds the bench with Verilator's options, as sign-off
# does, and runs it once for each entry of the design's plusargs.
BENCH_INPUTS := $(BENCH_FILES) $(RTL_FILES) $(SIM_MODELS) design.json
$(eval $(call content_stamp,bench,$(BENCH_INPUTS)))

$(BENCH_DIR)/V$(BENCH_TOP): $(STAMPS)/bench.sha
	@mkdir -p $(@D)
	$(SIM_TOOL) verilate --binary --timing -j 2 --top-module $(BENCH_TOP) -Wno-fatal \
	  --Mdir $(BENCH_DIR)/obj $(addprefix -I,$(BENCH_INC)) \
	  $(CELL_MODELS) $(SIM_MODELS) $(RTL_FILES) $(BENCH_FILES) -o $(abspath $@) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -n 30 $(BENCH_DIR)/build.log; exit 1; }
