# ----------------------------------------------------------------------
# h40.mk
# Tool commands of the 40-hypothesis derivative
# ----------------------------------------------------------------------

# Included by the Makefile after flow.mk, which gives the tool names,
# content_stamp, PNR_LATE_ALLOW and the equivalence libraries.

H40_SYNTH_DIR := $(H40_DIR)/synth
H40_PNR_DIR   := $(H40_DIR)/pnr
H40_VIEW_DIR  := $(H40_DIR)/views
H40_BENCH_DIR := $(H40_DIR)/bench
H40_FLOW      := $(H40_DIR)/flow

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

$(eval $(call content_stamp,h40_synth,$(H40_RTL_FILES) $(SDC_FUNC) tools/synth.tcl))
$(H40_SYNTH_DIR)/$(H40_TOP).v: $(STAMPS)/h40_synth.sha
	@mkdir -p $(@D)
	SYNTH_TOP=$(H40_TOP) $(SYNTH_TOOL) tools/synth.tcl $(H40_SYNTH_DIR) $(THREADS) $(SDC_FUNC) $(H40_RTL_FILES) > $(H40_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 20 $(H40_SYNTH_DIR)/synth.log; exit 1; }
	@if grep -n 'SDC-002' $(H40_SYNTH_DIR)/synth.log; then echo "synthesis: a constraint names nothing"; exit 1; fi
	@cat $(H40_SYNTH_DIR)/vt.txt

# ----------------------------------------------------------------------
# Bench
# ----------------------------------------------------------------------

$(eval $(call content_stamp,h40_bench,$(H40_RTL_FILES) $(H40_BENCH_FILES) $(SIM_MODELS) h40/design.json))
$(H40_BENCH_DIR)/V$(BENCH_TOP): $(STAMPS)/h40_bench.sha
	@mkdir -p $(@D)
	$(SIM_TOOL) verilate --binary --timing -j 2 --top-module $(BENCH_TOP) -Wno-fatal \
	  --Mdir $(H40_BENCH_DIR)/obj $(addprefix -I,$(BENCH_INC)) \
	  $(CELL_MODELS) $(SIM_MODELS) $(H40_RTL_FILES) $(H40_BENCH_FILES) -o $(abspath $@) > $(H40_BENCH_DIR)/build.log 2>&1 \
	  || { tail -n 30 $(H40_BENCH_DIR)/build.log; exit 1; }

# ----------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------

