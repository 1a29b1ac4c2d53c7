# ----------------------------------------------------------------------
# eco12.mk
# Tool commands of the release 1.2 ECO
# ----------------------------------------------------------------------

ECO12_SYNTH_DIR := $(ECO12_DIR)/synth
ECO12_PNR_DIR   := $(ECO12_DIR)/pnr
ECO12_VIEW_DIR  := $(ECO12_DIR)/views
ECO12_BENCH_DIR := $(ECO12_DIR)/bench

# ----------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------

# Sign-off proves the final netlist of the ECO equal to this netlist.
$(eval $(call content_stamp,eco12_synth,$(ECO12_RTL_FILES) $(SDC_FUNC) tools/synth.tcl))
$(ECO12_SYNTH_DIR)/$(TOP).v: $(STAMPS)/eco12_synth.sha
	@mkdir -p $(@D)
	$(SYNTH_TOOL) tools/synth.tcl $(ECO12_SYNTH_DIR) $(THREADS) $(SDC_FUNC) $(ECO12_RTL_FILES) > $(ECO12_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 20 $(ECO12_SYNTH_DIR)/synth.log; exit 1; }
	@if grep -n 'SDC-002' $(ECO12_SYNTH_DIR)/synth.log; then echo "synthesis: a constraint names nothing"; exit 1; fi
	@cat $(ECO12_SYNTH_DIR)/vt.txt

# ----------------------------------------------------------------------
# Bench of the patched copy
# ----------------------------------------------------------------------

$(eval $(call content_stamp,eco12_bench,$(ECO12_RTL_FILES) $(ECO12_BENCH_FILES) $(SIM_MODELS) eco/release_1_2/design.json))
$(ECO12_BENCH_DIR)/V$(BENCH_TOP): $(STAMPS)/eco12_bench.sha
	@mkdir -p $(@D)
	$(SIM_TOOL) verilate --binary --timing -j 2 --top-module $(BENCH_TOP) -Wno-fatal \
	  --Mdir $(ECO12_BENCH_DIR)/obj $(addprefix -I,$(BENCH_INC)) \
	  $(CELL_MODELS) $(SIM_MODELS) $(ECO12_RTL_FILES) $(ECO12_BENCH_FILES) -o $(abspath $@) > $(ECO12_BENCH_DIR)/build.log 2>&1 \
	  || { tail -n 30 $(ECO12_BENCH_DIR)/build.log; exit 1; }

# ----------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------

# The ECO's stages read and write build/eco12/pnr, and the final stage
# writes the views to build/eco12/views, with the flow's own scripts.
# Each mode's constraints get those of the spares taken.
ECO12_SDC_DIR := $(ECO12_DIR)/constraints

$(ECO12_SDC_DIR)/$(TOP)_%.sdc: constraints/$(TOP)_%.sdc constraints/$(TOP)_spares.sdc
	@mkdir -p $(@D)
	cat $^ > $@

.SECONDARY: $(ECO12_SDC_DIR)/$(TOP)_func.sdc $(ECO12_SDC_DIR)/$(TOP)_shift.sdc

ECO12_RUN = BUILD_DIR=$(abspath $(ECO12_DIR)) THREADS=$(THREADS) SDC_DIR=$(abspath $(ECO12_SDC_DIR)) \
  SDC_FILE=$(abspath $(ECO12_SDC_DIR))/$(TOP)_func.sdc $(4) \
  $(PNR_TOOL) -threads $(THREADS) -no_init -no_splash -exit --no-guess $(addprefix --allow ,$(PNR_LATE_ALLOW) $(3)) \
  --run-record $(ECO12_PNR_DIR)/$(1).run.json -log $(ECO12_PNR_DIR)/$(1).log $(2) > /dev/null \
  || { tail -n 30 $(ECO12_PNR_DIR)/$(1).log; exit 1; }

