# ----------------------------------------------------------------------
# mutants.mk
# Equivalence proofs of the surviving sign-off mutants
# ----------------------------------------------------------------------

# Included by the Makefile after flow.mk, whose tool names, LIB_DIR and
# EQ_LIBS it uses.

MUTANT_PROOFS := 11 27

# The proofs run on the RTL of one release: the frozen 1.0 sources by
# default, with MUTANT_RTL=eco12 the patched copy of release 1.2, which
# eco12-src makes from the 1.1 and 1.2 patches, with MUTANT_RTL=r20 that
# of release 2.0, which r20-src makes, or with MUTANT_RTL=h40 that of the
# 40-hypothesis derivative, which h40-src makes. Each has a folder of its
# own.
MUTANT_RTL ?= frozen
MUTANT_TOP   := $(TOP)
MUTANT_FILES := $(RTL_FILES)

ifeq ($(MUTANT_RTL),frozen)
MUTANT_DIR     = $(realpath $(BUILD))/mutants
MUTANT_SRC    := rtl
MUTANT_GOLDEN := $(RTL_FILES)
MUTANT_INPUTS :=
else ifeq ($(MUTANT_RTL),eco12)
MUTANT_DIR     = $(realpath $(BUILD))/mutants_eco12
MUTANT_SRC    := $(ECO12_SRC)/rtl
MUTANT_GOLDEN := $(ECO12_RTL_FILES)
MUTANT_INPUTS := $(ECO12_SRC)/.patched
ifeq ($(and $(ECO12_SRC),$(ECO12_RTL_FILES)),)
$(error MUTANT_RTL=eco12 needs ECO12_SRC and ECO12_RTL_FILES from the Makefile)
endif
else ifeq ($(MUTANT_RTL),r20)
MUTANT_DIR     = $(realpath $(BUILD))/mutants_r20
MUTANT_SRC    := $(R20_SRC)/rtl
MUTANT_GOLDEN := $(R20_RTL_FILES)
MUTANT_INPUTS := $(R20_SRC)/.patched
ifeq ($(and $(R20_SRC),$(R20_RTL_FILES)),)
$(error MUTANT_RTL=r20 needs R20_SRC and R20_RTL_FILES from the Makefile)
endif
else ifeq ($(MUTANT_RTL),h40)
MUTANT_DIR     = $(realpath $(BUILD))/mutants_h40
MUTANT_SRC    := $(H40_SRC)/rtl
MUTANT_GOLDEN := $(H40_RTL_FILES)
MUTANT_INPUTS := $(H40_SRC)/.patched
MUTANT_TOP    := $(H40_TOP)
MUTANT_FILES  := $(patsubst $(H40_SRC)/%,%,$(H40_RTL_FILES))
ifeq ($(and $(H40_SRC),$(H40_RTL_FILES),$(H40_TOP)),)
$(error MUTANT_RTL=h40 needs H40_SRC, H40_RTL_FILES and H40_TOP from the Makefile)
endif
else
$(error MUTANT_RTL is frozen, eco12, r20 or h40, not $(MUTANT_RTL))
endif

# Units that neither mutant reaches are black boxes on both sides. The
# checker compares their pins in every cycle and lets their outputs take
# any value, so a proof holds whatever these units do.
MUTANT_BOXES := srch_back srch_cmd_core srch_cmd_ring srch_reg_bank srch_ring_node \
                srch_derotator srch_cp_autocorr srch_ref_store

# Libraries and cell rules of synth.tcl
MUTANT_SYNTH_LIBS := $(foreach vt,LVT RVT SLVT,$(addprefix $(LIB_DIR)/asap7sc7p5t_,AO_$(vt)_SS_nldm_211120.lib.gz \
                       INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
                       SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib)) \
                     $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram7_256x32.lib $(LIB_DIR)/fakeram_256x128.lib
MUTANT_DONT_USE   := '*x1p*_ASAP7*' '*xp*_ASAP7*' 'SDF*' 'ICG*' 'DFFHQx4*' 'DFFLQ*' 'DHLx*' 'DLLx*'

.PHONY: mutant-proofs mutant-proof-cases mutant-proofs-eco12 mutant-proof-cases-eco12 \
        $(addprefix mutant-proof-,$(MUTANT_PROOFS))

# Each proof runs on four threads, so they run one at a time.
.NOTPARALLEL: mutant-proofs

# ----------------------------------------------------------------------
# One mutant
# ----------------------------------------------------------------------

