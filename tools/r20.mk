# ----------------------------------------------------------------------
# r20.mk
# Tool commands of the release 2.0 layout
# ----------------------------------------------------------------------

# Included by the Makefile after flow.mk, which gives the tool names,
# content_stamp, PNR_LATE_ALLOW and the equivalence libraries.

R20_SYNTH_DIR := $(R20_DIR)/synth
R20_PNR_DIR   := $(R20_DIR)/pnr
R20_VIEW_DIR  := $(R20_DIR)/views
R20_BENCH_DIR := $(R20_DIR)/bench
R20_FLOW      := flow_2_0

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

$(eval $(call content_stamp,r20_synth,$(R20_RTL_FILES) $(SDC_FUNC) tools/synth.tcl))
$(R20_SYNTH_DIR)/$(TOP).v: $(STAMPS)/r20_synth.sha
	@mkdir -p $(@D)
	$(SYNTH_TOOL) tools/synth.tcl $(R20_SYNTH_DIR) $(THREADS) $(SDC_FUNC) $(R20_RTL_FILES) > $(R20_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 20 $(R20_SYNTH_DIR)/synth.log; exit 1; }
	@if grep -n 'SDC-002' $(R20_SYNTH_DIR)/synth.log; then echo "synthesis: a constraint names nothing"; exit 1; fi
	@cat $(R20_SYNTH_DIR)/vt.txt

# ----------------------------------------------------------------------
# Bench
# ----------------------------------------------------------------------

$(eval $(call content_stamp,r20_bench,$(R20_RTL_FILES) $(R20_BENCH_FILES) $(SIM_MODELS) release_2_0/design.json))
$(R20_BENCH_DIR)/V$(BENCH_TOP): $(STAMPS)/r20_bench.sha
	@mkdir -p $(@D)
	$(SIM_TOOL) verilate --binary --timing -j 2 --top-module $(BENCH_TOP) -Wno-fatal \
	  --Mdir $(R20_BENCH_DIR)/obj $(addprefix -I,$(BENCH_INC)) \
	  $(CELL_MODELS) $(SIM_MODELS) $(R20_RTL_FILES) $(R20_BENCH_FILES) -o $(abspath $@) > $(R20_BENCH_DIR)/build.log 2>&1 \
	  || { tail -n 30 $(R20_BENCH_DIR)/build.log; exit 1; }

# ----------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------

# Every stage of the 2.0 layout reads and writes build/r20/pnr with the
# scripts of flow_2_0, and stops where a constraint names nothing or a
# setting is guessed.
R20_RUN = BUILD_DIR=$(abspath $(R20_DIR)) THREADS=$(THREADS) $(4) \
  $(PNR_TOOL) -threads $(THREADS) -no_init -no_splash -exit --no-guess $(addprefix --allow ,$(3)) \
  --run-record $(R20_PNR_DIR)/$(1).run.json -log $(R20_PNR_DIR)/$(1).log $(2) > /dev/null \
  || { tail -n 30 $(R20_PNR_DIR)/$(1).log; exit 1; }

R20_SETUP := $(R20_FLOW)/setup.tcl $(SDC_FUNC)

$(eval $(call content_stamp,r20_1_floorplan,$(R20_SYNTH_DIR)/$(TOP).v $(R20_SETUP) $(R20_FLOW)/floorplan.tcl $(R20_FLOW)/pins.tcl))
$(R20_PNR_DIR)/1_floorplan.def: $(STAMPS)/r20_1_floorplan.sha
	@mkdir -p $(@D)
	$(call R20_RUN,1_floorplan,$(R20_FLOW)/floorplan.tcl)

$(eval $(call content_stamp,r20_2_1_scan,$(R20_PNR_DIR)/1_floorplan.def $(R20_SETUP) $(R20_FLOW)/scan_swap.tcl))
$(R20_PNR_DIR)/2_1_scan.def: $(STAMPS)/r20_2_1_scan.sha
	$(call R20_RUN,2_1_scan,$(R20_FLOW)/scan_swap.tcl)

$(eval $(call content_stamp,r20_2_2_pdn,$(R20_PNR_DIR)/2_1_scan.def $(R20_SETUP) $(R20_FLOW)/pdn.tcl))
$(R20_PNR_DIR)/2_2_pdn.def: $(STAMPS)/r20_2_2_pdn.sha
	$(call R20_RUN,2_2_pdn,$(R20_FLOW)/pdn.tcl)

