# ---------------------------------------------------------------------------
# handoff.mk  Hand-off constraints of each mode, and their timing check
# ---------------------------------------------------------------------------

.PHONY: handoff-timing handoff-timing-negative handoff-spef

# The timing check reads the hand-off folder and sign-off's reports as they
# stand, so it lists no build files as prerequisites and starts no step.
HANDOFF_CHECK        ?= build/handoff_check
HANDOFF_SIGNOFF_TILE ?= build/signoff/rast_tile/report.json
HANDOFF_SIGNOFF_TOP  ?= build/signoff/rast_top/report.json
HANDOFF_TOLERANCE    ?= 2.0

# The kit's sequential Liberty files stop the clock at every clock gate under
# the case analysis of either mode (scripts/icg_liberty.py). The sessions
# below and the layout flow's stage reports read copies without that
# condition, as sign-off does, written into the build folder.
ICG_LIBERTY ?= build/liberty_icg
icg_libs = $(foreach lib,$(1),$(if $(findstring _SEQ_,$(notdir $(lib))),$(ICG_LIBERTY)/$(notdir $(lib:.gz=)),$(lib)))

define icg_liberty
	for lib in $(sort $(filter %.lib,$(foreach lib,$(SLOW_LIBS) $(TYPICAL_LIBS) $(FAST_LIBS),$(if $(findstring _SEQ_,$(notdir $(lib))),$(lib))))); do \
	  python3 scripts/icg_liberty.py $$lib $(ICG_LIBERTY)/$$(basename $$lib) || exit 1; \
	done
endef

# ===========================================================================
# Constraints of each mode
# ===========================================================================

# $(call handoff_sdc,LEVEL,MODE,DEF,SPEF,SDC,LEFS,SLOW,TYPICAL,FAST) writes the
# hand-off SDC of one level in one mode from its final DEF and SPEF, in an
# OpenROAD session of its own, with the references it resolved beside it
define handoff_sdc
	HANDOFF_LEFS="$(6)" HANDOFF_DEF=$(3) HANDOFF_SPEF=$(4) HANDOFF_SDC=$(5) SIGNOFF_MODE=$(2) \
	HANDOFF_SLOW_LIBS="$(7)" HANDOFF_TYPICAL_LIBS="$(8)" HANDOFF_FAST_LIBS="$(9)" \
	HANDOFF_OUT=$(HANDOFF)/$(1)/$(1)_$(2).sdc HANDOFF_REFERENCES=$(HANDOFF_CHECK)/$(1)_$(2)_references.tsv \
	  openroad -no_init -threads 1 -exit flow/scripts/write_handoff_sdc.tcl > $(HANDOFF_CHECK)/$(1)_$(2)_sdc.log 2>&1 \
	  || { tail -20 $(HANDOFF_CHECK)/$(1)_$(2)_sdc.log; exit 1; }
endef

TOP_TYPICAL = $(TYPICAL_LIBS) $(TOP_TILE_VIEWS)/rast_tile_typical.lib

# The four sessions run side by side, one core each. Every one runs even
# after another has failed, and the recipe then fails.
define handoff_constraints
	rm -rf $(HANDOFF_CHECK) && mkdir -p $(HANDOFF_CHECK)
	$(icg_liberty)
	status=0; pids=""; \
	for mode in func shift; do \
	  ( $(call handoff_sdc,rast_tile,$${mode},$(TILE_FINAL)/rast_tile.def,$(TILE_FINAL)/rast_tile.spef,$(TILE_SDC),$(TILE_LEFS),$(call icg_libs,$(SLOW_LIBS)),$(call icg_libs,$(TYPICAL_LIBS)),$(call icg_libs,$(FAST_LIBS))) ) & \
	  pids="$$pids $$!"; \
	  ( $(call handoff_sdc,rast_top,$${mode},$(TOP_FINAL)/rast_top.def,$(TOP_FINAL)/rast_top.spef,$(TOP_SDC),$(TOP_LEFS),$(call icg_libs,$(TOP_SLOW)),$(call icg_libs,$(TOP_TYPICAL)),$(call icg_libs,$(TOP_FAST))) ) & \
	  pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	test $$status -eq 0
	grep -c '^set_input_delay .*-reference_pin' $(HANDOFF)/rast_tile/rast_tile_func.sdc $(HANDOFF)/rast_tile/rast_tile_shift.sdc \
	  $(HANDOFF)/rast_top/rast_top_func.sdc $(HANDOFF)/rast_top/rast_top_shift.sdc