# $(call mutant_run,NAME,PATCH,HINTS) proves MUTANT_DIR/NAME, the
# patched copy of the release's RTL, against that RTL and leaves the
# checker's exit code in eq.rc. The reference is the RTL as written by the
# synthesis tool, and the mutant is synthesized, which its own self-check
# ties to the patched RTL. The copy keeps the names of rtl/, so the
# mutant is synthesized from MUTANT_FILES inside its folder.
#
# The hints name the registers that the mutant changes. Every other
# register of the netlist is mapped to the RTL register of its name, as
# the checker's list of resets gives them. The flops of the netlist drive
# QN, which the ~ of each map line inverts.
define mutant_run
rm -rf $(MUTANT_DIR)/$(1)
mkdir -p $(MUTANT_DIR)/$(1)/in
cp -r $(MUTANT_SRC) $(MUTANT_DIR)/$(1)/rtl
patch -p1 -s -d $(MUTANT_DIR)/$(1) < $(2)
$(SYNTH_TOOL) ref --top $(MUTANT_TOP) $(addprefix --blackbox ,$(MUTANT_BOXES)) $(addprefix --lib ,$(EQ_LIBS)) \
  -o $(MUTANT_DIR)/$(1)/in/golden.v $(MUTANT_GOLDEN) > $(MUTANT_DIR)/$(1)/ref.log 2>&1 \
  || { tail -n 20 $(MUTANT_DIR)/$(1)/ref.log; exit 1; }
cd $(MUTANT_DIR)/$(1) && $(SYNTH_TOOL) --top $(MUTANT_TOP) $(addprefix --blackbox ,$(MUTANT_BOXES)) \
  $(addprefix --lib ,$(MUTANT_SYNTH_LIBS)) $(addprefix --dont-use ,$(MUTANT_DONT_USE)) \
  --registers keep --same-polarity --threads $(THREADS) --stages in/stages -o in/mutant.v $(MUTANT_FILES) \
  > synth.log 2>&1 || { tail -n 20 synth.log; exit 1; }
grep -h 'PROOF-001.*proved' $(MUTANT_DIR)/$(1)/synth.log \
  || { echo "mutant $(1): the synthesis did not prove its netlist"; exit 1; }
sed "s/_top: 'adwa_srch'$$/_top: '$(MUTANT_TOP)'/" tools/mutants.yaml > $(MUTANT_DIR)/$(1)/job.yaml
cd $(MUTANT_DIR)/$(1) && $(EQ_TOOL) resets --config job.yaml --design 2 > resets.txt 2>&1 \
  || { tail -n 20 resets.txt; exit 1; }
awk 'FNR == NR { print; \
                 for (field = 1; field <= NF; field++) \
                   if ($$field ~ /^~?B:@q:/) { name = $$field; sub(/^~?B:@q:/, "", name); named[name] = 1 } \
                 next } \
     /^(set [01]|unset|shown) / && index($$NF, "$$") && !($$NF in named) { \
       count++; net = substr($$NF, 1, index($$NF, "$$") - 1); \
       printf "word ra%d = A:%s\nword rb%d = ~B:@q:%s\nmap rb%d = ra%d\n", count, net, count, $$NF, count, count }' \
  $(3) $(MUTANT_DIR)/$(1)/resets.txt > $(MUTANT_DIR)/$(1)/in/hints.lec
cd $(MUTANT_DIR)/$(1) && start=$$(date +%s); $(EQ_TOOL) --config job.yaml > eq.log 2>&1; \
  echo $$? > eq.rc; echo $$(( $$(date +%s) - start )) > eq.seconds
endef

# $(call mutant_verdict,NAME,EXIT,VERDICT) passes only on that exit code
# and verdict line; a missing log or verdict fails.
define mutant_verdict
rc=$$(cat $(MUTANT_DIR)/$(1)/eq.rc); seconds=$$(cat $(MUTANT_DIR)/$(1)/eq.seconds); \
verdict=$$(grep -h 'Verdict:' $(MUTANT_DIR)/$(1)/eq.log | tail -n 1 | sed 's/.*Verdict: //'); \
echo "mutant $(1): checker exit $$rc after $$seconds s"; echo "  $$verdict"; \
test "$$rc" = $(2) && echo "$$verdict" | grep -q '^$(3) (exit $(2))'
endef

# ----------------------------------------------------------------------
# Proofs and their bad input
# ----------------------------------------------------------------------

