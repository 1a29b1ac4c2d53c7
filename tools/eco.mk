# ----------------------------------------------------------------------
# eco.mk
# Tool commands of the release 1.1 ECO
# ----------------------------------------------------------------------

ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_PNR_DIR   := $(ECO_DIR)/pnr
ECO_VIEW_DIR  := $(ECO_DIR)/views
ECO_BENCH_DIR := $(ECO_DIR)/bench

# ----------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------

# Sign-off proves the final netlist of the ECO equal to this netlist.
$(eval $(call content_stamp,eco_synth,$(ECO_RTL_FILES) $(SDC_FUNC) tools/synth.tcl))
$(ECO_SYNTH_DIR)/$(TOP).v: $(STAMPS)/eco_synth.sha
	@mkdir -p $(@D)
	$(SYNTH_TOOL) tools/synth.tcl $(ECO_SYNTH_DIR) $(THREADS) $(SDC_FUNC) $(ECO_RTL_FILES) > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	@if grep -n 'SDC-002' $(ECO_SYNTH_DIR)/synth.log; then echo "synthesis: a constraint names nothing"; exit 1; fi
	@cat $(ECO_SYNTH_DIR)/vt.txt

# ----------------------------------------------------------------------
# Bench of the patched copy
# ----------------------------------------------------------------------

$(eval $(call content_stamp,eco_bench,$(ECO_RTL_FILES) $(ECO_BENCH_FILES) $(SIM_MODELS) eco/design.json))
$(ECO_BENCH_DIR)/V$(BENCH_TOP): $(STAMPS)/eco_bench.sha
	@mkdir -p $(@D)
	$(SIM_TOOL) verilate --binary --timing -j 2 --top-module $(BENCH_TOP) -Wno-fatal \
	  --Mdir $(ECO_BENCH_DIR)/obj $(addprefix -I,$(BENCH_INC)) \
	  $(CELL_MODELS) $(SIM_MODELS) $(ECO_RTL_FILES) $(ECO_BENCH_FILES) -o $(abspath $@) > $(ECO_BENCH_DIR)/build.log 2>&1 \
	  || { tail -n 30 $(ECO_BENCH_DIR)/build.log; exit 1; }

# ----------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------

# The ECO's stages read and write build/eco/pnr, and the final stage
# writes the views to build/eco/views, with the flow's own scripts.
ECO_RUN = BUILD_DIR=$(abspath $(ECO_DIR)) THREADS=$(THREADS) $(4) \
  $(PNR_TOOL) -threads $(THREADS) -no_init -no_splash -exit --no-guess $(addprefix --allow ,$(PNR_LATE_ALLOW) $(3)) \
  --run-record $(ECO_PNR_DIR)/$(1).run.json -log $(ECO_PNR_DIR)/$(1).log $(2) > /dev/null \
  || { tail -n 30 $(ECO_PNR_DIR)/$(1).log; exit 1; }

$(eval $(call content_stamp,7_1_change,$(ECO_PNR_DIR)/6_release.def $(PNR_SETUP) eco/change.tcl eco/saturated_flag.tcl eco/spare_cells.tcl))
$(ECO_PNR_DIR)/7_1_change.def: $(STAMPS)/7_1_change.sha
	$(call ECO_RUN,7_1_change,eco/change.tcl)

$(eval $(call content_stamp,7_2_timing,$(ECO_PNR_DIR)/7_1_change.def $(PNR_SETUP) eco/timing.tcl))
$(ECO_PNR_DIR)/7_2_timing.def: $(STAMPS)/7_2_timing.sha
	$(call ECO_RUN,7_2_timing,eco/timing.tcl)

$(eval $(call content_stamp,eco_final,$(ECO_PNR_DIR)/7_2_timing.def $(PNR_SETUP) flow/finish.tcl))
$(ECO_PNR_DIR)/6_final.def: $(STAMPS)/eco_final.sha
	@mkdir -p $(ECO_VIEW_DIR)
	$(call ECO_RUN,6_final,flow/finish.tcl,,FINISH_FROM=7_2_timing)

$(addprefix $(ECO_VIEW_DIR)/$(TOP),.lef .v _SS.spef _FF.spef): $(ECO_PNR_DIR)/6_final.def
	@test -s $@ || { echo "missing view: $@"; exit 1; }

