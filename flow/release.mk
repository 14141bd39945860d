# ---------------------------------------------------------------------------
# release.mk  Release records of clones, tile pins and stage margins
# ---------------------------------------------------------------------------

.PHONY: release-records clone-record tile-pins stage-margin

# These targets read whatever the build folders hold and never start a
# layout step, so they list no build files as prerequisites. The run names
# and the commit go into every record, and must name the build that is read.
RELEASE_RUN    ?= rast_top_rebuild
RELEASE_COMMIT ?= b0d814d
TILE_RUN       ?= rast_tile_resize

CLONE_RECORD ?= doc/clone_record.csv
TILE_PINS    ?= doc/tile_pins.csv
STAGE_MARGIN ?= doc/stage_margin.rst
MARGIN_OUT   ?= build/margin

release-records: clone-record tile-pins stage-margin

# ===========================================================================
# Cloning record and tile pins
# ===========================================================================

clone-record:
	python3 scripts/clone_record.py --netlist $(TOP_FINAL)/rast_top.v --def $(TOP_FINAL)/rast_top.def \
	  --run $(RELEASE_RUN) --commit $(RELEASE_COMMIT) --out $(CLONE_RECORD)

tile-pins:
	python3 scripts/tile_pins.py --lef $(TOP_TILE_VIEWS)/rast_tile.lef --def $(TOP_FINAL)/rast_top.def \
	  --run "$(RELEASE_RUN) (top), $(TILE_RUN) (tile)" --commit $(RELEASE_COMMIT) --out $(TILE_PINS)

# ===========================================================================
# Margin per stage
# ===========================================================================

# Inputs of each level: the final database, its SPEF, constraints, wire
# settings and the libraries of each corner
MARGIN_LEVELS ?= top tile

MARGIN_ODB_top       = $(TOP_RESULTS)/6_final.odb
MARGIN_SPEF_top      = $(TOP_FINAL)/rast_top.spef
MARGIN_SDC_top       = $(TOP_SDC)
MARGIN_RC_top        = flow/top/parasitics.tcl
MARGIN_LIBS_top_slow = $(call icg_libs,$(TOP_SLOW))
MARGIN_LIBS_top_fast = $(call icg_libs,$(TOP_FAST))

MARGIN_ODB_tile       = $(TILE_RESULTS)/6_final.odb
MARGIN_SPEF_tile      = $(TILE_FINAL)/rast_tile.spef
MARGIN_SDC_tile       = $(TILE_SDC)
MARGIN_RC_tile        = flow/tile/parasitics.tcl
MARGIN_LIBS_tile_slow = $(call icg_libs,$(SLOW_LIBS))
MARGIN_LIBS_tile_fast = $(call icg_libs,$(FAST_LIBS))

# $(call margin_session,LEVEL,MODE,CORNER) times one level in one mode at one
# corner into MARGIN_OUT/LEVEL_MODE_CORNER.rpt
define margin_session
	SIGNOFF_MODE=$(2) MARGIN_CORNER=$(3) MARGIN_ODB=$(MARGIN_ODB_$(1)) MARGIN_SPEF=$(MARGIN_SPEF_$(1)) \
	MARGIN_SDC=$(MARGIN_SDC_$(1)) MARGIN_LIBS="$(MARGIN_LIBS_$(1)_$(3))" SET_RC=$(MARGIN_RC_$(1)) \
	PLATFORM_DIR=$(PLATFORM_DIR) MARGIN_REPORT=$(MARGIN_OUT)/$(1)_$(2)_$(3).rpt \
	  $(call layout_script,flow/scripts/stage_margin.tcl,$(MARGIN_OUT)/$(1)_$(2)_$(3).log)
endef

# Every session runs even after one has failed, and the summary then fails
# on each report that is missing or cut short.
stage-margin:
	rm -rf $(MARGIN_OUT) && mkdir -p $(MARGIN_OUT)
	$(icg_liberty)
	status=0; \
	$(foreach level,$(MARGIN_LEVELS),$(foreach mode,func shift,$(foreach corner,slow fast, \
	  ( $(call margin_session,$(level),$(mode),$(corner)) ) || status=1;))) \
	python3 scripts/stage_margin.py --reports $(MARGIN_OUT) --levels $(MARGIN_LEVELS) \
	  --top-run "$(RELEASE_RUN) at commit $(RELEASE_COMMIT)" --tile-run "$(TILE_RUN)" --out $(STAGE_MARGIN) \
	  | tee $(MARGIN_OUT)/summary.txt; \
	check=$$?; test $$check -eq 0 && test $$status -eq 0