mutant-proofs: $(addprefix mutant-proof-,$(MUTANT_PROOFS))
	@echo "mutant proofs: $(MUTANT_PROOFS) change no output from reset ($(MUTANT_RTL) RTL)"

$(addprefix mutant-proof-,$(MUTANT_PROOFS)): mutant-proof-%: $(MUTANT_INPUTS)
	$(call mutant_run,$*,tests/mutants/mutant_$*.patch,tools/mutant_$*.lec)
	@$(call mutant_verdict,$*,0,EQUIVALENT)

# The bad mutant sets done_irq in the reset. It is given the hints of
# mutant 27, which hold for it too, so its rejection shows that the hints
# hide no real difference.
mutant-proof-cases: $(MUTANT_INPUTS)
	$(call mutant_run,bad,tests/mutants/mutant_bad.patch,tools/mutant_27.lec)
	@$(call mutant_verdict,bad,1,NOT-EQUIVALENT)
	@echo "mutant proof cases: the output-changing mutant is rejected ($(MUTANT_RTL) RTL)"

# The same on the RTL of release 1.2
mutant-proofs-eco12:
	$(MAKE) mutant-proofs MUTANT_RTL=eco12

mutant-proof-cases-eco12:
	$(MAKE) mutant-proof-cases MUTANT_RTL=eco12

# ----------------------------------------------------------------------
# SRAM wrappers: scan-enable term and delay line gate
# ----------------------------------------------------------------------

# Mutants 20, 21 and 100 of the derivative's draw (20, 21 and 101 of
# 2.0's) sit in the SRAM wrappers, which 2.0 and the derivative share.
ifneq ($(filter r20 h40,$(MUTANT_RTL)),)
MUTANT_BENCH    := $(if $(filter h40,$(MUTANT_RTL)),$(H40_BENCH_FILES) -DH40,$(R20_BENCH_FILES))
MUTANT_PLUSARGS := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(if $(filter h40,$(MUTANT_RTL)),h40,release_2_0)/design.json"))["bench"]["plusargs"]))')
WRAPPER_LIBS    := $(filter-out %fakeram_256x64.lib %fakeram7_256x32.lib %fakeram_256x128.lib,$(MUTANT_SYNTH_LIBS))
endif

.PHONY: mutant-scan-idle mutant-wrapper-proof mutant-wrapper-proof-case mutant-idle-x mutant-idle-x-case

# $(call scan_idle_run,NAME,PATCH) builds the scan-idle bench around the
# locked bench on a copy of the release's RTL, with PATCH applied where one
# is given, and runs the workload test from the project's root. The exit
# code is left in run.rc.
define scan_idle_run
rm -rf $(MUTANT_DIR)/idle_$(1)
mkdir -p $(MUTANT_DIR)/idle_$(1)
cp -r $(MUTANT_SRC) $(MUTANT_DIR)/idle_$(1)/rtl
$(if $(2),patch -p1 -s -d $(MUTANT_DIR)/idle_$(1) < $(2))
$(SIM_TOOL) verilate --binary --timing -j 2 --top-module sram_scan_idle_tb -Wno-fatal \
  --Mdir $(MUTANT_DIR)/idle_$(1)/obj $(CELL_MODELS) $(SIM_MODELS) \
  $(addprefix $(MUTANT_DIR)/idle_$(1)/,$(MUTANT_FILES)) $(MUTANT_BENCH) tb/sram_scan_idle_tb.sv \
  -o $(MUTANT_DIR)/idle_$(1)/Vsram_scan_idle_tb > $(MUTANT_DIR)/idle_$(1)/build.log 2>&1 \
  || { tail -n 30 $(MUTANT_DIR)/idle_$(1)/build.log; exit 1; }
timeout 120 $(MUTANT_DIR)/idle_$(1)/Vsram_scan_idle_tb +test=workload +period_ns=$(PERIOD_NS) \
  > $(MUTANT_DIR)/idle_$(1)/run.log 2>&1 < /dev/null; echo $$? > $(MUTANT_DIR)/idle_$(1)/run.rc
endef

