# ---------------------------------------------------------------------------
# Makefile  Checks, tile layout and sign-off of Denmarkstrait-RAST
# ---------------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

include tools/flow.mk
include tb/units/units.mk
include tb/netlist/netlist.mk
include flow/flat_timing.mk
include flow/release.mk
include flow/handoff.mk
include flow/drc_draws.mk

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

TILE_BUILD   ?= build/tile
TILE_SYNTH   := $(TILE_BUILD)/syn
TILE_RESULTS := $(TILE_BUILD)/results/asap7/rast_tile/base
TILE_PLACED  := $(TILE_BUILD)/placed
TOP_BUILD    ?= build/top
TOP_SYNTH    := $(TOP_BUILD)/syn

# A stage reruns when the content of its inputs changes. Each stage depends
# on a stamp that holds a digest of its inputs and is rewritten only when
# that digest changes, whatever the files' dates.
.PHONY: FORCE
FORCE:

# $(call stamp,STAMP,FILES,TEXT)
define stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); echo "$(3)"; } > $(1).new
	@cmp -s $(1).new $(1) && rm $(1).new || mv $(1).new $(1)
endef

# $(call extract_spef,DEF,LEFS,SPEF) extracts a routed DEF in OpenROAD, the
# extraction that sign-off uses, one SPEF for every corner
define extract_spef
	EXTRACT_DEF=$(1) EXTRACT_LEFS="$(2)" EXTRACT_SPEF=$(3) RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	  openroad -no_init -threads $(THREADS) -exit flow/scripts/extract_spef.tcl > $(3).log 2>&1 \
	  || { tail -20 $(3).log; exit 1; }
endef

TILE_FLOW := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
             DESIGN_CONFIG=$(CURDIR)/flow/tile/config.mk WORK_HOME=$(CURDIR)/$(TILE_BUILD) $(LAYOUT_VARS)

LIB_DIR   := $(PLATFORM_DIR)/lib/NLDM
SLOW_LIBS := $(wildcard $(LIB_DIR)/asap7sc7p5t_*_LVT_SS_nldm_2*) $(wildcard $(LIB_DIR)/asap7sc7p5t_*_SLVT_SS_nldm_2*) \
             $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
FAST_LIBS := $(wildcard $(LIB_DIR)/asap7sc7p5t_*_LVT_FF_nldm_2*) $(wildcard $(LIB_DIR)/asap7sc7p5t_*_SLVT_FF_nldm_2*) \
             $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz
TYPICAL_LIBS := $(wildcard $(LIB_DIR)/asap7sc7p5t_*_LVT_TT_nldm_2*) $(wildcard $(LIB_DIR)/asap7sc7p5t_*_SLVT_TT_nldm_2*) \
                $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz

.PHONY: all model-check mutants rtl-check bench sim tile-synth tile-place tile-early tile-cts tile-grt tile-route \
        tile-final tile-abstract tile-image tile-signoff top-synth top-early equiv-tile ci \
        signoff clean-tile handoff tile-vt top-vt

all: tile-place

# ===========================================================================
# RTL checks
# ===========================================================================

rtl-check:
	$(call lint_rtl,rast_tile,$(TILE_RTL))
	$(call lint_rtl,rast_top,$(TOP_RTL))
	verilator --lint-only --timing -Wno-fatal --top-module rast_top $(CELL_MODELS) $(TOP_RTL)

bench:
	signoff run signoff/rast_tile.toml --only lock,design,bench,coverage
	signoff run signoff/rast_top.toml --only lock,design,bench,coverage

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

$(TILE_BUILD)/stamps/synth: FORCE
	$(call stamp,$@,$(TILE_RTL) $(TILE_SDC) tools/synth.tcl)

$(TILE_SYNTH)/rast_tile.v: $(TILE_BUILD)/stamps/synth
	$(call synthesize,rast_tile,$(TILE_RTL),$(TILE_SDC),$(TILE_SYNTH),LVT)

# The flow starts from this netlist and the constraints as its synthesis
# results, and every step runs again whenever either changes. Settings of
# the later stages are in route.mk and rerun only those stages.
TILE_PLACE_FILES := flow/tile/config.mk flow/tile/floorplan.tcl flow/tile/pins.tcl flow/tile/pdn.tcl \
                    flow/tile/scan_swap.tcl flow/tile/scan_stitch.tcl flow/scripts/scan.tcl \
                    flow/scripts/check_layout.tcl flow/scripts/check_scan.tcl flow/scripts/export.tcl

$(TILE_BUILD)/stamps/place: $(TILE_SYNTH)/rast_tile.v FORCE
	$(call stamp,$@,$(TILE_SYNTH)/rast_tile.v $(TILE_SDC) $(TILE_PLACE_FILES))