R20_PLACE_INPUTS := $(R20_PNR_DIR)/2_2_pdn.def $(R20_SETUP) $(R20_FLOW)/place.tcl $(R20_FLOW)/scan_stitch.tcl \
                    tools/place_checks.tcl
$(eval $(call content_stamp,r20_3_place,$(R20_PLACE_INPUTS)))
$(R20_PNR_DIR)/3_place.def: $(STAMPS)/r20_3_place.sha
	$(call R20_RUN,3_place,tools/place_checks.tcl,,PLACE_SCRIPT=$(R20_FLOW)/place.tcl)

$(R20_PNR_DIR)/3_place.v: $(R20_PNR_DIR)/3_place.def tools/write_netlist.tcl
	LAYOUT_DB=$(R20_PNR_DIR)/3_place.odb LAYOUT_NETLIST=$@ \
	  $(PNR_TOOL) -threads $(THREADS) -no_init -no_splash -exit -log $(R20_PNR_DIR)/3_place_netlist.log tools/write_netlist.tcl > /dev/null

$(eval $(call content_stamp,r20_4_cts,$(R20_PNR_DIR)/3_place.def $(R20_SETUP) $(R20_FLOW)/cts.tcl $(R20_FLOW)/scan_order.tcl \
  $(R20_FLOW)/spare_cells.tcl))
$(R20_PNR_DIR)/4_cts.def: $(STAMPS)/r20_4_cts.sha
	$(call R20_RUN,4_cts,$(R20_FLOW)/cts.tcl,$(PNR_LATE_ALLOW))

$(eval $(call content_stamp,r20_5_route,$(R20_PNR_DIR)/4_cts.def $(R20_SETUP) $(R20_FLOW)/route.tcl))
$(R20_PNR_DIR)/5_3_fill.def: $(STAMPS)/r20_5_route.sha
	$(call R20_RUN,5_route,$(R20_FLOW)/route.tcl,$(PNR_LATE_ALLOW))

$(eval $(call content_stamp,r20_6_1_eco,$(R20_PNR_DIR)/5_3_fill.def $(R20_SETUP) $(R20_FLOW)/eco.tcl))
$(R20_PNR_DIR)/6_1_eco.def: $(STAMPS)/r20_6_1_eco.sha
	$(call R20_RUN,6_1_eco,$(R20_FLOW)/eco.tcl,$(PNR_LATE_ALLOW))

$(eval $(call content_stamp,r20_6_final,$(R20_PNR_DIR)/6_1_eco.def $(R20_SETUP) $(R20_FLOW)/finish.tcl))
$(R20_PNR_DIR)/6_final.def: $(STAMPS)/r20_6_final.sha
	@mkdir -p $(R20_VIEW_DIR)
	$(call R20_RUN,6_final,$(R20_FLOW)/finish.tcl,$(PNR_LATE_ALLOW))

$(addprefix $(R20_VIEW_DIR)/$(TOP),.lef .v): $(R20_PNR_DIR)/6_final.def
	@test -s $@ || { echo "missing view: $@"; exit 1; }

# The hand-off SPEF is extracted from the final DEF as sign-off extracts
# it, and replaces the one that the final stage wrote.
$(R20_DIR)/spef.done: $(R20_PNR_DIR)/6_final.def $(R20_FLOW)/spef.tcl
	BUILD_DIR=$(abspath $(R20_DIR)) openroad -no_splash -no_init -threads 1 -exit $(R20_FLOW)/spef.tcl \
	  > $(R20_PNR_DIR)/6_spef.log 2>&1 || { tail -n 20 $(R20_PNR_DIR)/6_spef.log; exit 1; }
	touch $@

$(addprefix $(R20_VIEW_DIR)/$(TOP),_SS.spef _FF.spef): $(R20_DIR)/spef.done
	@test -s $@ || { echo "missing view: $@"; exit 1; }

$(R20_VIEW_DIR)/$(TOP)_%.sdc: $(R20_PNR_DIR)/6_final.def $(R20_FLOW)/mode_sdc.tcl constraints/adwa_srch_%.sdc
	$(call R20_RUN,6_sdc_$*,$(R20_FLOW)/mode_sdc.tcl,$(PNR_LATE_ALLOW),SDC_MODE=$*)

$(R20_VIEW_DIR)/$(TOP)_SS.lib: $(R20_PNR_DIR)/6_final.def $(R20_FLOW)/timing_view.tcl $(R20_DIR)/spef.done
	$(call R20_RUN,6_view_ss,$(R20_FLOW)/timing_view.tcl,$(PNR_LATE_ALLOW) LPN-0006,VIEW_CORNER=slow)