# The design must keep every macro idle through the window, and mutants
# 20 and 100 must each be caught by an enabled or read macro. A window in
# which the mutated macros are never asked for fails all three.
mutant-scan-idle: $(MUTANT_INPUTS)
	@test -n "$(MUTANT_BENCH)" || { echo "scan idle: MUTANT_RTL is r20 or h40"; exit 1; }
	$(call scan_idle_run,design,)
	$(call scan_idle_run,20,tests/mutants/mutant_20.patch)
	$(call scan_idle_run,100,tests/mutants/mutant_100.patch)
	@for name in design 20 100; do \
	  echo "scan idle, $$name: exit $$(cat $(MUTANT_DIR)/idle_$$name/run.rc)"; \
	  sed -n '/^SRAM scan idle window/,/^SRAM SCAN IDLE/p' $(MUTANT_DIR)/idle_$$name/run.log; \
	done
	@test "$$(cat $(MUTANT_DIR)/idle_design/run.rc)" = 0 \
	  && grep -v '^- ' $(MUTANT_DIR)/idle_design/run.log | tail -n 1 | grep -q '^SRAM SCAN IDLE PASS'
	@for name in 20 100; do \
	  test "$$(cat $(MUTANT_DIR)/idle_$$name/run.rc)" != 0 \
	    && grep -q '^SRAM SCAN IDLE FAIL: [0-9]* macros enabled or read' $(MUTANT_DIR)/idle_$$name/run.log \
	    || { echo "scan idle: mutant $$name was not caught"; exit 1; }; \
	done
	@echo "scan idle: the design passes and mutants 20 and 100 are caught ($(MUTANT_RTL) RTL)"

# $(call wrapper_run,NAME,PATCH,PARAMETER) proves ram_256x64 with the
# project's model of its macro against the patched copy with PARAMETER
# set, scan_en free, and leaves the checker's exit code in eq.rc. The
# model is read on both sides, so the proof covers what the macro does on
# a clock edge with its chip enable low.
define wrapper_run
rm -rf $(MUTANT_DIR)/$(1)
mkdir -p $(MUTANT_DIR)/$(1)/in
cp -r $(MUTANT_SRC) $(MUTANT_DIR)/$(1)/rtl
patch -p1 -s -d $(MUTANT_DIR)/$(1) < $(2)
$(SYNTH_TOOL) ref --top ram_256x64 --lib $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
  -o $(MUTANT_DIR)/$(1)/in/golden.v $(MUTANT_SRC)/clock_gate.sv $(MUTANT_SRC)/ram_256x64.sv \
  sim/fakeram_256x64.sv > $(MUTANT_DIR)/$(1)/ref.log 2>&1 || { tail -n 20 $(MUTANT_DIR)/$(1)/ref.log; exit 1; }
$(SYNTH_TOOL) --top ram_256x64 -G $(3)=1 $(addprefix --lib ,$(WRAPPER_LIBS)) $(addprefix --dont-use ,$(MUTANT_DONT_USE)) \
  --mem-max-bits 16384 --registers keep --same-polarity --threads $(THREADS) --stages $(MUTANT_DIR)/$(1)/in/stages \
  -o $(MUTANT_DIR)/$(1)/in/mutant.v $(MUTANT_DIR)/$(1)/rtl/clock_gate.sv $(MUTANT_DIR)/$(1)/rtl/ram_256x64.sv \
  sim/fakeram_256x64.sv > $(MUTANT_DIR)/$(1)/synth.log 2>&1 || { tail -n 20 $(MUTANT_DIR)/$(1)/synth.log; exit 1; }
grep -h 'PROOF-001.*proved' $(MUTANT_DIR)/$(1)/synth.log | tail -n 1 \
  || { echo "wrapper $(1): the synthesis did not prove its netlist"; exit 1; }
cp tools/mutant_wrapper.yaml $(MUTANT_DIR)/$(1)/job.yaml
cd $(MUTANT_DIR)/$(1) && start=$$(date +%s); $(EQ_TOOL) --config job.yaml > eq.log 2>&1; \
  echo $$? > eq.rc; echo $$(( $$(date +%s) - start )) > eq.seconds
endef

# Mutant 21 opens the delay line's clock gate in every cycle.
mutant-wrapper-proof: $(MUTANT_INPUTS)
	@test -n "$(WRAPPER_LIBS)" || { echo "wrapper proof: MUTANT_RTL is r20 or h40"; exit 1; }
	$(call wrapper_run,wrapper_21,tests/mutants/mutant_21.patch,GATE_OPEN)
	@$(call mutant_verdict,wrapper_21,0,EQUIVALENT)
	@echo "wrapper proof: mutant 21 changes no output of the delay line's wrapper, scan_en free ($(MUTANT_RTL) RTL)"