$(TILE_PLACED)/rast_tile.def: $(TILE_BUILD)/stamps/place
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
	$(icg_liberty)
	for mode in func shift; do \
	  SIGNOFF_MODE=$$mode REPORT_ODB=$(TILE_RESULTS)/3_place.odb REPORT_SDC=$(TILE_SDC) \
	  SLOW_LIBS="$(call icg_libs,$(SLOW_LIBS))" FAST_LIBS="$(call icg_libs,$(FAST_LIBS))" SET_RC=$(PLATFORM_DIR)/setRC.tcl \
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
# Tile: clock tree, routing, GDS and abstract
# ===========================================================================

# Each stage starts from the database that the stage before saved, and the
# reports of a stage lie in a folder of its own.
TILE_CTS      := $(TILE_BUILD)/cts
TILE_GRT      := $(TILE_BUILD)/grt
TILE_ROUTED   := $(TILE_BUILD)/routed
TILE_FINAL    := $(TILE_BUILD)/final
TILE_ABSTRACT := $(TILE_BUILD)/abstract
TILE_REPORTS  := $(TILE_BUILD)/reports/asap7/rast_tile/base
TILE_STAGE_FILES := flow/tile/route.mk flow/tile/parasitics.tcl
TILE_LEFS     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                 $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
TILE_IMAGE    := doc/images/rast_tile.png

# $(call tile_timing,ODB,PARASITICS,FOLDER) times the tree of a saved step in
# both modes, on the clock gate copies of the sequential Liberty (handoff.mk)
define tile_timing
	$(icg_liberty)
	for mode in func shift; do \
	  SIGNOFF_MODE=$$mode REPORT_ODB=$(1) REPORT_PARASITICS=$(2) REPORT_TREE=1 REPORT_SDC=$(TILE_SDC) \
	  SLOW_LIBS="$(call icg_libs,$(SLOW_LIBS))" FAST_LIBS="$(call icg_libs,$(FAST_LIBS))" \
	  SET_RC=flow/tile/parasitics.tcl PLATFORM_DIR=$(PLATFORM_DIR) \
	  REPORT_FILE=$(3)/timing_$$mode.txt \
	    $(call layout_script,flow/scripts/report_timing.tcl,$(3)/timing_$$mode.log) || exit 1; \
	done
	cat $(3)/timing_func.txt $(3)/timing_shift.txt
endef

# $(call tile_view,CORNER,LIBS) writes one corner's timing view in a session of its own
define tile_view
	VIEW_CORNER=$(1) VIEW_LIBS="$(2)" VIEW_ODB=$(TILE_RESULTS)/6_final.odb VIEW_SPEF=$(TILE_FINAL)/rast_tile.spef \
	VIEW_SDC=$(TILE_SDC) TILE_VIEW_SDC=1 SET_RC=flow/tile/parasitics.tcl PLATFORM_DIR=$(PLATFORM_DIR) \
	VIEW_LIB=$(TILE_ABSTRACT).new/rast_tile_$(1).lib $(3) \
	  $(call layout_script,flow/scripts/write_views.tcl,$(TILE_ABSTRACT).new/$(1).log)
endef

# Clock tree, then repair against the port budgets of the built tree
$(TILE_BUILD)/stamps/cts: FORCE
	$(call stamp,$@,flow/tile/post_cts.tcl $(TILE_STAGE_FILES) flow/scripts/report_timing.tcl)

$(TILE_CTS)/timing_func.txt: $(TILE_PLACED)/rast_tile.def $(TILE_BUILD)/stamps/cts
	rm -rf $(TILE_CTS) && mkdir -p $(TILE_CTS)
	$(TILE_FLOW) do-cts > $(TILE_CTS)/flow.log 2>&1 || { tail -30 $(TILE_CTS)/flow.log; exit 1; }
	$(call tile_timing,$(TILE_RESULTS)/4_cts.odb,placement,$(TILE_CTS))

# Global route, repair on its parasitics, congestion
$(TILE_GRT)/timing_func.txt: $(TILE_CTS)/timing_func.txt
	rm -rf $(TILE_GRT) && mkdir -p $(TILE_GRT)
	$(TILE_FLOW) do-5_1_grt > $(TILE_GRT)/flow.log 2>&1 || { tail -30 $(TILE_GRT)/flow.log; exit 1; }
	grep -E 'GRT-9038|GRT-9011|^Total ' $(TILE_GRT)/flow.log > $(TILE_GRT)/congestion.txt
	$(call tile_timing,$(TILE_RESULTS)/5_1_grt.odb,global_routing,$(TILE_GRT))
	tail -4 $(TILE_GRT)/congestion.txt

# Detailed route and fill cells
$(TILE_BUILD)/stamps/route: FORCE
	$(call stamp,$@,flow/tile/post_route.tcl)