$(ECO_VIEW_DIR)/$(TOP)_%.sdc: $(ECO_PNR_DIR)/6_final.def flow/mode_sdc.tcl constraints/adwa_srch_%.sdc
	$(call ECO_RUN,6_sdc_$*,flow/mode_sdc.tcl,,SDC_MODE=$*)

$(ECO_VIEW_DIR)/$(TOP)_SS.lib: $(ECO_PNR_DIR)/6_final.def flow/timing_view.tcl
	$(call ECO_RUN,6_view_ss,flow/timing_view.tcl,LPN-0006,VIEW_CORNER=slow)

$(ECO_VIEW_DIR)/$(TOP)_FF.lib: $(ECO_PNR_DIR)/6_final.def flow/timing_view.tcl
	$(call ECO_RUN,6_view_ff,flow/timing_view.tcl,LPN-0006,VIEW_CORNER=fast)

$(ECO_VIEW_DIR)/$(TOP).gds: $(ECO_PNR_DIR)/6_final.def flow/stream_gds.py
	$(PYTHON_EXE) flow/stream_gds.py --def $(ECO_PNR_DIR)/6_final.def --out $@ > $(ECO_PNR_DIR)/6_gds.log 2>&1 \
	  || { tail -n 20 $(ECO_PNR_DIR)/6_gds.log; exit 1; }

$(ECO_DIR)/reports/clock_report.txt: $(ECO_PNR_DIR)/6_final.def scripts/clock_report.tcl
	$(call ECO_RUN,6_clock_report,scripts/clock_report.tcl,,CLOCK_REPORT=$(abspath $@))
	@cat $@

# ----------------------------------------------------------------------
# Equivalence of the ECO
# ----------------------------------------------------------------------

# The final netlist of the ECO against the patched RTL, as the eq rule
# does for the placed netlist. The case run holds the same netlist to
# the frozen 1.0 RTL and passes only when the checker finds the
# difference, which STATUS bit 15 makes.
ECO_EQ_DIR = $(realpath $(BUILD))/eco_eq

define eco_equivalence
	rm -rf $(ECO_EQ_DIR)/$(1)
	mkdir -p $(ECO_EQ_DIR)/$(1)/in
	$(SYNTH_TOOL) ref --top $(TOP) $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
	  --findings $(ECO_EQ_DIR)/$(1)/in/findings.txt -o $(ECO_EQ_DIR)/$(1)/in/ref.v $(2) > $(ECO_EQ_DIR)/$(1)/ref.log 2>&1 \
	  || { tail -n 20 $(ECO_EQ_DIR)/$(1)/ref.log; exit 1; }
	python3 tools/remove_port.py scan_out $(ECO_VIEW_DIR)/$(TOP).v $(ECO_EQ_DIR)/$(1)/in/net.v
	cp -r $(ECO_SYNTH_DIR)/stages $(ECO_EQ_DIR)/$(1)/in/stages
	cp tools/eqcheck.yaml $(ECO_EQ_DIR)/$(1)/job.yaml
endef

$(BUILD)/eco_eq.pass: $(ECO_VIEW_DIR)/$(TOP).v $(ECO_SYNTH_DIR)/$(TOP).v $(ECO_RTL_FILES) tools/eqcheck.yaml
	$(call eco_equivalence,patched,$(ECO_RTL_FILES))
	cd $(ECO_EQ_DIR)/patched && $(EQ_TOOL) --config job.yaml > eq.log 2>&1 || { tail -n 30 eq.log; exit 1; }
	@grep -h 'Verdict' $(ECO_EQ_DIR)/patched/eq.log
	touch $@

eco-eq-case: $(ECO_VIEW_DIR)/$(TOP).v $(ECO_SYNTH_DIR)/$(TOP).v
	$(call eco_equivalence,frozen,$(RTL_FILES))
	cd $(ECO_EQ_DIR)/frozen && $(EQ_TOOL) --config job.yaml > eq.log 2>&1; \
	  test $$? -eq 1 && grep -q 'Verdict: NOT-EQUIVALENT' eq.log \
	  || { echo "eco-eq-case: the ECO netlist was not told apart from the 1.0 RTL"; tail -n 5 eq.log; exit 1; }
	@echo "eco-eq-case: the ECO netlist differs from the 1.0 RTL, as it must"
