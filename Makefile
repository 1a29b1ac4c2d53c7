# ----------------------------------------------------------------------
# Makefile
# Build, check and sign-off targets of the searcher
# ----------------------------------------------------------------------

TOP     := adwa_srch
THREADS ?= 4
BUILD   := build

# A fresh checkout builds into a plain folder. A long-lived work tree may
# make build/ a link to a cache folder by hand; nothing here depends on it.
$(shell mkdir -p $(BUILD))

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

# design.json is the one list of sources, bench files and runs.
DESIGN_KEY = $(shell python3 -c 'import json; d = json.load(open("design.json")); print($(1))')

RTL_FILES   := $(call DESIGN_KEY," ".join(d["files"]))
BENCH_TOP   := $(call DESIGN_KEY,d["bench"]["top"])
BENCH_FILES := $(call DESIGN_KEY," ".join(d["bench"]["files"]))
BENCH_INC   := $(call DESIGN_KEY," ".join(d["bench"]["inc"]))
PERIOD_NS   := $(call DESIGN_KEY,d["clocks"][0]["period_ns"])

PYTHON_EXE ?= /opt/eda/bin/python3

SIM_MODELS := sim/fakeram_256x64.sv sim/fakeram7_256x32.sv sim/fakeram_256x128.sv

# The clock gate cell is simulated with the kit's own model.
CELL_MODELS := /opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SDC_FUNC   := constraints/adwa_srch_func.sdc
SIGNOFF    := signoff/adwa_srch.toml

# Release 1.1 is an ECO on the 1.0 database, from a patched copy of the
# sources under build/eco.
ECO_DIR     := $(BUILD)/eco
ECO_SRC     := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_DESIGN_KEY = $(shell python3 -c 'import json; d = json.load(open("eco/design.json")); print($(1))')

ECO_RTL_FILES   := $(call ECO_DESIGN_KEY," ".join(d["files"]))
ECO_BENCH_FILES := $(call ECO_DESIGN_KEY," ".join(d["bench"]["files"]))
ECO_SIGNOFF     := signoff/adwa_srch_eco.toml