$(TILE_ROUTED)/drc.txt: $(TILE_GRT)/timing_func.txt $(TILE_BUILD)/stamps/route
	rm -rf $(TILE_ROUTED) && mkdir -p $(TILE_ROUTED)
	$(TILE_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc > $(TILE_ROUTED)/flow.log 2>&1 \
	  || { tail -30 $(TILE_ROUTED)/flow.log; exit 1; }
	echo "router_violations $$(grep -c '^violation type' $(TILE_REPORTS)/5_route_drc.rpt || true)" > $@
	cat $@

# Extraction, final database, DEF, netlist and the flow's GDS merge
$(TILE_BUILD)/stamps/final: FORCE
	$(call stamp,$@,flow/scripts/extract_spef.tcl)

$(TILE_FINAL)/rast_tile.gds: $(TILE_ROUTED)/drc.txt $(TILE_BUILD)/stamps/final
	rm -rf $(TILE_FINAL) && mkdir -p $(TILE_FINAL)
	$(TILE_FLOW) do-finish do-gds > $(TILE_FINAL)/flow.log 2>&1 || { tail -30 $(TILE_FINAL)/flow.log; exit 1; }
	cp $(TILE_RESULTS)/6_final.def $(TILE_FINAL)/rast_tile.def
	cp $(TILE_RESULTS)/6_final.v $(TILE_FINAL)/rast_tile.v
	$(call extract_spef,$(TILE_FINAL)/rast_tile.def,$(TILE_LEFS),$(TILE_FINAL)/rast_tile.spef)
	CHECK_ODB=$(TILE_RESULTS)/6_final.odb \
	  $(call layout_script,flow/scripts/check_layout.tcl,$(TILE_FINAL)/check_layout.log)
	CHECK_ODB=$(TILE_RESULTS)/6_final.odb SCAN_CHAINS=16 SCAN_FIRST=0 SCAN_MAX_LENGTH=250 \
	  $(call layout_script,flow/scripts/check_scan.tcl,$(TILE_FINAL)/check_scan.log)
	tail -n 1 $(TILE_FINAL)/check_layout.log $(TILE_FINAL)/check_scan.log
	EXPORT_ODB=$(TILE_RESULTS)/6_final.odb EXPORT_FIGURES=$(TILE_FINAL)/figures.txt \
	  $(call layout_script,flow/scripts/export.tcl,$(TILE_FINAL)/export.log)
	$(call tile_timing,$(TILE_RESULTS)/6_final.odb,$(TILE_FINAL)/rast_tile.spef,$(TILE_FINAL))
	cat $(TILE_FINAL)/figures.txt
	cp $(TILE_RESULTS)/6_final.gds $@

# Abstract LEF and one timing view for each corner of the top. The top's
# flow reads this folder while it runs, so the views are written beside it
# and moved in together.
$(TILE_BUILD)/stamps/views: FORCE
	$(call stamp,$@,flow/scripts/write_views.tcl $(TILE_SDC))

$(TILE_ABSTRACT)/rast_tile_slow.lib: $(TILE_FINAL)/rast_tile.gds $(TILE_BUILD)/stamps/views
	rm -rf $(TILE_ABSTRACT).new && mkdir -p $(TILE_ABSTRACT).new
	$(call tile_view,typical,$(TYPICAL_LIBS))
	$(call tile_view,fast,$(FAST_LIBS))
	$(call tile_view,slow,$(SLOW_LIBS),VIEW_LEF=$(TILE_ABSTRACT).new/rast_tile.lef)
	rm -rf $(TILE_ABSTRACT) && mv $(TILE_ABSTRACT).new $(TILE_ABSTRACT)

tile-cts: $(TILE_CTS)/timing_func.txt

tile-grt: $(TILE_GRT)/timing_func.txt

tile-route: $(TILE_ROUTED)/drc.txt

tile-final: $(TILE_FINAL)/rast_tile.gds

tile-abstract: $(TILE_ABSTRACT)/rast_tile_slow.lib

# Picture of the routed tile, drawn by OpenROAD from the final DEF
tile-image: $(TILE_FINAL)/rast_tile.gds
	mkdir -p $(dir $(TILE_IMAGE))
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(TILE_FINAL)/rast_tile.def IMAGE_FILE=$(TILE_IMAGE) \
	IMAGE_LEFS="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef" \
	  openroad -no_init -exit flow/scripts/layout_image.tcl > $(TILE_BUILD)/image.log 2>&1 \
	  || { tail -20 $(TILE_BUILD)/image.log; exit 1; }

# Whole sign-off of the routed tile, into build/signoff/rast_tile
tile-signoff: tile-final tile-abstract
	signoff run signoff/rast_tile.toml

# ===========================================================================
# Top: synthesis for the early check
# ===========================================================================

top-synth: $(TOP_SYNTH)/rast_top.v

# Synthesis aims at 90% of the period, since the setup unit's long products
# lost up to 180 ps between the estimate and placement
TOP_SYNTH_AIM ?= 0.9
$(TOP_SYNTH)/rast_top.v: export SYNTH_AIM = $(TOP_SYNTH_AIM)

$(TOP_BUILD)/stamps/synth: FORCE
	$(call stamp,$@,$(TOP_RTL) $(TOP_SDC) tools/synth.tcl,aim $(TOP_SYNTH_AIM))

$(TOP_SYNTH)/rast_top.v: $(TOP_BUILD)/stamps/synth
	$(call synthesize,rast_top,$(TOP_RTL),$(TOP_SDC),$(TOP_SYNTH),LVT,rast_tile)

top-early: $(TOP_SYNTH)/rast_top.v
	signoff run signoff/rast_top.toml --early $<

# ===========================================================================
# Top: layout to placement
# ===========================================================================

.PHONY: top-place top-cts top-grt top-route top-eco top-final top-tile-clock top-clones top-image clean-top

# The top reads each tile as its abstract: the LEF and one Liberty view a
# corner. TOP_TILE_VIEWS may name another folder with the same four files,
# to lay out the top before the tile is routed.
TOP_TILE_VIEWS ?= $(TILE_ABSTRACT)
TOP_VIEW_FILES := $(addprefix $(TOP_TILE_VIEWS)/,rast_tile.lef rast_tile_slow.lib rast_tile_typical.lib rast_tile_fast.lib)

TOP_RESULTS  := $(TOP_BUILD)/results/asap7/rast_top/base
TOP_REPORTS  := $(TOP_BUILD)/reports/asap7/rast_top/base
TOP_PLACED   := $(TOP_BUILD)/placed
TOP_SLOW     := $(SLOW_LIBS) $(TOP_TILE_VIEWS)/rast_tile_slow.lib
TOP_FAST     := $(FAST_LIBS) $(TOP_TILE_VIEWS)/rast_tile_fast.lib
TOP_LEFS     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(TOP_TILE_VIEWS)/rast_tile.lef
TOP_CHAINS   := 48
TOP_BUMPS    := signoff/rast_top_bumps.toml
TOP_CHAIN_0  := 256

TOP_FLOW := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk WORK_HOME=$(CURDIR)/$(TOP_BUILD) \
            TILE_ABSTRACT=$(abspath $(TOP_TILE_VIEWS)) $(LAYOUT_VARS)

TOP_PLACE_FILES := flow/top/config.mk flow/top/dont_use.tcl flow/top/floorplan.tcl flow/top/footprint.tcl flow/top/scan_swap.tcl \
                   flow/top/pdn.tcl flow/top/bumps.tcl flow/top/pre_global_place.tcl flow/top/post_global_place.tcl flow/top/scan_stitch.tcl \
                   flow/floorplan/rast_floorplan.py flow/scripts/clone_broadcast.tcl flow/scripts/scan.tcl \
                   flow/scripts/check_layout.tcl flow/scripts/check_scan.tcl flow/scripts/export.tcl \
                   scripts/check_floorplan.py

# $(call top_timing,ODB,PARASITICS,FOLDER,TREE) times a saved step in both
# modes, on the clock gate copies of the sequential Liberty (handoff.mk)
define top_timing
	$(icg_liberty)
	for mode in func shift; do \
	  SIGNOFF_MODE=$$mode REPORT_ODB=$(1) REPORT_PARASITICS=$(2) REPORT_TREE=$(4) REPORT_SDC=$(TOP_SDC) \
	  SLOW_LIBS="$(call icg_libs,$(TOP_SLOW))" FAST_LIBS="$(call icg_libs,$(TOP_FAST))" \
	  SET_RC=flow/top/parasitics.tcl PLATFORM_DIR=$(PLATFORM_DIR) \
	  REPORT_FILE=$(3)/timing_$$mode.txt \
	    $(call layout_script,flow/scripts/report_timing.tcl,$(3)/timing_$$mode.log) || exit 1; \
	done
	cat $(3)/timing_func.txt $(3)/timing_shift.txt
endef

# $(call top_runtime,FOLDER) lists the elapsed time of every step so far
define top_runtime
	cd $(TOP_BUILD)/logs/asap7/rast_top/base && grep -H '^Elapsed time' *.log \
	  | sed -e 's/\.log:Elapsed time: / /' -e 's/\[h:\]min:sec.*//' > $(CURDIR)/$(1)/runtime.txt
endef

# The flow's clock tree step starts from 3_place.odb, so the placement that
# was repaired for setup takes its place. The bump feed points go to the
# sign-off configuration.
$(TOP_BUILD)/stamps/place: $(TOP_SYNTH)/rast_top.v $(TOP_VIEW_FILES) FORCE
	$(call stamp,$@,$(TOP_SYNTH)/rast_top.v $(TOP_SDC) $(TOP_PLACE_FILES) $(TOP_VIEW_FILES))

$(TOP_PLACED)/rast_top.def: $(TOP_BUILD)/stamps/place
	rm -rf $(TOP_BUILD)/results $(TOP_BUILD)/logs $(TOP_BUILD)/reports $(TOP_BUILD)/objects $(TOP_PLACED)
	mkdir -p $(TOP_RESULTS) $(TOP_PLACED)
	cp $(TOP_SYNTH)/rast_top.v $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_FLOW) do-1_synth do-floorplan do-place do-3_6_place_repair_timing > $(TOP_PLACED)/flow.log 2>&1 \
	  || { tail -30 $(TOP_PLACED)/flow.log; exit 1; }
	cp $(TOP_RESULTS)/3_6_place_repair_timing.odb $(TOP_RESULTS)/3_place.odb
	CHECK_ODB=$(TOP_RESULTS)/3_place.odb \
	  $(call layout_script,flow/scripts/check_layout.tcl,$(TOP_PLACED)/check_layout.log)
	CHECK_ODB=$(TOP_RESULTS)/3_place.odb SCAN_CHAINS=$(TOP_CHAINS) SCAN_FIRST=$(TOP_CHAIN_0) SCAN_MAX_LENGTH=250 \
	  $(call layout_script,flow/scripts/check_scan.tcl,$(TOP_PLACED)/check_scan.log)
	tail -n 1 $(TOP_PLACED)/check_layout.log $(TOP_PLACED)/check_scan.log
	EXPORT_ODB=$(TOP_RESULTS)/3_place.odb EXPORT_DEF=$@.tmp EXPORT_NETLIST=$(TOP_PLACED)/rast_top.v \
	EXPORT_FIGURES=$(TOP_PLACED)/figures.txt \
	  $(call layout_script,flow/scripts/export.tcl,$(TOP_PLACED)/export.log)
	python3 scripts/check_floorplan.py --def $@.tmp --config flow/top/config.mk --limits signoff/rast_top.limits.toml \
	  $(addprefix --lef ,$(TOP_LEFS)) > $(TOP_PLACED)/check_floorplan.log; status=$$?; \
	  tail -n 12 $(TOP_PLACED)/check_floorplan.log; test $$status -eq 0
	$(call top_timing,$(TOP_RESULTS)/3_place.odb,placement,$(TOP_PLACED),0)
	$(call top_runtime,$(TOP_PLACED))
	cp $(TOP_REPORTS)/clone_table.csv $(TOP_PLACED)/
	cp $(TOP_REPORTS)/power_sources.toml $(TOP_BUMPS)
	cat $(TOP_PLACED)/figures.txt $(TOP_PLACED)/runtime.txt
	mv $@.tmp $@