$(eval $(call content_stamp,8_1_change,$(ECO12_PNR_DIR)/6_release.def $(PNR_SETUP) $(ECO12_SDC_DIR)/$(TOP)_func.sdc eco/release_1_2/change.tcl eco/release_1_2/energy_flag.tcl))
$(ECO12_PNR_DIR)/8_1_change.def: $(STAMPS)/8_1_change.sha
	$(call ECO12_RUN,8_1_change,eco/release_1_2/change.tcl)

$(eval $(call content_stamp,8_2_timing,$(ECO12_PNR_DIR)/8_1_change.def $(PNR_SETUP) $(ECO12_SDC_DIR)/$(TOP)_func.sdc eco/release_1_2/timing.tcl))
$(ECO12_PNR_DIR)/8_2_timing.def: $(STAMPS)/8_2_timing.sha
	$(call ECO12_RUN,8_2_timing,eco/release_1_2/timing.tcl)

$(eval $(call content_stamp,eco12_final,$(ECO12_PNR_DIR)/8_2_timing.def $(PNR_SETUP) $(ECO12_SDC_DIR)/$(TOP)_func.sdc flow/finish.tcl))
$(ECO12_PNR_DIR)/6_final.def: $(STAMPS)/eco12_final.sha
	@mkdir -p $(ECO12_VIEW_DIR)
	$(call ECO12_RUN,6_final,flow/finish.tcl,,FINISH_FROM=8_2_timing)

$(addprefix $(ECO12_VIEW_DIR)/$(TOP),.lef .v): $(ECO12_PNR_DIR)/6_final.def
	@test -s $@ || { echo "missing view: $@"; exit 1; }

# The router's extraction differs from sign-off's (runs/18), so the
# hand-off SPEF of 1.2 is extracted again in OpenROAD from the final DEF
# and replaces the one that the finish stage wrote.
$(ECO12_DIR)/spef.done: $(ECO12_PNR_DIR)/6_final.def flow/spef.tcl
	BUILD_DIR=$(abspath $(ECO12_DIR)) openroad -no_splash -no_init -threads 1 -exit flow/spef.tcl \
	  > $(ECO12_PNR_DIR)/6_spef.log 2>&1 || { tail -n 20 $(ECO12_PNR_DIR)/6_spef.log; exit 1; }
	touch $@

$(addprefix $(ECO12_VIEW_DIR)/$(TOP),_SS.spef _FF.spef): $(ECO12_DIR)/spef.done
	@test -s $@ || { echo "missing view: $@"; exit 1; }

$(ECO12_VIEW_DIR)/$(TOP)_%.sdc: $(ECO12_PNR_DIR)/6_final.def flow/mode_sdc.tcl $(ECO12_SDC_DIR)/$(TOP)_%.sdc
	$(call ECO12_RUN,6_sdc_$*,flow/mode_sdc.tcl,,SDC_MODE=$*)

# The timing views read the hand-off SPEF, so they wait for its extraction.
$(ECO12_VIEW_DIR)/$(TOP)_SS.lib: $(ECO12_PNR_DIR)/6_final.def flow/timing_view.tcl $(ECO12_SDC_DIR)/$(TOP)_func.sdc $(ECO12_DIR)/spef.done
	$(call ECO12_RUN,6_view_ss,flow/timing_view.tcl,LPN-0006,VIEW_CORNER=slow)

$(ECO12_VIEW_DIR)/$(TOP)_FF.lib: $(ECO12_PNR_DIR)/6_final.def flow/timing_view.tcl $(ECO12_SDC_DIR)/$(TOP)_func.sdc $(ECO12_DIR)/spef.done
	$(call ECO12_RUN,6_view_ff,flow/timing_view.tcl,LPN-0006,VIEW_CORNER=fast)

$(ECO12_VIEW_DIR)/$(TOP).gds: $(ECO12_PNR_DIR)/6_final.def flow/stream_gds.py
	$(PYTHON_EXE) flow/stream_gds.py --def $(ECO12_PNR_DIR)/6_final.def --out $@ > $(ECO12_PNR_DIR)/6_gds.log 2>&1 \
	  || { tail -n 20 $(ECO12_PNR_DIR)/6_gds.log; exit 1; }