# Release 1.2 is an ECO on the 1.1 database, from a copy of the sources
# with the 1.1 patches and then its own under build/eco12.
ECO12_DIR     := $(BUILD)/eco12
ECO12_SRC     := $(ECO12_DIR)/src
ECO12_PATCHES := $(sort $(wildcard eco/release_1_2/*.patch))
ECO12_DESIGN_KEY = $(shell python3 -c 'import json; d = json.load(open("eco/release_1_2/design.json")); print($(1))')

ECO12_RTL_FILES   := $(call ECO12_DESIGN_KEY," ".join(d["files"]))
ECO12_BENCH_FILES := $(call ECO12_DESIGN_KEY," ".join(d["bench"]["files"]))
ECO12_SIGNOFF     := signoff/adwa_srch_eco12.toml

# Release 2.0 is a new layout of the 1.2 function, built from a copy of
# the sources with the 1.1 and 1.2 patches and then its own under
# build/r20.
R20_DIR     := $(BUILD)/r20
R20_SRC     := $(R20_DIR)/src
R20_PATCHES := $(sort $(wildcard release_2_0/*.patch))
R20_DESIGN_KEY = $(shell python3 -c 'import json; d = json.load(open("release_2_0/design.json")); print($(1))')

R20_RTL_FILES   := $(call R20_DESIGN_KEY," ".join(d["files"]))
R20_BENCH_FILES := $(call R20_DESIGN_KEY," ".join(d["bench"]["files"]))
R20_SIGNOFF     := signoff/adwa_srch_2_0.toml

# The derivative at 40 hypotheses, adwa_srch_h40, is a level of its own,
# built from a copy of the 2.0 sources with its own patches under
# build/h40.
H40_DIR     := $(BUILD)/h40
H40_SRC     := $(H40_DIR)/src
H40_TOP     := adwa_srch_h40
H40_PATCHES := $(sort $(wildcard h40/*.patch))
H40_DESIGN  := $(wildcard h40/design.json)
H40_DESIGN_KEY = $(if $(H40_DESIGN),$(shell python3 -c 'import json; d = json.load(open("h40/design.json")); print($(1))'))

H40_RTL_FILES   := $(call H40_DESIGN_KEY," ".join(d["files"]))
H40_BENCH_FILES := $(call H40_DESIGN_KEY," ".join(d["bench"]["files"]))
H40_SIGNOFF     := signoff/adwa_srch_h40.toml

include tools/flow.mk
include tools/checks.mk
include tools/eco.mk
include tools/eco12.mk
include tools/r20.mk
include tools/h40.mk
include tools/mutants.mk

# ----------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------

.PHONY: worst-paths picture views-read loop-path own-checks power-sources-check synth floorplan place cts route eco final views ci-flow eq early bench floorplan-check power-sources model-check script-cases check signoff signoff-2.1

synth: $(SYNTH_DIR)/$(TOP).v

floorplan: $(PNR_DIR)/2_2_pdn.def

place: $(PNR_DIR)/3_place.def

cts: $(PNR_DIR)/4_cts.def

route: $(PNR_DIR)/5_3_fill.def

eco: $(PNR_DIR)/6_1_eco.def

final: $(PNR_DIR)/6_final.def

# Hand-off views: GDS, LEF, Liberty at SS and FF, the scan-inserted netlist,
# SPEF at SS and FF, and the SDC of both modes as applied after the tree
VIEW_FILES = $(addprefix $(VIEW_DIR)/$(TOP),.gds .lef .v _SS.lib _FF.lib _SS.spef _FF.spef _func.sdc _shift.sdc)
views: $(VIEW_FILES)

# Synthesis through placement, with the netlist that the equivalence proof reads
ci-flow: $(PNR_DIR)/3_place.v

eq: $(BUILD)/eq.pass

early: $(PNR_DIR)/3_place.def
	signoff run $(SIGNOFF) --early $< --out $(BUILD)/signoff/early

floorplan-check: $(PNR_DIR)/3_place.def
	python3 scripts/check_floorplan.py $<

# Every run of the bench, each with the core clock's period added last. The
# simulator's own closing lines start with '- ' and are not the run's.
bench: $(BENCH_DIR)/V$(BENCH_TOP)
	@python3 -c 'import json; [print(run) for run in json.load(open("design.json"))["bench"]["plusargs"]]' \
	  > $(BENCH_DIR)/runs.txt
	@failed=0; \
	while read -r plusargs; do \
	  log=$(BENCH_DIR)/run_$$(echo "$$plusargs" | tr -c 'A-Za-z0-9=\n' '_').log; \
	  timeout 120 $(BENCH_DIR)/V$(BENCH_TOP) $$plusargs +period_ns=$(PERIOD_NS) > $$log 2>&1 < /dev/null; \
	  if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "PASS $$plusargs"; \
	  else \
	    echo "FAIL $$plusargs (see $$log)"; failed=1; \
	  fi; \
	done < $(BENCH_DIR)/runs.txt; \
	exit $$failed

# Supply feed points of sign-off, regenerated from the grid; the check form
# fails when the committed file no longer matches the floorplan
power-sources: $(PNR_DIR)/2_2_pdn.def
	python3 scripts/power_sources.py $< signoff/adwa_srch_power.toml

power-sources-check: $(PNR_DIR)/2_2_pdn.def
	python3 scripts/power_sources.py $< signoff/adwa_srch_power.toml --check

# The reference model's self-checks, and the committed vectors against their generator
model-check:
	python3 model/test_model.py
	python3 model/gen_cases.py --check
	python3 model/gen_cases.py --hypotheses 40 --check

# Each of the project's own checks rejects its bad input (the DRC window
# count a folder that holds no window of a sign-off run, or a window
# content whose cell masters no LEF gives)
script-cases:
	python3 scripts/vt_share.py tests/cases/vt_share_slvt.v | grep -q 'vt_share: FAIL'
	python3 scripts/utilization.py --expect 53 tests/cases/utilization_crowded.def | grep -q 'utilization: FAIL'
	python3 scripts/check_floorplan.py tests/cases/floorplan_bad.def --expect-fail macro_gaps,orientation,pin_sides,chains,dead_cells,layers
	python3 scripts/check_floorplan.py tests/cases/floorplan_die_1963.def --expect-fail die,aspect
	python3 scripts/check_floorplan.py tests/cases/floorplan_spare.def --expect-fail dead_cells \
	  | grep '^FAIL  dead_cells  *1 logic cells drive no load: stray_nand2 (1 unused spare cells excepted)$$' > /dev/null
	! python3 scripts/power_sources.py tests/cases/utilization_crowded.def $(BUILD)/power_bad.toml
	! $(PYTHON_EXE) scripts/drc_windows.py tests/cases
	rm -rf $(BUILD)/drc_unreadable && mkdir -p $(BUILD)/drc_unreadable
	$(PYTHON_EXE) -c 'import klayout.db as db; layout = db.Layout(); \
	  layout.create_cell("window0").shapes(layout.layer(19, 0)).insert(db.Box(0, 0, 1000, 1000)); \
	  layout.write("$(BUILD)/drc_unreadable/whole.gds")'
	head -c 100 $(BUILD)/drc_unreadable/whole.gds > $(BUILD)/drc_unreadable/window0.gds
	rm $(BUILD)/drc_unreadable/whole.gds
	echo 'DECK FINISHED' > $(BUILD)/drc_unreadable/window0.log
	! $(PYTHON_EXE) scripts/drc_windows.py $(BUILD)/drc_unreadable > $(BUILD)/drc_unreadable.out \
	  && grep -q 'drc_windows: FAIL, .*window0.gds cannot be read as GDS' $(BUILD)/drc_unreadable.out
	rm -rf $(BUILD)/drc_nolef && mkdir -p $(BUILD)/drc_nolef
	$(PYTHON_EXE) -c 'import klayout.db as db; layout = db.Layout(); \
	  layout.create_cell("window0").shapes(layout.layer(19, 0)).insert(db.Box(0, 0, 1000, 1000)); \
	  layout.write("$(BUILD)/drc_nolef/window0.gds")'
	echo 'DECK FINISHED' > $(BUILD)/drc_nolef/window0.log
	! $(PYTHON_EXE) scripts/drc_windows.py $(BUILD)/drc_nolef --def tests/cases/utilization_crowded.def > $(BUILD)/drc_nolef.out \
	  && grep -q 'drc_windows: FAIL, .* master .* is in no LEF given' $(BUILD)/drc_nolef.out
	python3 scripts/layer_changes.py tests/cases/layers_before.def tests/cases/layers_after.def --frozen M8,M9 \
	  | grep -q 'layer_changes: FAIL, frozen layers changed: M8'
	python3 scripts/hold_classes.py tests/checks/hold_classes_small.def \
	  | grep -q '^hold_classes: 6 hold buffers, 8 endpoints, 1 mixed'
	! python3 scripts/hold_classes.py tests/checks/hold_classes_small.def --max 5 > $(BUILD)/hold_over.out \
	  && grep -q '^hold_classes: FAIL, 6 hold buffers, over the limit of 5$$' $(BUILD)/hold_over.out
	python3 scripts/hold_classes.py tests/checks/hold_classes_small.def --class-max 'scan hops=2' --class-max u_back.u_sum=1 \
	  | grep -q '^hold_classes: 6 hold buffers, 8 endpoints, 1 mixed'
	! python3 scripts/hold_classes.py tests/checks/hold_classes_small.def --class-max 'scan hops=1' > $(BUILD)/hold_class_over.out \
	  && grep -q '^hold_classes: FAIL, classes over their limits: scan hops 2 over 1$$' $(BUILD)/hold_class_over.out
	! python3 scripts/hold_classes.py tests/checks/hold_classes_small.def --class-max 'scan hop=9' > $(BUILD)/hold_class_name.out \
	  && grep -q '^hold_classes: FAIL, class scan hop of --class-max is not among the classes of the layout$$' $(BUILD)/hold_class_name.out
	! python3 scripts/hold_classes.py tests/checks/hold_classes_small.def --class-max 'scan hops|u_back.*=3' --others-max 0 \
	  > $(BUILD)/hold_class_others.out \
	  && grep -q '^hold_classes: FAIL, classes over their limits: SRAM inputs 1 over 0, outputs 1 over 0, mixed 1 over 0$$' \
	  $(BUILD)/hold_class_others.out
	! python3 scripts/hold_classes.py tests/checks/hold_classes_unknown_instance.def > $(BUILD)/hold_unknown.out \
	  && grep -q '^hold_classes: FAIL, .*net hop2 names instance u_front.u_core.ff_x, not in COMPONENTS$$' $(BUILD)/hold_unknown.out
	python3 scripts/pin_table.py tests/checks/pins_1_2.def flow_2_0/pins.tcl --check
	! python3 scripts/pin_table.py tests/checks/pins_moved.def flow_2_0/pins.tcl --check > $(BUILD)/pins_moved.out \
	  && grep -q '^pin_table: FAIL, .* 1 pins changed, first res_valid$$' $(BUILD)/pins_moved.out
	! python3 scripts/pin_table.py tests/checks/pins_1_2.def $(BUILD)/pins_small.tcl --die 200 129.60 > $(BUILD)/pins_small.out \
	  && grep -q '^pin_table: FAIL, the die of 200.000 x 129.600 um is smaller' $(BUILD)/pins_small.out
	! python3 scripts/pin_table.py tests/checks/pins_1_2.def $(BUILD)/pins_tracks.tcl --die 259.20 129.60 > $(BUILD)/pins_tracks.out \
	  && grep -q '^pin_table: FAIL, .* has no X tracks on M5 for pin clk$$' $(BUILD)/pins_tracks.out
	@echo "script cases: every bad input rejected"

# ----------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------

# The project's own checks of what the sign-off command does not measure:
# no unknown control output after reset (four-state, synthesized and final
# netlists), a pattern through every scan chain of the final netlist, the
# SLVT share, the starting utilization, the clock insertion delay and the
# read-back of the hand-off views.
own-checks: views $(BUILD)/reports/clock_report.txt loop-path views-read worst-paths
	$(MAKE) reset-x-synth
	$(MAKE) reset-x-final FINAL_NETLIST=$(VIEW_DIR)/$(TOP).v
	$(MAKE) scan-shift SCAN_NETLIST=$(VIEW_DIR)/$(TOP).v
	python3 scripts/vt_share.py --limit 25 $(PNR_DIR)/6_final.def
	python3 scripts/utilization.py --expect 53 --tolerance 1.0 $(PNR_DIR)/2_2_pdn.def

# The hand-off views read back as a parent would: at SS and FF the netlist
# with its SPEF and the constraints of each mode, then the Liberty model inside a
# small parent netlist, and the GDS and LEF against the netlist
# The report targets read the 1.0 views unless REPORT_VIEWS,
# REPORT_VIEW_DIR and REPORT_DIR name another build's, and REPORT_SDC
# its func constraints.
REPORT_VIEWS    ?= views
REPORT_VIEW_DIR ?= $(VIEW_DIR)
REPORT_DIR      ?= $(BUILD)/reports
REPORT_SDC      ?=

views-read: $(REPORT_VIEWS)
	mkdir -p $(REPORT_DIR)
	CORNER=SS VIEW_DIR=$(REPORT_VIEW_DIR) sta -no_splash -threads 2 -exit scripts/read_views.tcl \
	  > $(REPORT_DIR)/views_read_SS.txt 2>&1 || { tail -n 1 $(REPORT_DIR)/views_read_SS.txt; exit 1; }
	CORNER=FF VIEW_DIR=$(REPORT_VIEW_DIR) sta -no_splash -threads 2 -exit scripts/read_views.tcl \
	  > $(REPORT_DIR)/views_read_FF.txt 2>&1 || { tail -n 1 $(REPORT_DIR)/views_read_FF.txt; exit 1; }
	CORNER=SS MODE=shift VIEW_DIR=$(REPORT_VIEW_DIR) sta -no_splash -threads 2 -exit scripts/read_views.tcl \
	  > $(REPORT_DIR)/views_read_shift_SS.txt 2>&1 || { tail -n 1 $(REPORT_DIR)/views_read_shift_SS.txt; exit 1; }
	CORNER=FF MODE=shift VIEW_DIR=$(REPORT_VIEW_DIR) sta -no_splash -threads 2 -exit scripts/read_views.tcl \
	  > $(REPORT_DIR)/views_read_shift_FF.txt 2>&1 || { tail -n 1 $(REPORT_DIR)/views_read_shift_FF.txt; exit 1; }
	VIEW_DIR=$(REPORT_VIEW_DIR) $(PYTHON_EXE) scripts/read_views.py \
	  > $(REPORT_DIR)/views_read_layout.txt 2>&1 || { tail -n 1 $(REPORT_DIR)/views_read_layout.txt; exit 1; }
	@grep -h '^READ VIEWS' $(REPORT_DIR)/views_read_SS.txt $(REPORT_DIR)/views_read_FF.txt \
	  $(REPORT_DIR)/views_read_shift_SS.txt $(REPORT_DIR)/views_read_shift_FF.txt \
	  $(REPORT_DIR)/views_read_layout.txt

# Worst setup path at SS and hold path at FF of both modes, overall and by
# endpoint class. The shift mode is read from its view, which holds scan_en
# on its loads so that OpenSTA clocks the registers behind the clock gates.
WORST_PATH_RUNS := func_SS func_FF shift_SS shift_FF

worst-paths: $(REPORT_VIEWS)
	mkdir -p $(REPORT_DIR)
	@failed=0; \
	for run in $(WORST_PATH_RUNS); do \
	  mode=$${run%_*}; corner=$${run#*_}; \
	  report=$(REPORT_DIR)/worst_paths_$${mode}_$${corner}.txt; \
	  VIEW_DIR=$(REPORT_VIEW_DIR) SDC_FILE=$(REPORT_SDC) MODE=$$mode CORNER=$$corner \
	    sta -no_splash -threads 4 -exit scripts/worst_paths.tcl > $$report 2>&1 || failed=1; \
	  tail -n 1 $$report; \
	done; \
	exit $$failed

# The README's picture, drawn from the final layout
picture: $(PNR_DIR)/6_final.def scripts/layout_picture.py
	$(PYTHON_EXE) scripts/layout_picture.py --def $< --out doc/images/layout.png --width 1000

# Worst path of the candidate-list loop at SS and FF, with the Vt of every cell
loop-path: $(REPORT_VIEWS)
	mkdir -p $(REPORT_DIR)
	CORNER=SS VIEW_DIR=$(REPORT_VIEW_DIR) SDC_FILE=$(REPORT_SDC) sta -no_splash -threads 2 -exit scripts/cand_loop_path.tcl > $(REPORT_DIR)/loop_path_SS.txt
	CORNER=FF VIEW_DIR=$(REPORT_VIEW_DIR) SDC_FILE=$(REPORT_SDC) sta -no_splash -threads 2 -exit scripts/cand_loop_path.tcl > $(REPORT_DIR)/loop_path_FF.txt
	@grep -h '^Summary' $(REPORT_DIR)/loop_path_SS.txt $(REPORT_DIR)/loop_path_FF.txt

# Release 2.1 from synthesis to GDS with its own checks, after the
# rebuild of release 1.2 that its frozen check starts from, then the
# sign-off command on 2.1 and its power over the whole workload
# (SIGNOFF_FLAGS=--record writes the figures to runs/signoff.csv)
signoff: signoff-2.1
	$(MAKE) signoff-h40

# Release 2.1 as it was signed off, with its final DEF held to its
# checksum
signoff-2.1: own-checks-r20
	python3 scripts/def_checksum.py $(R20_PNR_DIR)/6_final.def --expect eco/release_2_1.sha256
	signoff run $(R20_SIGNOFF) $(SIGNOFF_FLAGS)
	signoff run $(R20_WORKLOAD) --only bench,power,placement,goals --out $(BUILD)/signoff/adwa_srch-2.1-workload

# ----------------------------------------------------------------------
# Release 1.1 ECO
# ----------------------------------------------------------------------

.PHONY: eco-src eco-synth eco-bench eco-start eco-change eco-timing eco-final eco-views

# The patched copy: the frozen RTL and bench with the ECO's patches applied
$(eval $(call content_stamp,eco_src,$(RTL_FILES) $(BENCH_FILES) $(ECO_PATCHES)))
$(ECO_SRC)/.patched: $(STAMPS)/eco_src.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch_file in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch_file || exit 1; done
	touch $@

$(ECO_RTL_FILES) $(ECO_BENCH_FILES): $(ECO_SRC)/.patched

eco-src: $(ECO_SRC)/.patched

eco-synth: $(ECO_SYNTH_DIR)/$(TOP).v

# Every run of the patched bench, as for the frozen one
eco-bench: $(ECO_BENCH_DIR)/V$(BENCH_TOP)
	@python3 -c 'import json; [print(run) for run in json.load(open("eco/design.json"))["bench"]["plusargs"]]' \
	  > $(ECO_BENCH_DIR)/runs.txt
	@failed=0; \
	while read -r plusargs; do \
	  log=$(ECO_BENCH_DIR)/run_$$(echo "$$plusargs" | tr -c 'A-Za-z0-9=\n' '_').log; \
	  timeout 120 $(ECO_BENCH_DIR)/V$(BENCH_TOP) $$plusargs +period_ns=$(PERIOD_NS) > $$log 2>&1 < /dev/null; \
	  if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "PASS $$plusargs"; \
	  else \
	    echo "FAIL $$plusargs (see $$log)"; failed=1; \
	  fi; \
	done < $(ECO_BENCH_DIR)/runs.txt; \
	exit $$failed

# The start of the ECO is the 1.0 database, rebuilt from the frozen
# sources and held to the checksum of the release's final DEF.
$(ECO_PNR_DIR)/6_release.def: $(PNR_DIR)/6_final.def eco/release_1_0.sha256 scripts/def_checksum.py
	@mkdir -p $(@D)
	python3 scripts/def_checksum.py $< --expect eco/release_1_0.sha256
	cp $(PNR_DIR)/6_final.odb $(ECO_PNR_DIR)/6_release.odb
	cp $< $@

eco-start: $(ECO_PNR_DIR)/6_release.def

eco-change: $(ECO_PNR_DIR)/7_1_change.def

eco-timing: $(ECO_PNR_DIR)/7_2_timing.def

eco-final: $(ECO_PNR_DIR)/6_final.def

ECO_VIEW_FILES = $(addprefix $(ECO_VIEW_DIR)/$(TOP),.gds .lef .v _SS.lib _FF.lib _SS.spef _FF.spef _func.sdc _shift.sdc)
eco-views: $(ECO_VIEW_FILES)

# ----------------------------------------------------------------------
# Release 1.1 checks and sign-off
# ----------------------------------------------------------------------

.PHONY: own-checks-eco eco-paths signoff-1.0 picture-eco

ECO_CHECKS_DIR := $(ECO_DIR)/checks
ECO_REPORT_DIR := $(ECO_DIR)/reports
ECO_REPORTS    := REPORT_VIEWS=eco-views REPORT_VIEW_DIR=$(ECO_VIEW_DIR) REPORT_DIR=$(ECO_REPORT_DIR)

# Worst setup path at SS and hold path at FF into, out of and through the
# ECO's cells
eco-paths: eco-views
	mkdir -p $(ECO_REPORT_DIR)
	CORNER=SS VIEW_DIR=$(ECO_VIEW_DIR) sta -no_splash -threads 2 -exit scripts/eco_paths.tcl \
	  > $(ECO_REPORT_DIR)/eco_paths_SS.txt 2>&1 || { tail -n 1 $(ECO_REPORT_DIR)/eco_paths_SS.txt; exit 1; }
	CORNER=FF VIEW_DIR=$(ECO_VIEW_DIR) sta -no_splash -threads 2 -exit scripts/eco_paths.tcl \
	  > $(ECO_REPORT_DIR)/eco_paths_FF.txt 2>&1 || { tail -n 1 $(ECO_REPORT_DIR)/eco_paths_FF.txt; exit 1; }
	@sed -n '/^ECO PATHS/,$$p' $(ECO_REPORT_DIR)/eco_paths_SS.txt $(ECO_REPORT_DIR)/eco_paths_FF.txt

# The own checks of release 1.1: the start equal to the release, the
# final netlist equal to the patched RTL and told apart from the frozen
# one, the four-state and scan runs, the SLVT share, the floorplan and
# chain checks with the spare cells, the clock report, and the loop-path,
# view read-back, worst-path and ECO-path tables of the ECO's views.
own-checks-eco: eco-views $(ECO_REPORT_DIR)/clock_report.txt $(BUILD)/eco_eq.pass
	python3 scripts/def_checksum.py $(PNR_DIR)/6_final.def --expect eco/release_1_0.sha256
	$(MAKE) eco-eq-case
	$(MAKE) reset-x-synth SYNTH_NETLIST=$(ECO_SYNTH_DIR)/$(TOP).v CHECKS_DIR=$(ECO_CHECKS_DIR)
	$(MAKE) reset-x-final FINAL_NETLIST=$(ECO_VIEW_DIR)/$(TOP).v CHECKS_DIR=$(ECO_CHECKS_DIR)
	$(MAKE) scan-shift SCAN_NETLIST=$(ECO_VIEW_DIR)/$(TOP).v CHECKS_DIR=$(ECO_CHECKS_DIR)
	python3 scripts/vt_share.py --limit 25 $(ECO_PNR_DIR)/6_final.def
	python3 scripts/check_floorplan.py $(ECO_PNR_DIR)/6_final.def
	$(MAKE) loop-path views-read worst-paths $(ECO_REPORTS)
	$(MAKE) eco-paths

# The README's picture of release 1.1, with the spare clusters and the
# ECO's cells marked
ECO_NEW_CELLS := eco_sat_*,u_back.u_energy.out_saturated*,u_back.u_profile.sum_saturated*,u_search_ctrl.saturated_flag*,u_cmd_core.status_held[57]*,u_reg_bank.shadow[57]*
picture-eco: $(ECO_PNR_DIR)/6_final.def scripts/layout_picture.py
	$(PYTHON_EXE) scripts/layout_picture.py --def $< --out doc/images/layout.png --width 1000 \
	  --highlight 'spare_c*:#ff00ff:spare cells' --highlight '$(ECO_NEW_CELLS):#000000:SATURATED flag (1.1)'

# ----------------------------------------------------------------------
# Release 1.2 checks
# ----------------------------------------------------------------------

.PHONY: own-checks-eco12 eco12-paths picture-eco12

ECO12_CHECKS_DIR := $(ECO12_DIR)/checks
ECO12_REPORT_DIR := $(ECO12_DIR)/reports
ECO12_REPORTS    := REPORT_VIEWS=eco12-views REPORT_VIEW_DIR=$(ECO12_VIEW_DIR) REPORT_DIR=$(ECO12_REPORT_DIR) \
                    REPORT_SDC=$(abspath $(ECO12_SDC_DIR))/$(TOP)_func.sdc

# The spares taken in 1.2: three flops and seventeen gates
ECO12_REGISTERS := spare_c00_flop_0 spare_c07_flop_0 spare_c08_flop_0
ECO12_GATES     := spare_c00_aoi22_0 spare_c06_aoi21_0 spare_c06_inv_0 spare_c06_inv_1 spare_c06_mux_0 \
                   spare_c06_nand2_0 spare_c06_nand2_1 spare_c06_nor2_0 spare_c06_nor2_1 spare_c07_buf_0 \
                   spare_c07_inv_0 spare_c07_inv_1 spare_c07_nor2_0 spare_c07_oai21_0 spare_c08_inv_0 \
                   spare_c08_mux_0 spare_c08_nor2_0

# Worst setup and hold paths at SS and FF into, out of and through the
# spares taken, in both modes
ECO12_PATH_RUNS := $(foreach mode,func shift,$(foreach corner,SS FF,$(foreach check,setup hold,$(mode)_$(corner)_$(check))))

eco12-paths: eco12-views
	mkdir -p $(ECO12_REPORT_DIR)
	@failed=0; \
	for run in $(ECO12_PATH_RUNS); do \
	  mode=$${run%%_*}; rest=$${run#*_}; corner=$${rest%_*}; check=$${rest#*_}; \
	  report=$(ECO12_REPORT_DIR)/eco_paths_$${run}.txt; \
	  NEW_REGISTERS="$(ECO12_REGISTERS)" NEW_GATES="$(ECO12_GATES)" NEW_COUNTS="3 17" CHECK=$$check \
	  SDC_FILE=$(ECO12_VIEW_DIR)/$(TOP)_$${mode}.sdc MODE=$$mode CORNER=$$corner VIEW_DIR=$(ECO12_VIEW_DIR) \
	    sta -no_splash -threads 2 -exit scripts/eco_paths.tcl > $$report 2>&1 || { tail -n 1 $$report; failed=1; }; \
	  sed -n '/^ECO PATHS/,$$p' $$report; \
	done; \
	exit $$failed

# The own checks of release 1.2: the starts equal to their releases, the
# final netlist equal to the patched RTL and told apart from the 1.1 RTL,
# the four-state and scan runs, the SLVT share, the floorplan and chain
# checks, the layers changed, the clock report, and the loop-path, view
# read-back, worst-path and ECO-path tables of the 1.2 views.
own-checks-eco12: eco12-views $(ECO12_REPORT_DIR)/clock_report.txt $(BUILD)/eco12_eq.pass
	python3 scripts/def_checksum.py $(PNR_DIR)/6_final.def --expect eco/release_1_0.sha256
	python3 scripts/def_checksum.py $(ECO_PNR_DIR)/6_final.def --expect eco/release_1_1.sha256
	python3 scripts/def_checksum.py $(ECO12_PNR_DIR)/6_final.def --expect eco/release_1_2.sha256
	$(MAKE) eco12-eq-case
	$(MAKE) reset-x-synth SYNTH_NETLIST=$(ECO12_SYNTH_DIR)/$(TOP).v CHECKS_DIR=$(ECO12_CHECKS_DIR)
	$(MAKE) reset-x-final FINAL_NETLIST=$(ECO12_VIEW_DIR)/$(TOP).v CHECKS_DIR=$(ECO12_CHECKS_DIR)
	$(MAKE) scan-shift SCAN_NETLIST=$(ECO12_VIEW_DIR)/$(TOP).v CHECKS_DIR=$(ECO12_CHECKS_DIR)
	python3 scripts/vt_share.py --limit 25 $(ECO12_PNR_DIR)/6_final.def
	python3 scripts/check_floorplan.py $(ECO12_PNR_DIR)/6_final.def
	python3 scripts/layer_changes.py $(ECO12_PNR_DIR)/6_release.def $(ECO12_PNR_DIR)/6_final.def --frozen M8,M9,V7,V8 --nets M6,M7
	$(MAKE) loop-path views-read worst-paths $(ECO12_REPORTS)
	$(MAKE) eco12-paths

# The README's picture of release 1.2: the spares taken in 1.2 apart from
# those still free, and the 1.1 flag's cells
comma := ,
empty :=
space := $(empty) $(empty)
picture-eco12: $(ECO12_PNR_DIR)/6_final.def scripts/layout_picture.py
	$(PYTHON_EXE) scripts/layout_picture.py --def $< --out doc/images/layout.png --width 1000 \
	  --highlight '$(subst $(space),$(comma),$(ECO12_REGISTERS) $(ECO12_GATES)):#ff0000:spares taken (1.2)' \
	  --highlight 'spare_c*:#ff00ff:spare cells, free' \
	  --highlight '$(ECO_NEW_CELLS):#000000:SATURATED flag (1.1)'

# DRC windows that the sign-off drc draws on the 1.2 GDS covered together,
# with a map of draws per window and the logic-cell area and macro share of
# each window that no draw reached. DRC_RUNS names the drc folders of the
# draws, in the order they finished.
DRC_RUNS ?= build/signoff/adwa_srch-eco12/drc
DRC_LEFS := $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef)) \
            $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,fakeram_256x64.lef fakeram7_256x32.lef fakeram_256x128.lef)
.PHONY: drc-windows
drc-windows: $(ECO12_PNR_DIR)/6_final.def
	$(PYTHON_EXE) scripts/drc_windows.py $(DRC_RUNS) --map --def $< --lef $(DRC_LEFS)

# The own stand-in for a DRC of the whole die: the flow's deck, which
# sign-off's drc runs too, over every window that no sign-off draw of the
# same GDS read, grown by a 1 um margin. It fails on any rule with markers
# there that no draw reported. The deck's rules that reach past the margin
# run once over the whole die instead. DRC_STANDIN_GDS and DRC_RUNS name the
# GDS and the drc folders of its draws, the 1.2 GDS and its draws by
# default. The run takes DRC_STANDIN_THREADS free CPUs, or exactly the CPUs
# of DRC_STANDIN_CPUS (such as 0-5) where that is set.
DRC_STANDIN_GDS     ?= $(ECO12_VIEW_DIR)/$(TOP).gds
DRC_STANDIN_DIR     ?= $(BUILD)/drc_standin
DRC_STANDIN_THREADS ?= 4
DRC_STANDIN_TIMEOUT ?= 3600
DRC_STANDIN_CPUS    ?=
DRC_PLANT           ?= 7 0
DRC_STANDIN_ARGS     = --margin 1.0 --threads $(DRC_STANDIN_THREADS) --timeout $(DRC_STANDIN_TIMEOUT) \
                       $(if $(DRC_STANDIN_CPUS),--cpus $(DRC_STANDIN_CPUS))
.PHONY: drc-standin drc-standin-case drc-standin-latchup-case
drc-standin: $(DRC_STANDIN_GDS)
	mkdir -p $(DRC_STANDIN_DIR)
	$(PYTHON_EXE) scripts/drc_standin.py $(DRC_STANDIN_GDS) $(DRC_RUNS) --out $(DRC_STANDIN_DIR) $(DRC_STANDIN_ARGS) \
	  > $(DRC_STANDIN_DIR)/standin.log || { tail -n 5 $(DRC_STANDIN_DIR)/standin.log; exit 1; }
	@tail -n 1 $(DRC_STANDIN_DIR)/standin.log

# The stand-in on a copy of the same GDS with one M3 spacing error drawn
# in the unread window DRC_PLANT (column and row) must fail on M3.S.1.
drc-standin-case: $(DRC_STANDIN_GDS)
	mkdir -p $(DRC_STANDIN_DIR)_case
	! $(PYTHON_EXE) scripts/drc_standin.py $(DRC_STANDIN_GDS) $(DRC_RUNS) --out $(DRC_STANDIN_DIR)_case $(DRC_STANDIN_ARGS) \
	  --plant $(DRC_PLANT) > $(DRC_STANDIN_DIR)_case/standin.log \
	  && grep -q '^drc_standin: FAIL, M3.S.1 has 1 markers (windows $(subst $(space),$(comma),$(DRC_PLANT)))' $(DRC_STANDIN_DIR)_case/standin.log
	@grep '^drc_standin: FAIL' $(DRC_STANDIN_DIR)_case/standin.log

# The whole-die run alone on a copy of the same GDS with every tap cell
# removed must fail on the latch-up rule over unread windows. The deck's
# rule asks for one contact in each merged group of devices, and the die's
# logic is one group, so removing the taps of one region would not break it.
drc-standin-latchup-case: $(DRC_STANDIN_GDS)
	mkdir -p $(DRC_STANDIN_DIR)_latchup
	! $(PYTHON_EXE) scripts/drc_standin.py $(DRC_STANDIN_GDS) $(DRC_RUNS) --out $(DRC_STANDIN_DIR)_latchup $(DRC_STANDIN_ARGS) \
	  --plant-latchup --long-reach-only > $(DRC_STANDIN_DIR)_latchup/standin.log \
	  && grep -q '^drc_standin: FAIL, ACTIVE.LUP.1 has [1-9][0-9]* markers over the whole die (.*), covering [1-9][0-9]* of the unread' \
	  $(DRC_STANDIN_DIR)_latchup/standin.log
	@grep '^drc_standin: FAIL' $(DRC_STANDIN_DIR)_latchup/standin.log

# Release 1.0 as it was signed off, from its frozen sources
signoff-1.0: own-checks
	signoff run $(SIGNOFF) $(SIGNOFF_FLAGS)

# Release 1.1 as it was signed off, from the 1.0 database and its ECO
signoff-1.1: own-checks-eco
	signoff run $(ECO_SIGNOFF) $(SIGNOFF_FLAGS)

# ----------------------------------------------------------------------
# Release 1.2 ECO
# ----------------------------------------------------------------------

.PHONY: eco12-src eco12-synth eco12-bench eco12-start eco12-change eco12-timing eco12-final eco12-views signoff-1.1

# The patched copy: the frozen RTL and bench with the 1.1 patches and
# then those of 1.2
$(eval $(call content_stamp,eco12_src,$(RTL_FILES) $(BENCH_FILES) $(ECO_PATCHES) $(ECO12_PATCHES)))
$(ECO12_SRC)/.patched: $(STAMPS)/eco12_src.sha
	rm -rf $(ECO12_SRC)
	mkdir -p $(ECO12_SRC)
	cp -r rtl tb $(ECO12_SRC)/
	for patch_file in $(ECO_PATCHES) $(ECO12_PATCHES); do patch -p1 -s -d $(ECO12_SRC) < $$patch_file || exit 1; done
	touch $@

$(ECO12_RTL_FILES) $(ECO12_BENCH_FILES): $(ECO12_SRC)/.patched

eco12-src: $(ECO12_SRC)/.patched

eco12-synth: $(ECO12_SYNTH_DIR)/$(TOP).v

eco12-bench: $(ECO12_BENCH_DIR)/V$(BENCH_TOP)
	@python3 -c 'import json; [print(run) for run in json.load(open("eco/release_1_2/design.json"))["bench"]["plusargs"]]' \
	  > $(ECO12_BENCH_DIR)/runs.txt
	@failed=0; \
	while read -r plusargs; do \
	  log=$(ECO12_BENCH_DIR)/run_$$(echo "$$plusargs" | tr -c 'A-Za-z0-9=\n' '_').log; \
	  timeout 120 $(ECO12_BENCH_DIR)/V$(BENCH_TOP) $$plusargs +period_ns=$(PERIOD_NS) > $$log 2>&1 < /dev/null; \
	  if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "PASS $$plusargs"; \
	  else \
	    echo "FAIL $$plusargs (see $$log)"; failed=1; \
	  fi; \
	done < $(ECO12_BENCH_DIR)/runs.txt; \
	exit $$failed

# The start of the 1.2 ECO is the 1.1 database, rebuilt from 1.0 and the
# 1.1 ECO and held to the checksum of 1.1's final DEF.
$(ECO12_PNR_DIR)/6_release.def: $(ECO_PNR_DIR)/6_final.def eco/release_1_1.sha256 scripts/def_checksum.py
	@mkdir -p $(@D)
	python3 scripts/def_checksum.py $< --expect eco/release_1_1.sha256
	cp $(ECO_PNR_DIR)/6_final.odb $(ECO12_PNR_DIR)/6_release.odb
	cp $< $@

eco12-start: $(ECO12_PNR_DIR)/6_release.def

eco12-change: $(ECO12_PNR_DIR)/8_1_change.def

eco12-timing: $(ECO12_PNR_DIR)/8_2_timing.def

eco12-final: $(ECO12_PNR_DIR)/6_final.def

ECO12_VIEW_FILES = $(addprefix $(ECO12_VIEW_DIR)/$(TOP),.gds .lef .v _SS.lib _FF.lib _SS.spef _FF.spef _func.sdc _shift.sdc)
eco12-views: $(ECO12_VIEW_FILES)

# ----------------------------------------------------------------------
# Release 2.0
# ----------------------------------------------------------------------

.PHONY: r20-src r20-synth r20-bench r20-floorplan r20-place r20-cts r20-route r20-eco r20-final r20-views

# The copy of the sources: the frozen RTL and bench with the 1.1 and 1.2
# patches and then those of 2.0 and 2.1
$(eval $(call content_stamp,r20_src,$(RTL_FILES) $(BENCH_FILES) $(ECO_PATCHES) $(ECO12_PATCHES) $(R20_PATCHES)))
$(R20_SRC)/.patched: $(STAMPS)/r20_src.sha
	rm -rf $(R20_SRC)
	mkdir -p $(R20_SRC)
	cp -r rtl tb $(R20_SRC)/
	for patch_file in $(ECO_PATCHES) $(ECO12_PATCHES) $(R20_PATCHES); do patch -p1 -s -d $(R20_SRC) < $$patch_file || exit 1; done
	touch $@

$(R20_RTL_FILES) $(R20_BENCH_FILES): $(R20_SRC)/.patched

r20-src: $(R20_SRC)/.patched

r20-synth: $(R20_SYNTH_DIR)/$(TOP).v

r20-floorplan: $(R20_PNR_DIR)/2_2_pdn.def

r20-place: $(R20_PNR_DIR)/3_place.def

r20-cts: $(R20_PNR_DIR)/4_cts.def

r20-route: $(R20_PNR_DIR)/5_3_fill.def

r20-eco: $(R20_PNR_DIR)/6_1_eco.def

r20-final: $(R20_PNR_DIR)/6_final.def

R20_VIEW_FILES = $(addprefix $(R20_VIEW_DIR)/$(TOP),.gds .lef .v _SS.lib _FF.lib _SS.spef _FF.spef _func.sdc _shift.sdc)
r20-views: $(R20_VIEW_FILES)

# Every run of the bench on the 2.0 RTL, as for the earlier releases
r20-bench: $(R20_BENCH_DIR)/V$(BENCH_TOP)
	@python3 -c 'import json; [print(run) for run in json.load(open("release_2_0/design.json"))["bench"]["plusargs"]]' \
	  > $(R20_BENCH_DIR)/runs.txt
	@failed=0; \
	while read -r plusargs; do \
	  log=$(R20_BENCH_DIR)/run_$$(echo "$$plusargs" | tr -c 'A-Za-z0-9=\n' '_').log; \
	  timeout 120 $(R20_BENCH_DIR)/V$(BENCH_TOP) $$plusargs +period_ns=$(PERIOD_NS) > $$log 2>&1 < /dev/null; \
	  if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "PASS $$plusargs"; \
	  else \
	    echo "FAIL $$plusargs (see $$log)"; failed=1; \
	  fi; \
	done < $(R20_BENCH_DIR)/runs.txt; \
	exit $$failed

# ----------------------------------------------------------------------
# Release 2.0 checks and sign-off
# ----------------------------------------------------------------------

.PHONY: own-checks-r20 r20-own-checks r20-paths hold-classes-r20 picture-r20 signoff-1.2 r20-pin-table

R20_CHECKS_DIR := $(R20_DIR)/checks
R20_REPORT_DIR := $(R20_DIR)/reports
R20_REPORTS    := REPORT_VIEWS=r20-views REPORT_VIEW_DIR=$(R20_VIEW_DIR) REPORT_DIR=$(R20_REPORT_DIR)
R20_WORKLOAD   := signoff/adwa_srch_2_0_workload.toml

# The floorplan check reads the 2.0 netlist and the 2.0 layout scripts.
R20_FLOORPLAN_ARGS := --netlist $(R20_SYNTH_DIR)/$(TOP).v --setup $(R20_FLOW)/setup.tcl --pdn $(R20_FLOW)/pdn.tcl

# The start of the frozen check is the final database of release 1.2,
# rebuilt through 1.0 and 1.1 and held to its checksum.
$(R20_DIR)/start/6_release.def: $(ECO12_PNR_DIR)/6_final.def eco/release_1_2.sha256 scripts/def_checksum.py
	@mkdir -p $(@D)
	python3 scripts/def_checksum.py $< --expect eco/release_1_2.sha256
	cp $< $@

# The pins of 2.0, taken from the 1.2 database that make signoff rebuilds
r20-pin-table: $(R20_DIR)/start/6_release.def scripts/pin_table.py
	python3 scripts/pin_table.py $< $(R20_FLOW)/pins.tcl

# Hold buffers by endpoint class, held to half of release 1.2's 5,480
HOLD_LEFS := $(addprefix --lef=$(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_R_1x_220121a.lef \
               asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
               fakeram_256x64.lef fakeram7_256x32.lef fakeram_256x128.lef)

hold-classes-r20: $(R20_PNR_DIR)/6_final.def scripts/hold_classes.py
	@mkdir -p $(R20_REPORT_DIR)
	python3 scripts/hold_classes.py $< $(HOLD_LEFS) --max 2740 --csv $(R20_REPORT_DIR)/hold_classes.csv \
	  > $(R20_REPORT_DIR)/hold_classes.txt || { tail -n 1 $(R20_REPORT_DIR)/hold_classes.txt; exit 1; }
	@tail -n 1 $(R20_REPORT_DIR)/hold_classes.txt

# The own checks of release 2.1: the 1.2 start held to its checksum, the
# final netlist equal to the RTL, the four-state and scan runs, the SLVT
# share, the floorplan and chain checks, the hold classes, the Liberty
# arcs against 1.2's and against the block's own timing, the clock report
# with the mean that a parent balances to, and the loop-path, view
# read-back and worst-path tables of the 2.1 views.
own-checks-r20: r20-views $(R20_REPORT_DIR)/clock_report.txt $(BUILD)/r20_eq.pass $(R20_DIR)/start/6_release.def
	$(MAKE) reset-x-synth SYNTH_NETLIST=$(R20_SYNTH_DIR)/$(TOP).v CHECKS_DIR=$(R20_CHECKS_DIR)
	$(MAKE) reset-x-final FINAL_NETLIST=$(R20_VIEW_DIR)/$(TOP).v CHECKS_DIR=$(R20_CHECKS_DIR)
	$(MAKE) scan-shift SCAN_NETLIST=$(R20_VIEW_DIR)/$(TOP).v CHECKS_DIR=$(R20_CHECKS_DIR)
	python3 scripts/vt_share.py --limit 25 $(R20_PNR_DIR)/6_final.def
	python3 scripts/check_floorplan.py $(R20_PNR_DIR)/6_final.def $(R20_FLOORPLAN_ARGS)
	python3 scripts/pin_table.py $(R20_DIR)/start/6_release.def $(R20_FLOW)/pins.tcl --check
	python3 scripts/pin_table.py $(R20_PNR_DIR)/6_final.def $(R20_FLOW)/pins.tcl --check
	$(MAKE) hold-classes-r20
	$(MAKE) r20-liberty-compare r20-view-arcs
	$(MAKE) loop-path views-read worst-paths $(R20_REPORTS)

r20-own-checks: own-checks-r20

# The Liberty arcs at the ports of 2.0 against those of 1.2, at SS and
# FF, for the integration notes. A copy of the 2.0 SS view without the
# res_valid pin must be told apart.
LIBERTY_COMPARE_DIR := $(BUILD)/liberty_compare
.PHONY: r20-liberty-compare
r20-liberty-compare: $(ECO12_VIEW_DIR)/$(TOP)_SS.lib $(ECO12_VIEW_DIR)/$(TOP)_FF.lib \
                     $(R20_VIEW_DIR)/$(TOP)_SS.lib $(R20_VIEW_DIR)/$(TOP)_FF.lib scripts/compare_liberty.py
	mkdir -p $(LIBERTY_COMPARE_DIR)
	python3 scripts/compare_liberty.py --labels 1.2 2.0 \
	  $(ECO12_VIEW_DIR)/$(TOP)_SS.lib $(R20_VIEW_DIR)/$(TOP)_SS.lib \
	  $(ECO12_VIEW_DIR)/$(TOP)_FF.lib $(R20_VIEW_DIR)/$(TOP)_FF.lib \
	  --out $(LIBERTY_COMPARE_DIR)/r20_against_eco12.txt > $(LIBERTY_COMPARE_DIR)/r20_against_eco12.out \
	  || { tail -n 3 $(LIBERTY_COMPARE_DIR)/r20_against_eco12.out; exit 1; }
	@tail -n 1 $(LIBERTY_COMPARE_DIR)/r20_against_eco12.out
	sed '/^    pin("res_valid") {/,/^    }/d' $(R20_VIEW_DIR)/$(TOP)_SS.lib > $(LIBERTY_COMPARE_DIR)/adwa_srch_SS_no_res_valid.lib
	! python3 scripts/compare_liberty.py $(ECO12_VIEW_DIR)/$(TOP)_SS.lib $(LIBERTY_COMPARE_DIR)/adwa_srch_SS_no_res_valid.lib \
	  > $(LIBERTY_COMPARE_DIR)/no_res_valid.out \
	  && grep -q '^compare_liberty: FAIL, SS: 1 differences in pins, arcs or attributes, first pin res_valid only in ' \
	  $(LIBERTY_COMPARE_DIR)/no_res_valid.out

# Clock-to-output arcs of the 2.1 views against the block's own timing,
# read as a parent reads them with the derate of the integration notes.
# A copy of the SS view with one arc 10 ps longer must be told apart.
VIEW_ARCS_DIR := $(BUILD)/view_arcs
.PHONY: r20-view-arcs
r20-view-arcs: $(addprefix $(R20_VIEW_DIR)/$(TOP),.v _SS.spef _FF.spef _func.sdc _SS.lib _FF.lib) \
               scripts/view_arcs.tcl scripts/shift_arc.py
	mkdir -p $(VIEW_ARCS_DIR)
	for corner in SS FF; do \
	  VIEW_DIR=$(R20_VIEW_DIR) DESIGN_NAME=$(TOP) CORNER=$$corner ARC_REPORT=$(VIEW_ARCS_DIR)/r20_$$corner.txt \
	    sta -no_splash -threads 2 -exit scripts/view_arcs.tcl > $(VIEW_ARCS_DIR)/r20_$$corner.log 2>&1 \
	    || { tail -n 12 $(VIEW_ARCS_DIR)/r20_$$corner.log; exit 1; }; \
	  tail -n 1 $(VIEW_ARCS_DIR)/r20_$$corner.log; \
	done
	python3 scripts/shift_arc.py --pin res_valid --by 10 \
	  $(R20_VIEW_DIR)/$(TOP)_SS.lib $(VIEW_ARCS_DIR)/$(TOP)_SS_res_valid_shifted.lib
	! VIEW_DIR=$(R20_VIEW_DIR) DESIGN_NAME=$(TOP) CORNER=SS VIEW_LIB=$(VIEW_ARCS_DIR)/$(TOP)_SS_res_valid_shifted.lib \
	  ARC_REPORT=$(VIEW_ARCS_DIR)/r20_SS_shifted.txt sta -no_splash -threads 2 -exit scripts/view_arcs.tcl \
	  > $(VIEW_ARCS_DIR)/r20_SS_shifted.log 2>&1 \
	  && grep -q '^VIEW ARCS $(TOP) SS: FAIL 1 of 428 arcs differ from the block by more than 2.0 ps, first res_valid rise late ' \
	  $(VIEW_ARCS_DIR)/r20_SS_shifted.log

# The same for the derivative's views. The bad copy has the early falling
# arc of done_irq at FF 10 ps shorter.
.PHONY: h40-view-arcs
h40-view-arcs: $(addprefix $(H40_VIEW_DIR)/$(H40_TOP),.v _SS.spef _FF.spef _func.sdc _SS.lib _FF.lib) \
               scripts/view_arcs.tcl scripts/shift_arc.py
	mkdir -p $(VIEW_ARCS_DIR)
	for corner in SS FF; do \
	  VIEW_DIR=$(H40_VIEW_DIR) DESIGN_NAME=$(H40_TOP) CORNER=$$corner ARC_REPORT=$(VIEW_ARCS_DIR)/h40_$$corner.txt \
	    sta -no_splash -threads 2 -exit scripts/view_arcs.tcl > $(VIEW_ARCS_DIR)/h40_$$corner.log 2>&1 \
	    || { tail -n 12 $(VIEW_ARCS_DIR)/h40_$$corner.log; exit 1; }; \
	  tail -n 1 $(VIEW_ARCS_DIR)/h40_$$corner.log; \
	done
	python3 scripts/shift_arc.py --pin done_irq --copy early --table cell_fall --by -10 \
	  $(H40_VIEW_DIR)/$(H40_TOP)_FF.lib $(VIEW_ARCS_DIR)/$(H40_TOP)_FF_done_irq_shifted.lib
	! VIEW_DIR=$(H40_VIEW_DIR) DESIGN_NAME=$(H40_TOP) CORNER=FF VIEW_LIB=$(VIEW_ARCS_DIR)/$(H40_TOP)_FF_done_irq_shifted.lib \
	  ARC_REPORT=$(VIEW_ARCS_DIR)/h40_FF_shifted.txt sta -no_splash -threads 2 -exit scripts/view_arcs.tcl \
	  > $(VIEW_ARCS_DIR)/h40_FF_shifted.log 2>&1 \
	  && grep -q '^VIEW ARCS $(H40_TOP) FF: FAIL 1 of 428 arcs differ from the block by more than 2.0 ps, first done_irq fall early ' \
	  $(VIEW_ARCS_DIR)/h40_FF_shifted.log

# The Liberty arcs at the ports of the derivative against those of 2.1,
# at SS and FF. Library and cell carry each design's own name. A copy of
# the derivative's SS view without the done_irq pin must be told apart,
# and so must its SS view paired with the FF view of 2.0.
.PHONY: h40-liberty-compare
h40-liberty-compare: $(R20_VIEW_DIR)/$(TOP)_SS.lib $(R20_VIEW_DIR)/$(TOP)_FF.lib \
                     $(H40_VIEW_DIR)/$(H40_TOP)_SS.lib $(H40_VIEW_DIR)/$(H40_TOP)_FF.lib scripts/compare_liberty.py
	mkdir -p $(LIBERTY_COMPARE_DIR)
	python3 scripts/compare_liberty.py --labels 2.0 h40 --cells $(TOP) $(H40_TOP) \
	  $(R20_VIEW_DIR)/$(TOP)_SS.lib $(H40_VIEW_DIR)/$(H40_TOP)_SS.lib \
	  $(R20_VIEW_DIR)/$(TOP)_FF.lib $(H40_VIEW_DIR)/$(H40_TOP)_FF.lib \
	  --out $(LIBERTY_COMPARE_DIR)/h40_against_r20.txt > $(LIBERTY_COMPARE_DIR)/h40_against_r20.out \
	  || { tail -n 3 $(LIBERTY_COMPARE_DIR)/h40_against_r20.out; exit 1; }
	@tail -n 1 $(LIBERTY_COMPARE_DIR)/h40_against_r20.out
	sed '/^    pin("done_irq") {/,/^    }/d' $(H40_VIEW_DIR)/$(H40_TOP)_SS.lib > $(LIBERTY_COMPARE_DIR)/adwa_srch_h40_SS_no_done_irq.lib
	! python3 scripts/compare_liberty.py --cells $(TOP) $(H40_TOP) \
	  $(R20_VIEW_DIR)/$(TOP)_SS.lib $(LIBERTY_COMPARE_DIR)/adwa_srch_h40_SS_no_done_irq.lib \
	  > $(LIBERTY_COMPARE_DIR)/no_done_irq.out \
	  && grep -q '^compare_liberty: FAIL, SS: 1 differences in pins, arcs or attributes, first pin done_irq only in ' \
	  $(LIBERTY_COMPARE_DIR)/no_done_irq.out
	! python3 scripts/compare_liberty.py --cells $(TOP) $(H40_TOP) \
	  $(R20_VIEW_DIR)/$(TOP)_FF.lib $(H40_VIEW_DIR)/$(H40_TOP)_SS.lib > $(LIBERTY_COMPARE_DIR)/h40_corner_swap.out \
	  && grep -q '^compare_liberty: FAIL, library $(TOP)_FF is paired with $(H40_TOP)_SS$$' \
	  $(LIBERTY_COMPARE_DIR)/h40_corner_swap.out

# Every port arc of the derivative that moved by more than 20 ps against
# 2.0, traced on the views of both at SS and FF, and the hold paths of
# the delay cells at its ports. The undriven SDC is the one that wrote
# each Liberty view. A trace without res_ready must be refused.
PORT_TRACE_DIR := $(BUILD)/port_trace
.PHONY: h40-port-arcs
h40-port-arcs: h40-liberty-compare scripts/scan_port_paths.tcl scripts/port_arc_causes.py scripts/port_delay_cells.tcl
	mkdir -p $(PORT_TRACE_DIR)
	for corner in SS FF; do \
	  VIEW_DIR=$(R20_VIEW_DIR) VIEW_SDC=$(R20_DIR)/reports/$(TOP)_undriven.sdc DESIGN_NAME=$(TOP) CORNER=$$corner \
	    TRACE_PORTS=all TRACE_OUT=$(PORT_TRACE_DIR)/r20_$$corner.txt sta -no_splash -threads 2 -exit \
	    scripts/scan_port_paths.tcl > $(PORT_TRACE_DIR)/r20_$$corner.log 2>&1 || { tail -n 1 $(PORT_TRACE_DIR)/r20_$$corner.log; exit 1; }; \
	  VIEW_DIR=$(H40_VIEW_DIR) VIEW_SDC=$(H40_DIR)/reports/$(H40_TOP)_undriven.sdc DESIGN_NAME=$(H40_TOP) CORNER=$$corner \
	    TRACE_PORTS=all TRACE_OUT=$(PORT_TRACE_DIR)/h40_$$corner.txt sta -no_splash -threads 2 -exit \
	    scripts/scan_port_paths.tcl > $(PORT_TRACE_DIR)/h40_$$corner.log 2>&1 || { tail -n 1 $(PORT_TRACE_DIR)/h40_$$corner.log; exit 1; }; \
	done
	python3 scripts/port_arc_causes.py $(LIBERTY_COMPARE_DIR)/h40_against_r20.txt \
	  --trace SS $(PORT_TRACE_DIR)/r20_SS.txt $(PORT_TRACE_DIR)/h40_SS.txt \
	  --trace FF $(PORT_TRACE_DIR)/r20_FF.txt $(PORT_TRACE_DIR)/h40_FF.txt \
	  --def $(R20_PNR_DIR)/6_final.def $(H40_PNR_DIR)/6_final.def --out $(PORT_TRACE_DIR)/causes.txt \
	  > $(PORT_TRACE_DIR)/causes.out || { tail -n 1 $(PORT_TRACE_DIR)/causes.out; exit 1; }
	@tail -n 1 $(PORT_TRACE_DIR)/causes.out
	grep -v '^res_ready ' $(PORT_TRACE_DIR)/h40_SS.txt > $(PORT_TRACE_DIR)/h40_SS_no_res_ready.txt
	! python3 scripts/port_arc_causes.py $(LIBERTY_COMPARE_DIR)/h40_against_r20.txt \
	  --trace SS $(PORT_TRACE_DIR)/r20_SS.txt $(PORT_TRACE_DIR)/h40_SS_no_res_ready.txt \
	  --trace FF $(PORT_TRACE_DIR)/r20_FF.txt $(PORT_TRACE_DIR)/h40_FF.txt \
	  --def $(R20_PNR_DIR)/6_final.def $(H40_PNR_DIR)/6_final.def --out /dev/null > $(PORT_TRACE_DIR)/no_res_ready.out \
	  && grep -q '^port_arc_causes: FAIL, 4 moved arcs have no traced path, first SS res_ready ' $(PORT_TRACE_DIR)/no_res_ready.out
	CORNER=FF MODE=func DESIGN_NAME=$(H40_TOP) VIEW_DIR=$(H40_VIEW_DIR) sta -no_splash -threads 2 -exit \
	  scripts/port_delay_cells.tcl > $(PORT_TRACE_DIR)/delay_cells_FF_func.txt 2>&1 \
	  || { tail -n 1 $(PORT_TRACE_DIR)/delay_cells_FF_func.txt; exit 1; }
	CORNER=FF MODE=shift SDC_FILE=$(H40_VIEW_DIR)/$(H40_TOP)_shift.sdc DESIGN_NAME=$(H40_TOP) VIEW_DIR=$(H40_VIEW_DIR) \
	  sta -no_splash -threads 2 -exit scripts/port_delay_cells.tcl > $(PORT_TRACE_DIR)/delay_cells_FF_shift.txt 2>&1 \
	  || { tail -n 1 $(PORT_TRACE_DIR)/delay_cells_FF_shift.txt; exit 1; }
	@grep -h '^Input-port buffers' $(PORT_TRACE_DIR)/delay_cells_FF_func.txt

# Worst setup and hold paths of both modes by endpoint class, the SRAM
# clock-gate enables among them
r20-paths:
	$(MAKE) worst-paths $(R20_REPORTS)

# The README's picture of release 2.0, with the SRAM clock gates, the
# lag of the lane gate and the spare clusters marked
picture-r20: $(R20_PNR_DIR)/6_final.def scripts/layout_picture.py
	$(PYTHON_EXE) scripts/layout_picture.py --def $< --out doc/images/layout.png --width 1000 \
	  --highlight '*.u_clock_gate.u_icg,*_u_macro_clkbuf:#ff0000:SRAM clock gates' \
	  --highlight 'u_back_u_correlator_lane_lag_*:#0000ff:lane gate lag' \
	  --highlight 'spare_c*:#ff00ff:spare cells'

# Release 1.2 as it was signed off, from the 1.1 database and its ECO
signoff-1.2: own-checks-eco12
	signoff run $(ECO12_SIGNOFF) $(SIGNOFF_FLAGS)

# ----------------------------------------------------------------------
# Mutant proofs of release 2.0
# ----------------------------------------------------------------------

.PHONY: mutant-proofs-r20 mutant-proof-cases-r20

# Mutants 11 and 27 and the bad mutant on the 2.0 RTL, where sign-off
# numbers the survivors 12 and 27
mutant-proofs-r20:
	$(MAKE) mutant-proofs MUTANT_RTL=r20

mutant-proof-cases-r20:
	$(MAKE) mutant-proof-cases MUTANT_RTL=r20

# ----------------------------------------------------------------------
# Derivative at 40 hypotheses
# ----------------------------------------------------------------------

.PHONY: h40-src h40-synth h40-bench h40-floorplan h40-place h40-cts h40-route h40-eco h40-final h40-views

# The copy of the sources: those of 2.1 and then the derivative's own
# patches. Its top file replaces adwa_srch.sv, so patch removes files that
# a patch empties.
$(eval $(call content_stamp,h40_src,$(RTL_FILES) $(BENCH_FILES) $(ECO_PATCHES) $(ECO12_PATCHES) $(R20_PATCHES) $(H40_PATCHES)))
$(H40_SRC)/.patched: $(STAMPS)/h40_src.sha
	rm -rf $(H40_SRC)
	mkdir -p $(H40_SRC)
	cp -r rtl tb $(H40_SRC)/
	for patch_file in $(ECO_PATCHES) $(ECO12_PATCHES) $(R20_PATCHES); do patch -p1 -s -d $(H40_SRC) < $$patch_file || exit 1; done
	for patch_file in $(H40_PATCHES); do patch -p1 -s -E -d $(H40_SRC) < $$patch_file || exit 1; done
	touch $@

$(H40_RTL_FILES) $(H40_BENCH_FILES): $(H40_SRC)/.patched

h40-src: $(H40_SRC)/.patched

h40-synth: $(H40_SYNTH_DIR)/$(H40_TOP).v

h40-floorplan: $(H40_PNR_DIR)/2_2_pdn.def

h40-place: $(H40_PNR_DIR)/3_place.def

h40-cts: $(H40_PNR_DIR)/4_cts.def

h40-route: $(H40_PNR_DIR)/5_3_fill.def

h40-eco: $(H40_PNR_DIR)/6_1_eco.def

h40-final: $(H40_PNR_DIR)/6_final.def

H40_VIEW_FILES = $(addprefix $(H40_VIEW_DIR)/$(H40_TOP),.gds .lef .v _SS.lib _FF.lib _SS.spef _FF.spef _func.sdc _shift.sdc)
h40-views: $(H40_VIEW_FILES)

# Every run of the derivative's bench
h40-bench: $(H40_BENCH_DIR)/V$(BENCH_TOP)
	@python3 -c 'import json; [print(run) for run in json.load(open("h40/design.json"))["bench"]["plusargs"]]' \
	  > $(H40_BENCH_DIR)/runs.txt
	@failed=0; \
	while read -r plusargs; do \
	  log=$(H40_BENCH_DIR)/run_$$(echo "$$plusargs" | tr -c 'A-Za-z0-9=\n' '_').log; \
	  timeout 120 $(H40_BENCH_DIR)/V$(BENCH_TOP) $$plusargs +period_ns=$(PERIOD_NS) > $$log 2>&1 < /dev/null; \
	  if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "PASS $$plusargs"; \
	  else \
	    echo "FAIL $$plusargs (see $$log)"; failed=1; \
	  fi; \
	done < $(H40_BENCH_DIR)/runs.txt; \
	exit $$failed

# ----------------------------------------------------------------------
# Derivative checks and sign-off
# ----------------------------------------------------------------------

.PHONY: own-checks-h40 hold-classes-h40 hold-classes-h40-case hold-goal-case-h40 picture-h40 signoff-h40 h40-ci-flow h40-eq-place h40-early h40-floorplan-check \
        h40-pin-table h40-power-sources-check

H40_CHECKS_DIR := $(H40_DIR)/checks
H40_REPORT_DIR := $(H40_DIR)/reports
H40_REPORTS    := REPORT_VIEWS=h40-views REPORT_VIEW_DIR=$(H40_VIEW_DIR) REPORT_DIR=$(H40_REPORT_DIR) \
                  DESIGN_NAME=$(H40_TOP) DIE_UM="259.20 129.60"
H40_WORKLOAD   := signoff/adwa_srch_h40_workload.toml

H40_FLOORPLAN_ARGS := --netlist $(H40_SYNTH_DIR)/$(H40_TOP).v --setup $(H40_FLOW)/setup.tcl --pdn $(H40_FLOW)/pdn.tcl

# The derivative's pins are 2.0's, in 2.0's order on each edge, mapped
# onto its die.
H40_PIN_ARGS := --die 259.20 129.60 --source "the final DEF of release 2.0" \
                --description "Signal pins of the derivative, mapped from release 2.0"

h40-pin-table: $(R20_PNR_DIR)/6_final.def $(H40_FLOW)/pins.tcl scripts/pin_table.py
	python3 scripts/pin_table.py $< $(H40_FLOW)/pins.tcl $(H40_PIN_ARGS)

# The derivative's hold buffers by class: the correlator at most 2.0's
# rate per lane (195 at 64 lanes, 244 at 80), and every other class no
# higher than in the first full pass (run 31), where energy and profile
# had 6 together and a class absent then has none.
H40_HOLD_LIMITS := --class-max 'SRAM inputs=125' --class-max 'scan hops=178' --class-max u_back.u_correlator=244 \
                   --class-max u_front.u_input=146 --class-max u_reg_bank=24 --class-max u_ring_node=24 \
                   --class-max u_back.u_result_port=4 --class-max 'u_back.u_energy|u_back.u_profile=6' \
                   --class-max 'u_cmd_ring.*=1' --class-max mixed=73 --others-max 0

hold-classes-h40: $(H40_PNR_DIR)/6_final.def scripts/hold_classes.py
	@mkdir -p $(H40_REPORT_DIR)
	python3 scripts/hold_classes.py $< $(HOLD_LEFS) $(H40_HOLD_LIMITS) --csv $(H40_REPORT_DIR)/hold_classes.csv \
	  > $(H40_REPORT_DIR)/hold_classes.txt || { tail -n 1 $(H40_REPORT_DIR)/hold_classes.txt; exit 1; }
	@tail -n 1 $(H40_REPORT_DIR)/hold_classes.txt

# The same limits fail on the final layout of 2.0, whose front macros'
# inputs carry some 400 hold buffers.
hold-classes-h40-case: $(R20_PNR_DIR)/6_final.def scripts/hold_classes.py
	@mkdir -p $(H40_REPORT_DIR)
	! python3 scripts/hold_classes.py $< $(HOLD_LEFS) $(H40_HOLD_LIMITS) > $(H40_REPORT_DIR)/hold_classes_case.txt
	tail -n 1 $(H40_REPORT_DIR)/hold_classes_case.txt | grep '^hold_classes: FAIL, classes over their limits: SRAM inputs [0-9]* over 125'

# The hold goal of +10 ps on a DEF that misses it: the route stage's layout
# of the derivative, before the ECO stage repairs hold, passes the slack
# check at 0 ps and must fail the goal. It takes about five minutes and
# runs outside make signoff.
hold-goal-case-h40: $(H40_PNR_DIR)/5_3_fill.def
	! signoff run $(H40_SIGNOFF) --only slack,goals -D final_def=$< --out $(BUILD)/signoff/h40_hold_goal_case
	python3 -c 'import json, sys; checks = json.load(open(sys.argv[1]))["checks"]; \
	  goals = {item["name"]: item for item in checks["goals"]["items"]}; \
	  print("slack", checks["slack"]["status"], "goal", goals["hold_slack_ns"]["status"], goals["hold_slack_ns"]["text"]); \
	  sys.exit(0 if checks["slack"]["status"] == "pass" and goals["hold_slack_ns"]["status"] == "fail" else 1)' \
	  $(BUILD)/signoff/h40_hold_goal_case/report.json

# The own checks of the derivative: the final netlist equal to the RTL,
# the four-state reset and scan runs, the SLVT share, the floorplan and
# chain checks, the pins and Liberty arcs against 2.1's, the views' arcs
# against its own timing, the hold-class limits on their bad case, the
# clock report, and the loop-path, view read-back and worst-path tables of
# its views. The hold-class limits themselves run last in signoff-h40,
# after the sign-off command, since the layout of release 3.1 misses one
# of them (signoff/pending). The reset and scan benches instantiate
# adwa_srch, whose ports the derivative shares, so they run on copies of
# its netlists with the top module renamed.
own-checks-h40: h40-views $(H40_REPORT_DIR)/clock_report.txt $(BUILD)/h40_eq.pass
	@mkdir -p $(H40_CHECKS_DIR)
	sed 's/^module $(H40_TOP)\b/module $(TOP)/' $(H40_SYNTH_DIR)/$(H40_TOP).v > $(H40_CHECKS_DIR)/synth_as_$(TOP).v
	sed 's/^module $(H40_TOP)\b/module $(TOP)/' $(H40_VIEW_DIR)/$(H40_TOP).v > $(H40_CHECKS_DIR)/final_as_$(TOP).v
	$(MAKE) reset-x-synth SYNTH_NETLIST=$(H40_CHECKS_DIR)/synth_as_$(TOP).v CHECKS_DIR=$(H40_CHECKS_DIR)
	$(MAKE) reset-x-final FINAL_NETLIST=$(H40_CHECKS_DIR)/final_as_$(TOP).v CHECKS_DIR=$(H40_CHECKS_DIR)
	$(MAKE) scan-shift SCAN_NETLIST=$(H40_CHECKS_DIR)/final_as_$(TOP).v CHECKS_DIR=$(H40_CHECKS_DIR)
	python3 scripts/vt_share.py --limit 25 $(H40_PNR_DIR)/6_final.def
	python3 scripts/check_floorplan.py $(H40_PNR_DIR)/6_final.def $(H40_FLOORPLAN_ARGS)
	python3 scripts/pin_table.py $(H40_PNR_DIR)/6_final.def $(H40_FLOW)/pins.tcl $(H40_PIN_ARGS) --check
	$(MAKE) hold-classes-h40-case
	$(MAKE) h40-liberty-compare h40-view-arcs
	$(MAKE) loop-path views-read worst-paths $(H40_REPORTS)

picture-h40: $(H40_PNR_DIR)/6_final.def scripts/layout_picture.py
	$(PYTHON_EXE) scripts/layout_picture.py --def $< --out doc/images/layout_h40.png --width 1000 \
	  --highlight '*.u_clock_gate.u_icg,*_u_macro_clkbuf:#ff0000:SRAM clock gates' \
	  --highlight 'spare_c*:#ff00ff:spare cells'

# The derivative as released in 3.1, with its final DEF held to its
# checksum, then sign-off in both modes, its power over the whole workload
# and its hold-class limits. It takes the flags of make signoff unless
# H40_SIGNOFF_FLAGS gives its own.
H40_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
signoff-h40: own-checks-h40
	python3 scripts/def_checksum.py $(H40_PNR_DIR)/6_final.def --expect eco/release_3_1.sha256
	signoff run $(H40_SIGNOFF) $(H40_SIGNOFF_FLAGS)
	signoff run $(H40_WORKLOAD) --only bench,power,placement,goals --out $(BUILD)/signoff/adwa_srch_h40-workload
	$(MAKE) hold-classes-h40

# Synthesis through placement, with the netlist that the equivalence
# proof reads
h40-ci-flow: $(H40_PNR_DIR)/3_place.v

h40-eq-place: $(BUILD)/h40_eq_place.pass

h40-early: $(H40_PNR_DIR)/3_place.def
	signoff run $(H40_SIGNOFF) --early $< --out $(BUILD)/signoff/h40_early

h40-floorplan-check: $(H40_PNR_DIR)/3_place.def
	python3 scripts/check_floorplan.py $< $(H40_FLOORPLAN_ARGS)

h40-power-sources-check: $(H40_PNR_DIR)/2_2_pdn.def
	python3 scripts/power_sources.py $< signoff/adwa_srch_h40_power.toml --check

# Mutants 11 and 27 and the bad mutant on the derivative's RTL, where
# sign-off numbers the survivors 13 and 27, then the scan-idle test of
# the set-aside mutants 20 and 100 and the proof and four-state runs of 21
.PHONY: mutant-proofs-h40 mutant-proof-cases-h40
mutant-proofs-h40:
	$(MAKE) mutant-proofs MUTANT_RTL=h40
	$(MAKE) mutant-scan-idle mutant-wrapper-proof mutant-wrapper-proof-case mutant-idle-x mutant-idle-x-case MUTANT_RTL=h40

mutant-proof-cases-h40:
	$(MAKE) mutant-proof-cases MUTANT_RTL=h40

# ----------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------

# What CI runs: the model and script checks, the bench, coverage and
# mutants of release 2.0 under sign-off, the benches of 1.0 and of the
# patched 1.1 and 1.2 copies, the 2.0 flow through placement, the
# equivalence proof of its placed netlist, the proofs of the two
# surviving mutants on the 2.0 RTL and their bad case, the early sign-off,
# the floorplan check and the feed points of the 2.0 placement; then the
# derivative's bench, coverage and mutants under sign-off, its flow
# through placement, the equivalence proof of its placed netlist, its
# early sign-off, its floorplan check and feed points, and the proofs of
# its two surviving mutants with their bad case. Make stops at the first
# failure.
check: tools-present
	$(MAKE) model-check
	$(MAKE) script-cases
	$(MAKE) r20-src
	signoff run $(R20_SIGNOFF) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci
	signoff run $(SIGNOFF) --only design,bench --out $(BUILD)/signoff/ci_1_0
	$(MAKE) eco-src
	signoff run $(ECO_SIGNOFF) --only design,bench --out $(BUILD)/signoff/ci_eco
	$(MAKE) eco12-src
	signoff run $(ECO12_SIGNOFF) --only design,bench --out $(BUILD)/signoff/ci_eco12
	$(MAKE) r20-ci-flow
	$(MAKE) r20-eq-place
	$(MAKE) mutant-proof-cases-r20
	$(MAKE) mutant-proofs-r20
	$(MAKE) r20-early
	$(MAKE) r20-floorplan-check
	$(MAKE) r20-power-sources-check
	$(MAKE) h40-src
	signoff run $(H40_SIGNOFF) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_h40
	$(MAKE) h40-ci-flow
	$(MAKE) h40-eq-place
	$(MAKE) h40-early
	$(MAKE) h40-floorplan-check
	$(MAKE) h40-power-sources-check
	$(MAKE) mutant-proof-cases-h40
	$(MAKE) mutant-proofs-h40
	@echo "21 passed, 0 failed"

.PHONY: r20-ci-flow r20-eq-place r20-early r20-floorplan-check r20-power-sources-check

# Synthesis through placement of 2.0, with the netlist that the
# equivalence proof reads
r20-ci-flow: $(R20_PNR_DIR)/3_place.v

r20-eq-place: $(BUILD)/r20_eq_place.pass

r20-early: $(R20_PNR_DIR)/3_place.def
	signoff run $(R20_SIGNOFF) --early $< --out $(BUILD)/signoff/r20_early

r20-floorplan-check: $(R20_PNR_DIR)/3_place.def
	python3 scripts/check_floorplan.py $< $(R20_FLOORPLAN_ARGS)

# The feed points are those of the 1.0 grid, which 2.0 keeps.
r20-power-sources-check: $(R20_PNR_DIR)/2_2_pdn.def
	python3 scripts/power_sources.py $< signoff/adwa_srch_power.toml --check