top-place: $(TOP_PLACED)/rast_top.def
	python3 scripts/check_vt_mix.py $(TOP_PLACED)/rast_top.v

clean-top:
	rm -rf $(TOP_BUILD)/results $(TOP_BUILD)/logs $(TOP_BUILD)/reports $(TOP_BUILD)/objects \
	  $(TOP_PLACED) $(TOP_CTS) $(TOP_GRT) $(TOP_ROUTED) $(TOP_FINAL)

# ===========================================================================
# Top: clock tree, routing and GDS
# ===========================================================================

# Each stage starts from the database that the stage before saved, and its
# summary is written only when every check of the stage passed. The tile
# clock pins are checked against the broadcast copies at every stage.
TOP_CTS     := $(TOP_BUILD)/cts
TOP_GRT     := $(TOP_BUILD)/grt
TOP_ROUTED  := $(TOP_BUILD)/routed
TOP_FINAL   := $(TOP_BUILD)/final
TOP_IMAGE   := doc/images/rast_top.png
TOP_STAGE_FILES := flow/top/route.mk flow/top/notch_tracks.tcl flow/top/gate_lift.tcl flow/top/parasitics.tcl flow/top/post_cts.tcl flow/top/post_global_route.tcl \
                   flow/top/tile_clock.tcl

