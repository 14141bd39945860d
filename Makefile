# ---------------------------------------------------------------------------
# Makefile  Checks, tile layout and sign-off of Denmarkstrait-RAST
# ---------------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

include tools/flow.mk

# ===========================================================================
# Sources
# ===========================================================================

# The design files of sign-off list the RTL and benches of each level.
design_list = $(shell python3 -c "import json; d = json.load(open('$(1)')); print(' '.join($(2)))")

TILE_RTL    := $(call design_list,designs/rast_tile.json,d['files'])
TOP_RTL     := $(call design_list,design.json,d['files'])
TILE_BENCH  := $(call design_list,designs/rast_tile.json,d['files'] + d['bench']['files'])
TOP_BENCH   := $(call design_list,design.json,d['files'] + d['bench']['files'])
TOP_TESTS   := $(call design_list,design.json,d['bench']['plusargs'])
CELL_MODELS := tb/cells/ICGx1_ASAP7_75t_L.v

TILE_SDC := constraints/rast_tile.sdc
TOP_SDC  := constraints/rast_top.sdc

# ===========================================================================
# Build folders
# ===========================================================================

TILE_BUILD   := build/tile
TILE_SYNTH   := $(TILE_BUILD)/syn
TILE_RESULTS := $(TILE_BUILD)/results/asap7/rast_tile/base
TILE_PLACED  := $(TILE_BUILD)/placed
TOP_BUILD    := build/top
TOP_SYNTH    := $(TOP_BUILD)/syn

TILE_FLOW := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
             DESIGN_CONFIG=$(CURDIR)/flow/tile/config.mk WORK_HOME=$(CURDIR)/$(TILE_BUILD) $(LAYOUT_VARS)

LIB_DIR   := $(PLATFORM_DIR)/lib/NLDM
SLOW_LIBS := $(wildcard $(LIB_DIR)/asap7sc7p5t_*_LVT_SS_nldm_2*) $(wildcard $(LIB_DIR)/asap7sc7p5t_*_SLVT_SS_nldm_2*) \
             $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
FAST_LIBS := $(wildcard $(LIB_DIR)/asap7sc7p5t_*_LVT_FF_nldm_2*) $(wildcard $(LIB_DIR)/asap7sc7p5t_*_SLVT_FF_nldm_2*) \
             $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz

.PHONY: all rtl-check bench sim tile-synth tile-place tile-early top-synth top-early \
        eqcheck-tile ci signoff clean-tile

all: tile-place

# ===========================================================================
# RTL checks
# ===========================================================================

rtl-check:
	$(call lint_rtl,rast_tile,$(TILE_RTL))
	$(call lint_rtl,rast_top,$(TOP_RTL))
	verilator --lint-only --timing -Wno-fatal --top-module rast_top $(CELL_MODELS) $(TOP_RTL)

bench:
	signoff run signoff/rast_tile.toml --only lock,design,bench
	signoff run signoff/rast_top.toml --only lock,design,bench