endef

# ===========================================================================
# Timing from the hand-off alone
# ===========================================================================

# $(call handoff_session,LEVEL,MODE,CORNER,LIBS,SDC,FOLDER) times one level in
# one mode at one corner in a fresh OpenSTA session that reads only the
# hand-off netlist, SPEF and SDC and the Liberty files of the corner
define handoff_session
	HANDOFF_DESIGN=$(1) HANDOFF_NETLIST=$(HANDOFF)/$(1)/$(1).v HANDOFF_SPEF=$(HANDOFF)/$(1)/$(1).spef \
	HANDOFF_SDC=$(5) HANDOFF_LIBS="$(4)" HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) HANDOFF_REPORT=$(6)/$(1)_$(2)_$(3).rpt \
	  sta -no_init -no_splash -exit flow/scripts/handoff_timing.tcl > $(6)/$(1)_$(2)_$(3).log 2>&1 \
	  || { tail -5 $(6)/$(1)_$(2)_$(3).log; exit 1; }
endef

# The libraries of each level and corner; the top reads the tile's hand-off views
HANDOFF_LIBS_rast_tile_slow = $(call icg_libs,$(SLOW_LIBS))
HANDOFF_LIBS_rast_tile_fast = $(call icg_libs,$(FAST_LIBS))
HANDOFF_LIBS_rast_top_slow  = $(call icg_libs,$(SLOW_LIBS)) $(HANDOFF)/rast_tile/rast_tile_slow.lib
HANDOFF_LIBS_rast_top_fast  = $(call icg_libs,$(FAST_LIBS)) $(HANDOFF)/rast_tile/rast_tile_fast.lib

HANDOFF_TIMING := $(HANDOFF_CHECK)/timing

# $(call same_spef,HANDOFF_SPEF,SIGNOFF_SPEF) compares two SPEF files with
# their *DATE lines left out; it prints one line and fails where they differ
define same_spef
	if test -s $(1) && test -s $(2) && cmp -s <(grep -v '^\*DATE ' $(1)) <(grep -v '^\*DATE ' $(2)); then \
	  echo "spef same    $(1) $(2)"; else echo "spef DIFFERS $(1) $(2)"; false; fi
endef

# The hand-off SPEF of each level against the parasitics that sign-off
# extracted for each corner and timed
handoff-spef:
	status=0; \
	for corner in SS TT FF; do \
	  ( $(call same_spef,$(HANDOFF)/rast_tile/rast_tile.spef,$(dir $(HANDOFF_SIGNOFF_TILE))parasitics/$${corner}.spef) ) || status=1; \
	  ( $(call same_spef,$(HANDOFF)/rast_top/rast_top.spef,$(dir $(HANDOFF_SIGNOFF_TOP))parasitics/$${corner}.spef) ) || status=1; \
	done; \
	test $$status -eq 0

