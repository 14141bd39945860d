# ---------------------------------------------------------------------------
# flat_timing.mk  Flat timing of the top with its routed tiles
# ---------------------------------------------------------------------------

.PHONY: flat-timing flat-timing-negative

# ===========================================================================
# Inputs
# ===========================================================================

TOP_NETLIST  ?= build/top/final/rast_top.v
TOP_SPEF     ?= build/top/final/rast_top.spef
TILE_NETLIST ?= build/tile/final/rast_tile.v
TILE_SPEF    ?= build/tile/final/rast_tile.spef
FLAT_SDC     ?= constraints/rast_top.sdc

# FLAT_DEVELOPMENT=1 also times a top whose SPEF is missing. Its figures
# are no sign-off figures, and the summary says so.
FLAT_DEVELOPMENT ?= 0
FLAT_BUILD       ?= build/flat
FLAT_OUT         ?= $(FLAT_BUILD)/$(if $(filter 1,$(FLAT_DEVELOPMENT)),development,signoff)
FLAT_MODES       := func shift
FLAT_CORNERS     := slow fast
FLAT_CHECK_ARGS  := $(if $(filter 1,$(FLAT_DEVELOPMENT)),--development)

# $(call flat_session,MODE,CORNER,SDC,TILE_SPEF,FOLDER) times one mode at one
# corner into FOLDER/flat_MODE_CORNER.rpt
define flat_session
	SIGNOFF_MODE=$(1) FLAT_CORNER=$(2) FLAT_SDC=$(3) FLAT_TILE_SPEF=$(4) FLAT_REPORT=$(5)/flat_$(1)_$(2).rpt \
	FLAT_TOP_NETLIST=$(TOP_NETLIST) FLAT_TOP_SPEF=$(TOP_SPEF) FLAT_TILE_NETLIST=$(TILE_NETLIST) \
	FLAT_DEVELOPMENT=$(FLAT_DEVELOPMENT) SLOW_LIBS="$(call icg_libs,$(SLOW_LIBS))" FAST_LIBS="$(call icg_libs,$(FAST_LIBS))" \
	  $(call layout_script,flow/scripts/flat_timing.tcl,$(5)/flat_$(1)_$(2).log)
endef

# ===========================================================================
# Flat timing
# ===========================================================================

# The sequential Liberty files are the copies whose clock gate arcs keep
# the clock under the modes' case analysis (scripts/icg_liberty.py). With
# the kit's own files a session on the final top reached 1,373 of its 9,923
# clk registers in the func mode; flat timing gave the same worst slacks
# with either on the layout of commit d7f9162, now over every register.
# Each session times one mode at one corner, as the constraints choose their
# port reference from every corner loaded. Every session runs even after one
# has failed, so that the summary shows all of them, and the check then
# fails on each report that is missing or cut short.
flat-timing:
	rm -rf $(FLAT_OUT) && mkdir -p $(FLAT_OUT)
	$(icg_liberty)
	status=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    ( $(call flat_session,$${mode},$${corner},$(FLAT_SDC),$(TILE_SPEF),$(FLAT_OUT)) ) || status=1; \
	  done; \
	done; \
	python3 scripts/check_flat_timing.py \
	  $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_OUT)/flat_$(mode)_$(corner).rpt)) \
	  --modes $(FLAT_MODES) --corners $(FLAT_CORNERS) $(FLAT_CHECK_ARGS) | tee $(FLAT_OUT)/summary.txt; \
	check=$$?; test $$check -eq 0 && test $$status -eq 0

# ===========================================================================
# Bad inputs
# ===========================================================================

# The check must refuse a clock of 600 ps in a copy of the constraints, and
# a tile SPEF whose name map is shifted by one entry, as one written for
# another netlist would be. Both time func at the slow corner only.
FLAT_NEGATIVE := $(FLAT_BUILD)/negative

flat-timing-negative:
	rm -rf $(FLAT_NEGATIVE) && mkdir -p $(FLAT_NEGATIVE)/clock $(FLAT_NEGATIVE)/spef
	$(icg_liberty)
	sed -e 's/{func 1000.0 /{func 600.0 /' $(FLAT_SDC) > $(FLAT_NEGATIVE)/tight.sdc
	grep -q '{func 600.0 ' $(FLAT_NEGATIVE)/tight.sdc
	awk 'BEGIN { count = 0 } \
	     /^\*NAME_MAP/ { map = 1; print; next } \
	     map && /^\*[0-9]+ / { number[count] = $$1; name[count++] = $$2; next } \
	     map { for (i = 0; i < count; i++) print number[i], name[(i + 1) % count]; map = 0 } \
	     { print }' $(TILE_SPEF) > $(FLAT_NEGATIVE)/shifted.spef
	( $(call flat_session,func,slow,$(FLAT_NEGATIVE)/tight.sdc,$(TILE_SPEF),$(FLAT_NEGATIVE)/clock) ) || true
	( $(call flat_session,func,slow,$(FLAT_SDC),$(FLAT_NEGATIVE)/shifted.spef,$(FLAT_NEGATIVE)/spef) ) || true
	for case in clock spef; do \
	  python3 scripts/check_flat_timing.py $(FLAT_NEGATIVE)/$$case/flat_func_slow.rpt \
	    --modes func --corners slow $(FLAT_CHECK_ARGS) > $(FLAT_NEGATIVE)/$$case/summary.txt; \
	  test $$? -eq 1 || { echo "flat-timing-negative: the check passed the bad $$case input"; exit 1; }; \
	done
	grep 'FAULT func slow: setup WNS' $(FLAT_NEGATIVE)/clock/summary.txt \
	  || { tail -5 $(FLAT_NEGATIVE)/clock/summary.txt; echo "flat-timing-negative: clock case failed otherwise"; exit 1; }
	grep -E -m 4 'FAULT func slow: [0-9]+ drivers of u_tile_[0-9]+ (have no parasitics|are annotated only in part)' \
	  $(FLAT_NEGATIVE)/spef/summary.txt \
	  || { tail -5 $(FLAT_NEGATIVE)/spef/summary.txt; echo "flat-timing-negative: SPEF case failed otherwise"; exit 1; }
	echo "flat-timing-negative: PASS (the check refused both bad inputs)"
