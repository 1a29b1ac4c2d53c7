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