# $(call top_tile_clock,ODB,PARASITICS,FOLDER[,FLAGS]) compares each tile's
# clock pin plus its insertion delay with the copies that feed the tile, at
# FF. The final check passes --every-copy.
define top_tile_clock
	CLOCK_ODB=$(1) CLOCK_PARASITICS=$(2) CLOCK_LIBS="$(TOP_FAST)" CLOCK_SDC=$(TOP_SDC) \
	SET_RC=flow/top/parasitics.tcl PLATFORM_DIR=$(PLATFORM_DIR) CLOCK_REPORT=$(3)/tile_clock.tsv \
	  $(call layout_script,flow/scripts/report_tile_clock.tcl,$(3)/tile_clock.log)
	python3 scripts/check_tile_clock.py --report $(3)/tile_clock.tsv --lib $(TOP_TILE_VIEWS)/rast_tile_fast.lib \
	  --window 15 $(4) | tee $(3)/tile_clock.txt
endef

$(TOP_BUILD)/stamps/cts: FORCE
	$(call stamp,$@,$(TOP_STAGE_FILES) flow/scripts/report_timing.tcl flow/scripts/report_tile_clock.tcl \
	  scripts/check_tile_clock.py)

$(TOP_CTS)/summary.txt: $(TOP_PLACED)/rast_top.def $(TOP_BUILD)/stamps/cts
	rm -rf $(TOP_CTS) && mkdir -p $(TOP_CTS)
	$(TOP_FLOW) do-cts > $(TOP_CTS)/flow.log 2>&1 || { tail -30 $(TOP_CTS)/flow.log; exit 1; }
	$(call top_timing,$(TOP_RESULTS)/4_cts.odb,placement,$(TOP_CTS),1)
	$(call top_tile_clock,$(TOP_RESULTS)/4_cts.odb,placement,$(TOP_CTS))
	cat $(TOP_CTS)/timing_func.txt $(TOP_CTS)/timing_shift.txt $(TOP_CTS)/tile_clock.txt > $@