$(ECO12_DIR)/reports/clock_report.txt: $(ECO12_PNR_DIR)/6_final.def scripts/clock_report.tcl
	$(call ECO12_RUN,6_clock_report,scripts/clock_report.tcl,,CLOCK_REPORT=$(abspath $@))
	@cat $@

# ----------------------------------------------------------------------
# Equivalence of the ECO
# ----------------------------------------------------------------------

# The final netlist of the 1.2 ECO against its patched RTL. The case run
# holds the same netlist to the 1.1 RTL and passes only when the checker
# finds the difference, which STATUS bit 7 and the ID make.
ECO12_EQ_DIR = $(realpath $(BUILD))/eco12_eq

# The spare flops keep their layout names. In the checker's copy of the
# netlist only, they take the names synthesis gives their registers, so
# that the synthesis stages guide the search: without them the search
# ended without an answer twice (9 and 22 minutes).
ECO12_FLOP_NAMES := spare_c07_flop_0=u_search_ctrl.energy_saturated_flag$$_DFF_P_ \
                    spare_c00_flop_0=u_cmd_core.status_held[58]$$_DFFE_PP_ \
                    spare_c08_flop_0=u_reg_bank.shadow[58]$$_DFFE_PP_

define eco12_equivalence
	rm -rf $(ECO12_EQ_DIR)/$(1)
	mkdir -p $(ECO12_EQ_DIR)/$(1)/in
	$(SYNTH_TOOL) ref --top $(TOP) $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
	  --findings $(ECO12_EQ_DIR)/$(1)/in/findings.txt -o $(ECO12_EQ_DIR)/$(1)/in/ref.v $(2) > $(ECO12_EQ_DIR)/$(1)/ref.log 2>&1 \
	  || { tail -n 20 $(ECO12_EQ_DIR)/$(1)/ref.log; exit 1; }
	python3 tools/remove_port.py scan_out $(ECO12_VIEW_DIR)/$(TOP).v $(ECO12_EQ_DIR)/$(1)/in/net.v
	python3 tools/rename_cells.py $(ECO12_EQ_DIR)/$(1)/in/net.v $(foreach pair,$(ECO12_FLOP_NAMES),'$(pair)')
	cp -r $(ECO12_SYNTH_DIR)/stages $(ECO12_EQ_DIR)/$(1)/in/stages
	cp tools/eqcheck.yaml $(ECO12_EQ_DIR)/$(1)/job.yaml
endef

$(BUILD)/eco12_eq.pass: $(ECO12_VIEW_DIR)/$(TOP).v $(ECO12_SYNTH_DIR)/$(TOP).v $(ECO12_RTL_FILES) tools/eqcheck.yaml
	$(call eco12_equivalence,patched,$(ECO12_RTL_FILES))
	cd $(ECO12_EQ_DIR)/patched && $(EQ_TOOL) --config job.yaml > eq.log 2>&1 || { tail -n 30 eq.log; exit 1; }
	@grep -h 'Verdict' $(ECO12_EQ_DIR)/patched/eq.log
	touch $@

eco12-eq-case: $(ECO12_VIEW_DIR)/$(TOP).v $(ECO12_SYNTH_DIR)/$(TOP).v $(ECO_SRC)/.patched
	$(call eco12_equivalence,release_1_1,$(ECO_RTL_FILES))
	cd $(ECO12_EQ_DIR)/release_1_1 && $(EQ_TOOL) --config job.yaml > eq.log 2>&1; \
	  test $$? -eq 1 && grep -q 'Verdict: NOT-EQUIVALENT' eq.log \
	  || { echo "eco12-eq-case: the 1.2 netlist was not told apart from the 1.1 RTL"; tail -n 5 eq.log; exit 1; }
	@echo "eco12-eq-case: the 1.2 netlist differs from the 1.1 RTL, as it must"
