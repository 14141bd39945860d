# ---------------------------------------------------------------------------
# flow.mk  Tool commands for synthesis, layout, simulation and equivalence
# ---------------------------------------------------------------------------
# Included by the project Makefile. Every call of gatesyn, laypnr, poppy and
# eqcheck is written here, so that a change of tools stays in this folder.

THREADS      ?= 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

SYNTH_TOOL  := gatesyn
LAYOUT_TOOL := $(shell command -v laypnr)
SIM_TOOL    := poppy
EQUIV_TOOL  := eqcheck

# ===========================================================================
# RTL checks
# ===========================================================================

# $(call lint_rtl,TOP,FILES)
define lint_rtl
	$(SYNTH_TOOL) lint --rules chip --top $(1) \
	  --ours tb/cells/ICGx1_ASAP7_75t_L.v --gate ICGx1_ASAP7_75t_L $(2)
endef

# ===========================================================================
# Synthesis
# ===========================================================================

# $(call synthesize,TOP,FILES,SDC,OUTPUT_DIR,VT_LIST,BLACK_BOXES)
define synthesize
	rm -rf $(4) && mkdir -p $(4)
	SYNTH_TOP=$(1) SYNTH_FILES="$(2)" SYNTH_SDC=$(3) SYNTH_OUT=$(4) \
	  SYNTH_VT="$(5)" SYNTH_BLACKBOXES="$(6)" SYNTH_THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(SYNTH_TOOL) tools/synth.tcl > $(4)/synth.log 2>&1 \
	  || { tail -20 $(4)/synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(4)/synth.log
endef

# ===========================================================================
# Layout
# ===========================================================================

# The stock flow runs its steps with laypnr in place of openroad.
LAYOUT_VARS = OPENROAD_EXE=$(LAYOUT_TOOL) NUM_CORES=$(THREADS) PNR_TOOL=laypnr

# Procs of the layout scripts that stand on the tool's own commands
LAYOUT_HOOKS := tools/layout_hooks.tcl

# $(call layout_script,SCRIPT,LOG) runs one OpenROAD script
define layout_script
	$(LAYOUT_TOOL) -no_init -threads $(THREADS) -exit $(1) > $(2) 2>&1 \
	  || { tail -20 $(2); exit 1; }
endef

# ===========================================================================
# Simulation
# ===========================================================================

# $(call simulate,TOP,FILES,SEED,LOG)
define simulate
	$(SIM_TOOL) sim --top $(1) --seed $(3) $(2) > $(4) 2>&1; status=$$?; \
	  tail -3 $(4); test $$status -eq 0 && test "$$(tail -1 $(4))" = "BENCH PASS"
endef

# ===========================================================================
# Equivalence
# ===========================================================================

# $(call equivalence,TOP,RTL_FILES,SYNTH_DIR,LAYOUT_NETLIST,WORK_DIR)
# Two jobs: the RTL against the synthesized netlist, guided by the stages
# of synthesis, then that netlist against the layout's. The checker refuses
# paths through links and inputs in its own folder, so it runs in the real
# folder with the inputs one level below. The scan outputs are taken off
# every side and scan_en is held at 0.
define equivalence
	rm -rf $(5) && mkdir -p $(5)/in
	$(SYNTH_TOOL) ref --top $(1) --remove-port scan_out \
	  --lib $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
	  -o $(5)/in/reference.v --findings $(5)/in/findings.txt $(2) > $(5)/reference.log 2>&1 \
	  || { tail -20 $(5)/reference.log; exit 1; }
	cp -r $(3)/stages $(5)/in/stages
	python3 scripts/strip_ports.py scan_out < $(3)/$(1).v > $(5)/in/synth.v
	python3 scripts/strip_ports.py scan_out < $(4) > $(5)/in/layout.v
	for job in rtl layout; do \
	  sed -e 's|@TOP@|$(1)|g' tools/eqcheck_$$job.yaml > $(5)/$$job.yaml; \
	  for lib in $(EQUIV_LIBS); do echo "  - '$$lib'"; done >> $(5)/$$job.yaml; \
	done
	cd $$(realpath $(5)) && for job in rtl layout; do \
	  $(EQUIV_TOOL) --config $$job.yaml > $$job.log 2>&1; status=$$?; \
	  grep -h 'Verdict' $$job.log; test $$status -eq 0 || exit $$status; \
	done
endef

# Libraries of the job
EQUIV_LIB_GROUPS = SEQ_%_SS_nldm_220123.lib INVBUF_%_SS_nldm_220122.lib.gz \
                   SIMPLE_%_SS_nldm_211120.lib.gz AO_%_SS_nldm_211120.lib.gz \
                   OA_%_SS_nldm_211120.lib.gz
EQUIV_LIBS = $(foreach vt,LVT SLVT,$(foreach group,$(EQUIV_LIB_GROUPS), \
               $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(subst %,$(vt),$(group))))