# Global route, repair on its parasitics, congestion
$(TOP_GRT)/summary.txt: $(TOP_CTS)/summary.txt
	rm -rf $(TOP_GRT) && mkdir -p $(TOP_GRT)
	$(TOP_FLOW) do-5_1_grt > $(TOP_GRT)/flow.log 2>&1 || { tail -30 $(TOP_GRT)/flow.log; exit 1; }
	grep -E 'GRT-9038|GRT-9011|^Total ' $(TOP_GRT)/flow.log > $(TOP_GRT)/congestion.txt || true
	$(call top_timing,$(TOP_RESULTS)/5_1_grt.odb,global_routing,$(TOP_GRT),1)
	tail -4 $(TOP_GRT)/congestion.txt
	# The estimate of global route only reports the tile clock pins: the ECO
	# stage trims them on extracted parasitics, and the final stage judges them
	$(call top_tile_clock,$(TOP_RESULTS)/5_1_grt.odb,global_routing,$(TOP_GRT)) || true
	cat $(TOP_GRT)/timing_func.txt $(TOP_GRT)/timing_shift.txt $(TOP_GRT)/congestion.txt $(TOP_GRT)/tile_clock.txt > $@

# Detailed route and fill cells
$(TOP_ROUTED)/drc.txt: $(TOP_GRT)/summary.txt
	rm -rf $(TOP_ROUTED) && mkdir -p $(TOP_ROUTED)
	$(TOP_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc > $(TOP_ROUTED)/flow.log 2>&1 \
	  || { tail -30 $(TOP_ROUTED)/flow.log; exit 1; }
	EXPORT_ODB=$(TOP_RESULTS)/5_route.odb EXPORT_DEF=$(TOP_ROUTED)/rast_top.def EXPORT_FIGURES=$(TOP_ROUTED)/figures.txt \
	  $(call layout_script,flow/scripts/export.tcl,$(TOP_ROUTED)/export.log)
	cp $(TOP_RESULTS)/5_route.odb $(TOP_ROUTED)/rast_top.odb
	echo "router_violations $$(grep -c '^violation type' $(TOP_REPORTS)/5_route_drc.rpt || true)" > $@
	$(call top_runtime,$(TOP_ROUTED))
	cat $@

# Setup and hold repair on the extracted routed database, and the touched
# nets routed again. It always starts from the routed database that the
# step above saved, and hands its result to the final step as 5_route.odb.
TOP_ECO        := $(TOP_BUILD)/eco
TOP_DONT_USE   := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R
TOP_HOLD_CELLS := HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
TOP_CLOCK_DELAY_CELLS := BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L
TOP_FILL_CELLS := $(foreach vt,L SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) DECAPx1_ASAP7_75t_$(vt) \
                  DECAPx2_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) DECAPx10_ASAP7_75t_$(vt))

$(TOP_BUILD)/stamps/eco: FORCE
	$(call stamp,$@,flow/top/eco.tcl flow/top/gate_lift.tcl flow/top/copy_balance.tcl flow/top/tile_clock.tcl flow/top/parasitics.tcl flow/scripts/extract_spef.tcl $(LAYOUT_HOOKS) $(TOP_SDC),$(TOP_DONT_USE) $(TOP_HOLD_CELLS) $(TOP_CLOCK_DELAY_CELLS) setup 10 hold 8)