# Both testbenches in the project's own simulator, every run of each
sim:
	mkdir -p build/sim
	$(call simulate,rast_tile_tb,$(TILE_BENCH),1,build/sim/rast_tile_tb.log)
	for test in $(TOP_TESTS); do \
	  $(call simulate,rast_top_tb,$(TOP_BENCH) $$test,1,build/sim/rast_top_tb_$${test#+test=}.log) || exit 1; \
	done

# ===========================================================================
# Tile: synthesis and layout to placement
# ===========================================================================

tile-synth: $(TILE_SYNTH)/rast_tile.v

$(TILE_SYNTH)/rast_tile.v: $(TILE_RTL) $(TILE_SDC) tools/synth.tcl
	$(call synthesize,rast_tile,$(TILE_RTL),$(TILE_SDC),$(TILE_SYNTH),LVT)

# The flow starts from this netlist and the constraints as its synthesis
# results, and every step runs again whenever either changes.
TILE_FLOW_FILES := $(wildcard flow/tile/*) $(wildcard flow/scripts/*)

$(TILE_PLACED)/rast_tile.def: $(TILE_SYNTH)/rast_tile.v $(TILE_SDC) $(TILE_FLOW_FILES)
	rm -rf $(TILE_BUILD)/results $(TILE_BUILD)/logs $(TILE_BUILD)/reports $(TILE_BUILD)/objects $(TILE_PLACED)
	mkdir -p $(TILE_RESULTS) $(TILE_PLACED)
	cp $(TILE_SYNTH)/rast_tile.v $(TILE_RESULTS)/1_2_yosys.v
	cp $(TILE_SDC) $(TILE_RESULTS)/1_2_yosys.sdc
	$(TILE_FLOW) do-1_synth do-floorplan do-place > $(TILE_PLACED)/flow.log 2>&1 \
	  || { tail -30 $(TILE_PLACED)/flow.log; exit 1; }
	CHECK_ODB=$(TILE_RESULTS)/3_place.odb \
	  $(call layout_script,flow/scripts/check_layout.tcl,$(TILE_PLACED)/check_layout.log)
	CHECK_ODB=$(TILE_RESULTS)/3_place.odb SCAN_CHAINS=16 SCAN_FIRST=0 SCAN_MAX_LENGTH=250 \
	  $(call layout_script,flow/scripts/check_scan.tcl,$(TILE_PLACED)/check_scan.log)
	tail -n 1 $(TILE_PLACED)/check_layout.log $(TILE_PLACED)/check_scan.log
	EXPORT_ODB=$(TILE_RESULTS)/3_place.odb EXPORT_DEF=$@ EXPORT_NETLIST=$(TILE_PLACED)/rast_tile.v \
	EXPORT_FIGURES=$(TILE_PLACED)/figures.txt \
	  $(call layout_script,flow/scripts/export.tcl,$(TILE_PLACED)/export.log)
	for mode in func shift; do \
	  SIGNOFF_MODE=$$mode REPORT_ODB=$(TILE_RESULTS)/3_place.odb REPORT_SDC=$(TILE_SDC) \
	  SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" SET_RC=$(PLATFORM_DIR)/setRC.tcl \
	  REPORT_FILE=$(TILE_PLACED)/timing_$$mode.txt \
	    $(call layout_script,flow/scripts/report_timing.tcl,$(TILE_PLACED)/timing_$$mode.log) || exit 1; \
	done
	cd $(TILE_BUILD)/logs/asap7/rast_tile/base && grep -H '^Elapsed time' *.log \
	  | sed -e 's/\.log:Elapsed time: / /' -e 's/\[h:\]min:sec.*//' > $(CURDIR)/$(TILE_PLACED)/runtime.txt
	cat $(TILE_PLACED)/figures.txt $(TILE_PLACED)/timing_func.txt $(TILE_PLACED)/timing_shift.txt $(TILE_PLACED)/runtime.txt

tile-place: $(TILE_PLACED)/rast_tile.def
	python3 scripts/check_vt_mix.py $(TILE_PLACED)/rast_tile.v

tile-early: $(TILE_PLACED)/rast_tile.def
	signoff run signoff/rast_tile.toml --early $<

clean-tile:
	rm -rf $(TILE_BUILD)

# ===========================================================================
# Top: synthesis for the early check
# ===========================================================================

top-synth: $(TOP_SYNTH)/rast_top.v

$(TOP_SYNTH)/rast_top.v: $(TOP_RTL) $(TOP_SDC) tools/synth.tcl
	$(call synthesize,rast_top,$(TOP_RTL),$(TOP_SDC),$(TOP_SYNTH),LVT,rast_tile)

top-early: $(TOP_SYNTH)/rast_top.v
	signoff run signoff/rast_top.toml --early $<

# ===========================================================================
# Equivalence of the placed tile with its RTL
# ===========================================================================

eqcheck-tile: $(TILE_PLACED)/rast_tile.def
	$(call equivalence,rast_tile,$(TILE_RTL),$(TILE_SYNTH),$(TILE_PLACED)/rast_tile.v,$(TILE_BUILD)/equivalence)

# ===========================================================================
# CI and sign-off
# ===========================================================================

ci: rtl-check bench tile-place tile-early top-early eqcheck-tile

# Only the levels' layouts to placement exist so far. The whole run is
# made here all the same and fails on every check whose files are missing.
signoff: tile-place top-synth
	signoff run signoff/rast_tile.toml; status_tile=$$?; \
	signoff run signoff/rast_top.toml; status_top=$$?; \
	test $$status_tile -eq 0 && test $$status_top -eq 0