# Setup is compared at the slow corner and hold at the fast one, against
# sign-off's figures of the same build; eight sessions side by side
handoff-timing:
	rm -rf $(HANDOFF_TIMING) && mkdir -p $(HANDOFF_TIMING)
	$(icg_liberty)
	status=0; pids=""; \
	for level in rast_tile rast_top; do \
	  for mode in func shift; do \
	    for corner in slow fast; do \
	      case $$level-$$corner in \
	        rast_tile-slow) libs="$(HANDOFF_LIBS_rast_tile_slow)";; \
	        rast_tile-fast) libs="$(HANDOFF_LIBS_rast_tile_fast)";; \
	        rast_top-slow)  libs="$(HANDOFF_LIBS_rast_top_slow)";; \
	        rast_top-fast)  libs="$(HANDOFF_LIBS_rast_top_fast)";; \
	      esac; \
	      ( $(call handoff_session,$${level},$${mode},$${corner},$${libs},$(HANDOFF)/$${level}/$${level}_$${mode}.sdc,$(HANDOFF_TIMING)) ) & \
	      pids="$$pids $$!"; \
	    done; \
	  done; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	python3 scripts/check_handoff_sdc.py $(HANDOFF_TIMING)/*.rpt --tolerance $(HANDOFF_TOLERANCE) \
	  --signoff rast_tile=$(HANDOFF_SIGNOFF_TILE) --signoff rast_top=$(HANDOFF_SIGNOFF_TOP) \
	  | tee $(HANDOFF_TIMING)/summary.txt; \
	check=$$?; \
	$(MAKE) --no-print-directory handoff-spef | tee -a $(HANDOFF_TIMING)/summary.txt; \
	spef=$$?; test $$check -eq 0 && test $$status -eq 0 && test $$spef -eq 0

# ===========================================================================
# Bad input
# ===========================================================================

# The check must refuse a copy of the tile's func SDC without the two input
# delays of one port, timed at the slow corner, and the SPEF comparison a
# copy of the tile's SPEF with the total capacitance of its first net changed.
HANDOFF_NEGATIVE := $(HANDOFF_CHECK)/negative
HANDOFF_DROPPED  := bc_data[7]

handoff-timing-negative:
	rm -rf $(HANDOFF_NEGATIVE) && mkdir -p $(HANDOFF_NEGATIVE)
	$(icg_liberty)
	awk -v port='[get_ports {$(HANDOFF_DROPPED)}]' \
	  '/^set_input_delay / && substr($$0, length($$0) - length(port) + 1) == port { next } { print }' \
	  $(HANDOFF)/rast_tile/rast_tile_func.sdc > $(HANDOFF_NEGATIVE)/dropped.sdc
	test $$(( $$(wc -l < $(HANDOFF)/rast_tile/rast_tile_func.sdc) - $$(wc -l < $(HANDOFF_NEGATIVE)/dropped.sdc) )) -eq 2 \
	  || { echo "handoff-timing-negative: expected to drop two input delays of $(HANDOFF_DROPPED)"; exit 1; }
	( $(call handoff_session,rast_tile,func,slow,$(HANDOFF_LIBS_rast_tile_slow),$(HANDOFF_NEGATIVE)/dropped.sdc,$(HANDOFF_NEGATIVE)) ) || true
	python3 scripts/check_handoff_sdc.py $(HANDOFF_NEGATIVE)/rast_tile_func_slow.rpt --tolerance $(HANDOFF_TOLERANCE) \
	  --signoff rast_tile=$(HANDOFF_SIGNOFF_TILE) > $(HANDOFF_NEGATIVE)/summary.txt; \
	  test $$? -eq 1 || { cat $(HANDOFF_NEGATIVE)/summary.txt; echo "handoff-timing-negative: the check passed the bad input"; exit 1; }
	grep -F 'FAULT rast_tile_func_slow.rpt: 1 input ports have no input delay, for example {$(HANDOFF_DROPPED)}' \
	  $(HANDOFF_NEGATIVE)/summary.txt \
	  || { cat $(HANDOFF_NEGATIVE)/summary.txt; echo "handoff-timing-negative: the check failed otherwise"; exit 1; }
	awk '!done && /^\*D_NET / { $$3 = "9.99"; done = 1 } { print }' $(HANDOFF)/rast_tile/rast_tile.spef \
	  > $(HANDOFF_NEGATIVE)/changed.spef
	! ( $(call same_spef,$(HANDOFF_NEGATIVE)/changed.spef,$(dir $(HANDOFF_SIGNOFF_TILE))parasitics/SS.spef) ) \
	  || { echo "handoff-timing-negative: the SPEF comparison passed a changed SPEF"; exit 1; }
	echo "handoff-timing-negative: PASS (the check refused the SDC without the input delays of $(HANDOFF_DROPPED), and a changed SPEF)"