$(TOP_ECO)/summary.txt: $(TOP_ROUTED)/drc.txt $(TOP_BUILD)/stamps/eco
	rm -rf $(TOP_ECO) && mkdir -p $(TOP_ECO)
	ECO_ODB=$(TOP_ROUTED)/rast_top.odb ECO_OUT=$(TOP_ECO)/rast_top.odb ECO_SDC=$(TOP_SDC) \
	ECO_SPEF=$(TOP_ECO)/rast_top.spef ECO_DRC=$(TOP_ECO)/drc.rpt ECO_LEFS="$(TOP_LEFS)" SLOW_LIBS="$(TOP_SLOW)" FAST_LIBS="$(TOP_FAST)" \
	SET_RC=flow/top/parasitics.tcl PLATFORM_DIR=$(PLATFORM_DIR) RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	DONT_USE_CELLS="$(TOP_DONT_USE)" ECO_HOLD_CELLS="$(TOP_HOLD_CELLS)" ECO_SETUP_MARGIN=10 ECO_HOLD_MARGIN=8 \
	ECO_FILL_CELLS="$(TOP_FILL_CELLS)" FAST_LIB_FILES="$(TOP_FAST)" TILE_CLOCK_WINDOW=15 \
	TILE_CLOCK_DELAY_CELLS="$(TOP_CLOCK_DELAY_CELLS)" TOP_FLOW_DIR=flow/top LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
	  $(call layout_script,flow/top/eco.tcl,$(TOP_ECO)/eco.log)
	cp $(TOP_ECO)/rast_top.odb $(TOP_RESULTS)/5_route.odb
	grep '^eco:' $(TOP_ECO)/eco.log > $@
	echo "router_violations $$(grep -c '^violation type' $(TOP_ECO)/drc.rpt || true)" >> $@
	cat $@

top-eco: $(TOP_ECO)/summary.txt

# Extraction, final database, DEF, netlist and the GDS merged with the tiles
$(TOP_BUILD)/stamps/final: FORCE
	$(call stamp,$@,flow/scripts/extract_spef.tcl)

$(TOP_FINAL)/rast_top.gds: $(TOP_ECO)/summary.txt $(TOP_BUILD)/stamps/final
	rm -rf $(TOP_FINAL) && mkdir -p $(TOP_FINAL)
	$(TOP_FLOW) do-finish do-gds > $(TOP_FINAL)/flow.log 2>&1 || { tail -30 $(TOP_FINAL)/flow.log; exit 1; }
	cp $(TOP_RESULTS)/6_final.def $(TOP_FINAL)/rast_top.def
	cp $(TOP_RESULTS)/6_final.v $(TOP_FINAL)/rast_top.v
	$(call extract_spef,$(TOP_FINAL)/rast_top.def,$(TOP_LEFS),$(TOP_FINAL)/rast_top.spef)
	CHECK_ODB=$(TOP_RESULTS)/6_final.odb \
	  $(call layout_script,flow/scripts/check_layout.tcl,$(TOP_FINAL)/check_layout.log)
	CHECK_ODB=$(TOP_RESULTS)/6_final.odb SCAN_CHAINS=$(TOP_CHAINS) SCAN_FIRST=$(TOP_CHAIN_0) SCAN_MAX_LENGTH=250 \
	  $(call layout_script,flow/scripts/check_scan.tcl,$(TOP_FINAL)/check_scan.log)
	tail -n 1 $(TOP_FINAL)/check_layout.log $(TOP_FINAL)/check_scan.log
	EXPORT_ODB=$(TOP_RESULTS)/6_final.odb EXPORT_FIGURES=$(TOP_FINAL)/figures.txt \
	  $(call layout_script,flow/scripts/export.tcl,$(TOP_FINAL)/export.log)
	$(call top_timing,$(TOP_RESULTS)/6_final.odb,$(TOP_FINAL)/rast_top.spef,$(TOP_FINAL),1)
	cat $(TOP_FINAL)/figures.txt
	cp $(TOP_RESULTS)/6_final.gds $@

# Tile clock pins against their copies on the final parasitics, a check of
# its own, so that a miss leaves the GDS for the sign-off run
top-tile-clock: $(TOP_FINAL)/rast_top.gds
	$(call top_tile_clock,$(TOP_RESULTS)/6_final.odb,$(TOP_FINAL)/rast_top.spef,$(TOP_FINAL),--every-copy)

# SLVT share of each level's final netlist, the netlist that is signed off
# and handed off, after clock tree repair, hold repair and the ECO rounds
tile-vt: $(TILE_FINAL)/rast_tile.gds
	python3 scripts/check_vt_mix.py $(TILE_FINAL)/rast_tile.v | tee $(TILE_FINAL)/vt_mix.txt

top-vt: $(TOP_FINAL)/rast_top.gds
	python3 scripts/check_vt_mix.py $(TOP_FINAL)/rast_top.v | tee $(TOP_FINAL)/vt_mix.txt

# Every broadcast copy of the final netlist against its register
top-clones: $(TOP_FINAL)/rast_top.gds
	python3 scripts/check_clones.py $(TOP_FINAL)/rast_top.v $(addprefix --liberty ,$(TYPICAL_LIBS)) | tee $(TOP_FINAL)/clones.txt

top-cts: $(TOP_CTS)/summary.txt

top-grt: $(TOP_GRT)/summary.txt

top-route: $(TOP_ROUTED)/drc.txt

top-final: $(TOP_FINAL)/rast_top.gds