$(R20_VIEW_DIR)/$(TOP)_FF.lib: $(R20_PNR_DIR)/6_final.def $(R20_FLOW)/timing_view.tcl $(R20_DIR)/spef.done
	$(call R20_RUN,6_view_ff,$(R20_FLOW)/timing_view.tcl,$(PNR_LATE_ALLOW) LPN-0006,VIEW_CORNER=fast)

$(R20_VIEW_DIR)/$(TOP).gds: $(R20_PNR_DIR)/6_final.def $(R20_FLOW)/stream_gds.py
	$(PYTHON_EXE) $(R20_FLOW)/stream_gds.py --def $(R20_PNR_DIR)/6_final.def --out $@ > $(R20_PNR_DIR)/6_gds.log 2>&1 \
	  || { tail -n 20 $(R20_PNR_DIR)/6_gds.log; exit 1; }

$(R20_DIR)/reports/clock_report.txt: $(R20_PNR_DIR)/6_final.def scripts/clock_report.tcl
	@mkdir -p $(@D)
	$(call R20_RUN,6_clock_report,scripts/clock_report.tcl,$(PNR_LATE_ALLOW),CLOCK_REPORT=$(abspath $@) CLOCK_MEAN_PS=217.4 CLOCK_FLOW_DIR=$(R20_FLOW) CLOCK_MACROS=8)
	@cat $@

# ----------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------

# The final netlist of 2.0 against its RTL, with scan_en held at 0 and
# scan_out taken off both sides, as for 1.0.
R20_EQ_DIR = $(realpath $(BUILD))/r20_eq

$(BUILD)/r20_eq.pass: $(R20_VIEW_DIR)/$(TOP).v $(R20_SYNTH_DIR)/$(TOP).v $(R20_RTL_FILES) tools/eqcheck.yaml tools/remove_port.py
	rm -rf $(R20_EQ_DIR)
	mkdir -p $(R20_EQ_DIR)/in
	$(SYNTH_TOOL) ref --top $(TOP) $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
	  --findings $(R20_EQ_DIR)/in/findings.txt -o $(R20_EQ_DIR)/in/ref.v $(R20_RTL_FILES) > $(R20_EQ_DIR)/ref.log 2>&1 \
	  || { tail -n 20 $(R20_EQ_DIR)/ref.log; exit 1; }
	python3 tools/remove_port.py scan_out $(R20_VIEW_DIR)/$(TOP).v $(R20_EQ_DIR)/in/net.v
	cp -r $(R20_SYNTH_DIR)/stages $(R20_EQ_DIR)/in/stages
	cp tools/eqcheck.yaml $(R20_EQ_DIR)/job.yaml
	cd $(R20_EQ_DIR) && $(EQ_TOOL) --config job.yaml > eq.log 2>&1 || { tail -n 30 eq.log; exit 1; }
	@grep -h 'Verdict' $(R20_EQ_DIR)/eq.log
	touch $@

# The placed netlist of 2.0 against its RTL, which CI proves.
R20_EQ_PLACE_DIR = $(realpath $(BUILD))/r20_eq_place

$(BUILD)/r20_eq_place.pass: $(R20_PNR_DIR)/3_place.v $(R20_SYNTH_DIR)/$(TOP).v $(R20_RTL_FILES) tools/eqcheck.yaml tools/remove_port.py
	rm -rf $(R20_EQ_PLACE_DIR)
	mkdir -p $(R20_EQ_PLACE_DIR)/in
	$(SYNTH_TOOL) ref --top $(TOP) $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
	  --findings $(R20_EQ_PLACE_DIR)/in/findings.txt -o $(R20_EQ_PLACE_DIR)/in/ref.v $(R20_RTL_FILES) > $(R20_EQ_PLACE_DIR)/ref.log 2>&1 \
	  || { tail -n 20 $(R20_EQ_PLACE_DIR)/ref.log; exit 1; }
	python3 tools/remove_port.py scan_out $(R20_PNR_DIR)/3_place.v $(R20_EQ_PLACE_DIR)/in/net.v
	cp -r $(R20_SYNTH_DIR)/stages $(R20_EQ_PLACE_DIR)/in/stages
	cp tools/eqcheck.yaml $(R20_EQ_PLACE_DIR)/job.yaml
	cd $(R20_EQ_PLACE_DIR) && $(EQ_TOOL) --config job.yaml > eq.log 2>&1 || { tail -n 30 eq.log; exit 1; }
	@grep -h 'Verdict' $(R20_EQ_PLACE_DIR)/eq.log
	touch $@