# Mutant 20 in the same job enables the macro in scan mode, which the
# checker must reject at the wrapper's read port.
mutant-wrapper-proof-case: $(MUTANT_INPUTS)
	@test -n "$(WRAPPER_LIBS)" || { echo "wrapper proof: MUTANT_RTL is r20 or h40"; exit 1; }
	$(call wrapper_run,wrapper_20,tests/mutants/mutant_20.patch,SCAN_TERM_LOST)
	@$(call mutant_verdict,wrapper_20,1,NOT-EQUIVALENT)
	@grep -h 'Found difference for PO' $(MUTANT_DIR)/wrapper_20/eq.log | tail -n 1 | sed 's/.*\[eqcheck\] //'
	@echo "wrapper proof case: mutant 20 is rejected with scan_en free ($(MUTANT_RTL) RTL)"

# $(call idle_x_run,NAME,PATCH,PLUSARGS) runs the locked bench in four
# states on a patched copy of the release's RTL, with the delay line's
# model replaced by one whose output turns unknown at every idle clock
# edge, as the kit's own model has it. Each run leaves a log and its exit
# code.
define idle_x_run
rm -rf $(MUTANT_DIR)/$(1)
mkdir -p $(MUTANT_DIR)/$(1)
cp -r $(MUTANT_SRC) $(MUTANT_DIR)/$(1)/rtl
patch -p1 -s -d $(MUTANT_DIR)/$(1) < $(2)
for plusargs in $(3); do \
  log=$(MUTANT_DIR)/$(1)/run_$${plusargs#+test=}.log; \
  timeout 300 $(SIM_TOOL) sim $(CELL_MODELS) tests/mutants/fakeram_256x64_idle_x.sv \
    $(filter-out %fakeram_256x64.sv,$(SIM_MODELS)) $(addprefix $(MUTANT_DIR)/$(1)/,$(MUTANT_FILES)) \
    $(filter-out -D%,$(MUTANT_BENCH)) --top $(BENCH_TOP) $$plusargs +period_ns=$(PERIOD_NS) --seed 1 \
    > $$log 2>&1 < /dev/null; echo $$? > $$log.rc; \
done
endef

# Mutant 21 must pass every bench run although the delay line's output is
# lost at each of its extra edges, and the edges must occur in each run.
mutant-idle-x: $(MUTANT_INPUTS)
	@test -n "$(MUTANT_PLUSARGS)" || { echo "idle x: MUTANT_RTL is r20 or h40"; exit 1; }
	$(call idle_x_run,idle_x_21,tests/mutants/mutant_21.patch,$(MUTANT_PLUSARGS))
	@failed=0; \
	for plusargs in $(MUTANT_PLUSARGS); do \
	  log=$(MUTANT_DIR)/idle_x_21/run_$${plusargs#+test=}.log; \
	  edges=$$(sed -n 's/^IDLE EDGES .*u_delay_ram\.u_macro \([0-9]*\)$$/\1/p' $$log); \
	  if [ "$$(cat $$log.rc)" = 0 ] && [ "$$(grep -v '^- \|^IDLE EDGES ' $$log | tail -n 1)" = "BENCH PASS" ] \
	     && ! grep -q 'BENCH FAIL' $$log && [ "$${edges:-0}" -gt 0 ]; then \
	    echo "PASS $$plusargs, $$edges idle edges of the delay line"; \
	  else \
	    echo "FAIL $$plusargs, $${edges:-no} idle edges of the delay line (see $$log)"; failed=1; \
	  fi; \
	done; \
	exit $$failed
	@echo "idle x: mutant 21 passes every bench run with the delay line's output lost when idle ($(MUTANT_RTL) RTL)"

# With the old sample taken one cycle after its read, the same run must
# fail.
mutant-idle-x-case: $(MUTANT_INPUTS)
	@test -n "$(MUTANT_PLUSARGS)" || { echo "idle x: MUTANT_RTL is r20 or h40"; exit 1; }
	$(call idle_x_run,idle_x_late,tests/mutants/mutant_21_late_read.patch,+test=workload)
	@log=$(MUTANT_DIR)/idle_x_late/run_workload.log; \
	grep -h '^BENCH' $$log | tail -n 1; \
	grep -q '^BENCH FAIL' $$log || { echo "idle x case: the late read did not fail the bench"; exit 1; }
	@echo "idle x case: the late read of the delay line fails ($(MUTANT_RTL) RTL)"