# Picture of the top from the latest DEF
top-image:
	mkdir -p $(dir $(TOP_IMAGE))
	def=$$(ls -t $(TOP_FINAL)/rast_top.def $(TOP_ROUTED)/rast_top.def $(TOP_PLACED)/rast_top.def 2>/dev/null | head -1); \
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$$def IMAGE_FILE=$(TOP_IMAGE) IMAGE_LEFS="$(TOP_LEFS)" \
	  openroad -no_init -exit flow/top/image.tcl > $(TOP_BUILD)/image.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/image.log; exit 1; }

# ===========================================================================
# Hand-off views of both levels
# ===========================================================================

HANDOFF := build/handoff

# $(call top_view,CORNER,LIBS,EXTRA) writes one corner's view of the top in a
# session of its own, from the constraints with undriven clock ports
define top_view
	VIEW_CORNER=$(1) VIEW_LIBS="$(2)" VIEW_ODB=$(TOP_RESULTS)/6_final.odb VIEW_SPEF=$(TOP_FINAL)/rast_top.spef \
	VIEW_SDC=$(TOP_SDC) TOP_VIEW_SDC=1 SET_RC=flow/top/parasitics.tcl PLATFORM_DIR=$(PLATFORM_DIR) \
	VIEW_LIB=$(HANDOFF)/rast_top/rast_top_$(1).lib $(3) \
	  $(call layout_script,flow/scripts/write_views.tcl,$(HANDOFF)/rast_top/$(1).log)
endef

# GDS, abstract LEF, Liberty for SS, TT and FF, netlist, SPEF, and the
# constraints of each mode as plain SDC (flow/handoff.mk)
handoff: $(TILE_ABSTRACT)/rast_tile_slow.lib $(TOP_FINAL)/rast_top.gds
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/rast_tile $(HANDOFF)/rast_top
	cp $(TILE_FINAL)/rast_tile.gds $(TILE_FINAL)/rast_tile.v $(TILE_FINAL)/rast_tile.spef \
	  $(TILE_ABSTRACT)/rast_tile.lef $(TILE_ABSTRACT)/rast_tile_slow.lib $(TILE_ABSTRACT)/rast_tile_typical.lib \
	  $(TILE_ABSTRACT)/rast_tile_fast.lib $(HANDOFF)/rast_tile/
	cp $(TOP_FINAL)/rast_top.gds $(TOP_FINAL)/rast_top.v $(TOP_FINAL)/rast_top.spef $(HANDOFF)/rast_top/
	$(handoff_constraints)
	$(call top_view,typical,$(TYPICAL_LIBS) $(TOP_TILE_VIEWS)/rast_tile_typical.lib)
	$(call top_view,fast,$(TOP_FAST))
	$(call top_view,slow,$(TOP_SLOW),VIEW_LEF=$(HANDOFF)/rast_top/rast_top.lef)
	python3 scripts/lef_outline.py --def $(TOP_FINAL)/rast_top.def --lef $(HANDOFF)/rast_top/rast_top.lef
	ls -l $(HANDOFF)/rast_tile $(HANDOFF)/rast_top

# ===========================================================================
# Equivalence of the placed tile with its RTL
# ===========================================================================

equiv-tile: $(TILE_PLACED)/rast_tile.def
	$(call equivalence,rast_tile,$(TILE_RTL),$(TILE_SYNTH),$(TILE_PLACED)/rast_tile.v,$(TILE_BUILD)/equivalence)

# ===========================================================================
# CI and sign-off
# ===========================================================================

model-check:
	python3 -m pytest -q tests

# The mutant draws rerun every bench run many times, so each level gets its
# own output folder and runs on four threads.
mutants:
	signoff run signoff/rast_tile.toml --only mutants -j $(THREADS) --out build/signoff/rast_tile.mutants
	signoff run signoff/rast_top.toml --only mutants -j $(THREADS) --out build/signoff/rast_top.mutants

ci: model-check units rtl-check bench mutants tile-place tile-early top-early equiv-tile

# Both levels are built to GDS and their hand-off views, the project's own
# netlist checks (SLVT share of each level, tile clock pins, broadcast
# copies, gate-level simulation) and flat timing run on the final netlists, and then the
# sign-off command runs whole on each level, whose timing the hand-off
# constraints must then repeat from the hand-off files alone. Every step runs even after one
# has failed, and the target fails if any did. SIGNOFF_ARGS=--record renews
# runs/signoff.csv after a change that moves the figures.
SIGNOFF_ARGS ?=

signoff: tile-final tile-abstract top-final
	status=0; \
	$(MAKE) --no-print-directory tile-vt || status=1; \
	$(MAKE) --no-print-directory top-vt || status=1; \
	$(MAKE) --no-print-directory top-tile-clock || status=1; \
	$(MAKE) --no-print-directory top-clones || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	$(MAKE) --no-print-directory netsim || status=1; \
	$(MAKE) --no-print-directory flat-timing || status=1; \
	signoff run signoff/rast_tile.toml $(SIGNOFF_ARGS) || status=1; \
	signoff run signoff/rast_top.toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory handoff-timing || status=1; \
	test $$status -eq 0