# The derivative's scripts run from one folder, which takes those that 40
# hypotheses change from flow_h40 and every other from flow_2_0, so that a
# stage sources its neighbours and the derivative's setup. A script in both
# flow_h40 and the shared list stops the build.
H40_SHARED_SCRIPTS := finish.tcl mode_sdc.tcl pdn.tcl place.tcl scan_order.tcl scan_stitch.tcl scan_swap.tcl stream_gds.py
H40_OWN_SCRIPTS    := $(notdir $(wildcard flow_h40/*))
$(if $(filter $(H40_SHARED_SCRIPTS),$(H40_OWN_SCRIPTS)),\
  $(error flow_h40 holds $(filter $(H40_SHARED_SCRIPTS),$(H40_OWN_SCRIPTS)), which the derivative takes from flow_2_0))

$(addprefix $(H40_FLOW)/,$(H40_SHARED_SCRIPTS)): $(H40_FLOW)/%: flow_2_0/%
	@mkdir -p $(@D)
	cp $< $@

$(addprefix $(H40_FLOW)/,$(H40_OWN_SCRIPTS)): $(H40_FLOW)/%: flow_h40/%
	@mkdir -p $(@D)
	cp $< $@

# Every stage of the derivative layout reads and writes build/h40/pnr, and
# stops where a constraint names nothing or a setting is guessed. The
# scripts find the constraints through SDC_FILE and SDC_DIR, since their
# folder is not in the project.
H40_RUN = BUILD_DIR=$(abspath $(H40_DIR)) THREADS=$(THREADS) \
  SDC_FILE=$(abspath $(SDC_FUNC)) SDC_DIR=$(abspath constraints) $(4) \
  $(PNR_TOOL) -threads $(THREADS) -no_init -no_splash -exit --no-guess $(addprefix --allow ,$(3)) \
  --run-record $(H40_PNR_DIR)/$(1).run.json -log $(H40_PNR_DIR)/$(1).log $(2) > /dev/null \
  || { tail -n 30 $(H40_PNR_DIR)/$(1).log; exit 1; }

H40_SETUP := $(H40_FLOW)/setup.tcl $(SDC_FUNC)

$(eval $(call content_stamp,h40_1_floorplan,$(H40_SYNTH_DIR)/$(H40_TOP).v $(H40_SETUP) $(H40_FLOW)/floorplan.tcl $(H40_FLOW)/pins.tcl))
$(H40_PNR_DIR)/1_floorplan.def: $(STAMPS)/h40_1_floorplan.sha
	@mkdir -p $(@D)
	$(call H40_RUN,1_floorplan,$(H40_FLOW)/floorplan.tcl)

$(eval $(call content_stamp,h40_2_1_scan,$(H40_PNR_DIR)/1_floorplan.def $(H40_SETUP) $(H40_FLOW)/scan_swap.tcl))
$(H40_PNR_DIR)/2_1_scan.def: $(STAMPS)/h40_2_1_scan.sha
	$(call H40_RUN,2_1_scan,$(H40_FLOW)/scan_swap.tcl)

$(eval $(call content_stamp,h40_2_2_pdn,$(H40_PNR_DIR)/2_1_scan.def $(H40_SETUP) $(H40_FLOW)/pdn.tcl))
$(H40_PNR_DIR)/2_2_pdn.def: $(STAMPS)/h40_2_2_pdn.sha
	$(call H40_RUN,2_2_pdn,$(H40_FLOW)/pdn.tcl)

H40_PLACE_INPUTS := $(H40_PNR_DIR)/2_2_pdn.def $(H40_SETUP) $(H40_FLOW)/place.tcl $(H40_FLOW)/scan_stitch.tcl \
                    tools/place_checks.tcl
$(eval $(call content_stamp,h40_3_place,$(H40_PLACE_INPUTS)))
$(H40_PNR_DIR)/3_place.def: $(STAMPS)/h40_3_place.sha
	$(call H40_RUN,3_place,tools/place_checks.tcl,,PLACE_SCRIPT=$(H40_FLOW)/place.tcl)

$(H40_PNR_DIR)/3_place.v: $(H40_PNR_DIR)/3_place.def tools/write_netlist.tcl
	LAYOUT_DB=$(H40_PNR_DIR)/3_place.odb LAYOUT_NETLIST=$@ \
	  $(PNR_TOOL) -threads $(THREADS) -no_init -no_splash -exit -log $(H40_PNR_DIR)/3_place_netlist.log tools/write_netlist.tcl > /dev/null

$(eval $(call content_stamp,h40_4_cts,$(H40_PNR_DIR)/3_place.def $(H40_SETUP) $(H40_FLOW)/cts.tcl $(H40_FLOW)/scan_order.tcl \
  $(H40_FLOW)/spare_cells.tcl))
$(H40_PNR_DIR)/4_cts.def: $(STAMPS)/h40_4_cts.sha
	$(call H40_RUN,4_cts,$(H40_FLOW)/cts.tcl,$(PNR_LATE_ALLOW))

$(eval $(call content_stamp,h40_5_route,$(H40_PNR_DIR)/4_cts.def $(H40_SETUP) $(H40_FLOW)/route.tcl tools/route_checks.tcl))
$(H40_PNR_DIR)/5_3_fill.def: $(STAMPS)/h40_5_route.sha
	$(call H40_RUN,5_route,tools/route_checks.tcl,$(PNR_LATE_ALLOW),ROUTE_SCRIPT=$(H40_FLOW)/route.tcl)

$(eval $(call content_stamp,h40_6_1_eco,$(H40_PNR_DIR)/5_3_fill.def $(H40_SETUP) $(H40_FLOW)/eco.tcl tools/eco_options.tcl))
$(H40_PNR_DIR)/6_1_eco.def: $(STAMPS)/h40_6_1_eco.sha
	$(call H40_RUN,6_1_eco,tools/eco_options.tcl,$(PNR_LATE_ALLOW),ECO_SCRIPT=$(H40_FLOW)/eco.tcl)

$(eval $(call content_stamp,h40_6_final,$(H40_PNR_DIR)/6_1_eco.def $(H40_SETUP) $(H40_FLOW)/finish.tcl))
$(H40_PNR_DIR)/6_final.def: $(STAMPS)/h40_6_final.sha
	@mkdir -p $(H40_VIEW_DIR)
	$(call H40_RUN,6_final,$(H40_FLOW)/finish.tcl,$(PNR_LATE_ALLOW))

$(addprefix $(H40_VIEW_DIR)/$(H40_TOP),.lef .v): $(H40_PNR_DIR)/6_final.def
	@test -s $@ || { echo "missing view: $@"; exit 1; }

# The hand-off SPEF is extracted from the final DEF as sign-off extracts
# it, and replaces the one that the final stage wrote.
$(H40_DIR)/spef.done: $(H40_PNR_DIR)/6_final.def $(H40_FLOW)/spef.tcl
	BUILD_DIR=$(abspath $(H40_DIR)) openroad -no_splash -no_init -threads 1 -exit $(H40_FLOW)/spef.tcl \
	  > $(H40_PNR_DIR)/6_spef.log 2>&1 || { tail -n 20 $(H40_PNR_DIR)/6_spef.log; exit 1; }
	touch $@

$(addprefix $(H40_VIEW_DIR)/$(H40_TOP),_SS.spef _FF.spef): $(H40_DIR)/spef.done
	@test -s $@ || { echo "missing view: $@"; exit 1; }

$(H40_VIEW_DIR)/$(H40_TOP)_%.sdc: $(H40_PNR_DIR)/6_final.def $(H40_FLOW)/mode_sdc.tcl constraints/adwa_srch_%.sdc
	$(call H40_RUN,6_sdc_$*,$(H40_FLOW)/mode_sdc.tcl,$(PNR_LATE_ALLOW),SDC_MODE=$*)

$(H40_VIEW_DIR)/$(H40_TOP)_SS.lib: $(H40_PNR_DIR)/6_final.def $(H40_FLOW)/timing_view.tcl $(H40_DIR)/spef.done
	$(call H40_RUN,6_view_ss,$(H40_FLOW)/timing_view.tcl,$(PNR_LATE_ALLOW) LPN-0006,VIEW_CORNER=slow)

$(H40_VIEW_DIR)/$(H40_TOP)_FF.lib: $(H40_PNR_DIR)/6_final.def $(H40_FLOW)/timing_view.tcl $(H40_DIR)/spef.done
	$(call H40_RUN,6_view_ff,$(H40_FLOW)/timing_view.tcl,$(PNR_LATE_ALLOW) LPN-0006,VIEW_CORNER=fast)

$(H40_VIEW_DIR)/$(H40_TOP).gds: $(H40_PNR_DIR)/6_final.def $(H40_FLOW)/stream_gds.py
	$(PYTHON_EXE) $(H40_FLOW)/stream_gds.py --def $(H40_PNR_DIR)/6_final.def --out $@ > $(H40_PNR_DIR)/6_gds.log 2>&1 \
	  || { tail -n 20 $(H40_PNR_DIR)/6_gds.log; exit 1; }

$(H40_DIR)/reports/clock_report.txt: $(H40_PNR_DIR)/6_final.def scripts/clock_report.tcl
	@mkdir -p $(@D)
	$(call H40_RUN,6_clock_report,scripts/clock_report.tcl,$(PNR_LATE_ALLOW),CLOCK_REPORT=$(abspath $@) CLOCK_FLOW_DIR=$(H40_FLOW) CLOCK_MACROS=10)
	@cat $@

# ----------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------

# The final netlist of the derivative against its RTL, with scan_en held at 0 and
# scan_out taken off both sides, as for 1.0.
H40_EQ_DIR = $(realpath $(BUILD))/h40_eq

$(BUILD)/h40_eq.pass: $(H40_VIEW_DIR)/$(H40_TOP).v $(H40_SYNTH_DIR)/$(H40_TOP).v $(H40_RTL_FILES) tools/eqcheck.yaml tools/remove_port.py
	rm -rf $(H40_EQ_DIR)
	mkdir -p $(H40_EQ_DIR)/in
	$(SYNTH_TOOL) ref --top $(H40_TOP) $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
	  --findings $(H40_EQ_DIR)/in/findings.txt -o $(H40_EQ_DIR)/in/ref.v $(H40_RTL_FILES) > $(H40_EQ_DIR)/ref.log 2>&1 \
	  || { tail -n 20 $(H40_EQ_DIR)/ref.log; exit 1; }
	python3 tools/remove_port.py scan_out $(H40_VIEW_DIR)/$(H40_TOP).v $(H40_EQ_DIR)/in/net.v
	cp -r $(H40_SYNTH_DIR)/stages $(H40_EQ_DIR)/in/stages
	sed "s/'adwa_srch'/'$(H40_TOP)'/" tools/eqcheck.yaml > $(H40_EQ_DIR)/job.yaml
	cd $(H40_EQ_DIR) && $(EQ_TOOL) --config job.yaml > eq.log 2>&1 || { tail -n 30 eq.log; exit 1; }
	@grep -h 'Verdict' $(H40_EQ_DIR)/eq.log
	touch $@

# The placed netlist of the derivative against its RTL, which CI proves.
H40_EQ_PLACE_DIR = $(realpath $(BUILD))/h40_eq_place

$(BUILD)/h40_eq_place.pass: $(H40_PNR_DIR)/3_place.v $(H40_SYNTH_DIR)/$(H40_TOP).v $(H40_RTL_FILES) tools/eqcheck.yaml tools/remove_port.py
	rm -rf $(H40_EQ_PLACE_DIR)
	mkdir -p $(H40_EQ_PLACE_DIR)/in
	$(SYNTH_TOOL) ref --top $(H40_TOP) $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
	  --findings $(H40_EQ_PLACE_DIR)/in/findings.txt -o $(H40_EQ_PLACE_DIR)/in/ref.v $(H40_RTL_FILES) > $(H40_EQ_PLACE_DIR)/ref.log 2>&1 \
	  || { tail -n 20 $(H40_EQ_PLACE_DIR)/ref.log; exit 1; }
	python3 tools/remove_port.py scan_out $(H40_PNR_DIR)/3_place.v $(H40_EQ_PLACE_DIR)/in/net.v
	cp -r $(H40_SYNTH_DIR)/stages $(H40_EQ_PLACE_DIR)/in/stages
	sed "s/'adwa_srch'/'$(H40_TOP)'/" tools/eqcheck.yaml > $(H40_EQ_PLACE_DIR)/job.yaml
	cd $(H40_EQ_PLACE_DIR) && $(EQ_TOOL) --config job.yaml > eq.log 2>&1 || { tail -n 30 eq.log; exit 1; }
	@grep -h 'Verdict' $(H40_EQ_PLACE_DIR)/eq.log
	touch $@
