# ---------------------------------------------------------------------------
# netlist.mk  Scan shift and reset checks on the gate netlists
# ---------------------------------------------------------------------------

include tools/netsim.mk

FLOW_HOME       ?= /opt/orfs/flow
NETSIM_PLATFORM ?= $(FLOW_HOME)/platforms/asap7

TILE_NETLIST ?= build/tile/final/rast_tile.v
TOP_NETLIST  ?= build/top/final/rast_top.v

# The expected chains are traced from these. They differ from the netlists
# under test only in the negative tests, where the tested copy is broken.
TILE_SCAN_REFERENCE ?= $(TILE_NETLIST)
TOP_SCAN_REFERENCE  ?= $(TOP_NETLIST)
TILE_SCAN_REPORT    ?= $(dir $(TILE_SCAN_REFERENCE))check_scan.log
TOP_SCAN_REPORT     ?= $(dir $(TOP_SCAN_REFERENCE))check_scan.log

# The layout reruns rewrite the netlists in place, so every check runs on
# copies in its own folder.
NETSIM       ?= build/netsim
NETSIM_SEED  ?= 1
NETSIM_IN    := $(NETSIM)/in
NETSIM_CELLS := $(NETSIM)/cells/asap7_cells.v

.PHONY: scan-shift-tile scan-shift-top reset-x-tile reset-x-top netsim netsim-negative netsim-reset-sweep \
        scan-shift-tile-verilator

netsim: scan-shift-tile scan-shift-top reset-x-tile reset-x-top

# ===========================================================================
# Inputs
# ===========================================================================

# $(call netsim_copy,NETLIST,COPY)
define netsim_copy
	test -f $(1) || { echo "netsim: no netlist $(1)"; exit 1; }
	mkdir -p $(dir $(2))
	cmp -s $(1) $(2) || { cp $(1) $(2).new && mv $(2).new $(2); }
endef

# $(call netsim_copy_report,LOG,COPY) takes the layout's scan check log
# that lies beside the reference netlist, so that the trace is compared
# with it, and says so where there is none.
define netsim_copy_report
	rm -f $(2)
	if test -f $(1); then cp $(1) $(2); else echo "netsim: no scan check log $(1), the trace stands alone"; fi
endef

scan_report = $$(test -f $(1) && echo --scan-report $(1))

# The kit's models are written once for each threshold flavour in use.
$(NETSIM_CELLS): scripts/netlist_graph.py
	mkdir -p $(dir $@)
	python3 scripts/netlist_graph.py --platform $(NETSIM_PLATFORM) --output $@

# ===========================================================================
# Scan shift
# ===========================================================================

# $(call scan_shift,LEVEL,BENCH,FILES) makes the vectors from the traced
# chains, shifts them through the tested netlist and reads the verdict.
# A tested netlist that differs from the reference is traced last.
define scan_shift
	python3 scripts/scan_shift.py vectors --chains $(NETSIM)/scan_$(1)/chains.json \
	  --output $(NETSIM)/scan_$(1)/vectors --seed $(NETSIM_SEED)
	$(call netsim_run,$(2),$(3),$$(cat $(NETSIM)/scan_$(1)/vectors/plusargs),$(NETSIM_SEED),$(NETSIM)/scan_$(1)/sim.log)
	python3 scripts/scan_shift.py check --vectors $(NETSIM)/scan_$(1)/vectors --log $(NETSIM)/scan_$(1)/sim.log
endef

scan-shift-tile: $(NETSIM_CELLS)
	$(call netsim_copy,$(TILE_NETLIST),$(NETSIM_IN)/rast_tile.v)
	$(call netsim_copy,$(TILE_SCAN_REFERENCE),$(NETSIM_IN)/reference/rast_tile.v)
	$(call netsim_copy_report,$(TILE_SCAN_REPORT),$(NETSIM_IN)/reference/rast_tile.check_scan.log)
	mkdir -p $(NETSIM)/scan_tile
	python3 scripts/scan_shift.py trace --netlist $(NETSIM_IN)/reference/rast_tile.v \
	  $(call scan_report,$(NETSIM_IN)/reference/rast_tile.check_scan.log) --output $(NETSIM)/scan_tile/chains.json
	$(call scan_shift,tile,scan_shift_tile_tb,$(NETSIM_CELLS) $(NETSIM_IN)/rast_tile.v tb/netlist/scan_shift_tile_tb.sv)
	cmp -s $(NETSIM_IN)/rast_tile.v $(NETSIM_IN)/reference/rast_tile.v \
	  || python3 scripts/scan_shift.py trace --netlist $(NETSIM_IN)/rast_tile.v --output $(NETSIM)/scan_tile/tested.json

# Every one of the 304 chains is shifted end to end, the 256 tile chains
# through the routed tile netlist in each of the sixteen instances.
scan-shift-top: $(NETSIM_CELLS)
	$(call netsim_copy,$(TOP_NETLIST),$(NETSIM_IN)/rast_top.v)
	$(call netsim_copy,$(TILE_NETLIST),$(NETSIM_IN)/rast_tile.v)
	$(call netsim_copy,$(TOP_SCAN_REFERENCE),$(NETSIM_IN)/reference/rast_top.v)
	$(call netsim_copy,$(TILE_SCAN_REFERENCE),$(NETSIM_IN)/reference/rast_tile.v)
	$(call netsim_copy_report,$(TOP_SCAN_REPORT),$(NETSIM_IN)/reference/rast_top.check_scan.log)
	mkdir -p $(NETSIM)/scan_top
	python3 scripts/scan_shift.py trace --netlist $(NETSIM_IN)/reference/rast_top.v \
	  --block $(NETSIM_IN)/reference/rast_tile.v $(call scan_report,$(NETSIM_IN)/reference/rast_top.check_scan.log) \
	  --output $(NETSIM)/scan_top/chains.json
	$(call scan_shift,top,scan_shift_top_tb,$(NETSIM_CELLS) $(NETSIM_IN)/rast_tile.v $(NETSIM_IN)/rast_top.v \
	  tb/netlist/scan_shift_top_tb.sv)
	{ cmp -s $(NETSIM_IN)/rast_top.v $(NETSIM_IN)/reference/rast_top.v \
	  && cmp -s $(NETSIM_IN)/rast_tile.v $(NETSIM_IN)/reference/rast_tile.v; } \
	  || python3 scripts/scan_shift.py trace --netlist $(NETSIM_IN)/rast_top.v --block $(NETSIM_IN)/rast_tile.v \
	       --output $(NETSIM)/scan_top/tested.json

# ===========================================================================
# Reset from an unknown state
# ===========================================================================

# The flops with reset logic are found in these. They differ from the
# netlists under test only in the negative tests, where a reset is cut.
TILE_RESET_REFERENCE ?= $(TILE_NETLIST)
TOP_RESET_REFERENCE  ?= $(TOP_NETLIST)

# Flops with reset logic in the final netlists (one tile's, and the top's
# own with those of the sixteen tiles). Fewer means that reset logic was
# lost between netlists, or that the search no longer sees it.
RESET_TILE_MIN_PROBES ?= 24
RESET_TOP_MIN_PROBES  ?= 889

# Minimum lengths of the specification, for rst_n and for both resets
RESET_TILE_NS ?= 20
RESET_TOP_NS  ?= 30

# $(call reset_probes,LEVEL,REFERENCE,OPTIONS,MORE_REFERENCES) finds the
# flops with reset logic, again only when a reference or the script is newer.
define reset_probes
	if test $(NETSIM)/reset_$(1)/probes.sv -nt scripts/reset_xcheck.py \
	  $(foreach file,$(2) $(4),&& test $(NETSIM)/reset_$(1)/probes.sv -nt $(file)); then \
	  echo "netsim: probes of $(2) kept"; \
	else \
	  python3 scripts/reset_xcheck.py probes --netlist $(2) $(3) --output $(NETSIM)/reset_$(1)/probes.sv.new \
	    --list $(NETSIM)/reset_$(1)/registers.txt && mv $(NETSIM)/reset_$(1)/probes.sv.new $(NETSIM)/reset_$(1)/probes.sv; \
	fi
endef

# $(call reset_run,LEVEL,BENCH,FILES,NAME,PLUSARGS,SAMPLES,PROBES)
define reset_run
	$(call netsim_run,$(2),$(3),$(5),$(NETSIM_SEED),$(NETSIM)/reset_$(1)/$(4).log)
	python3 scripts/reset_xcheck.py check --log $(NETSIM)/reset_$(1)/$(4).log --min-samples $(6) --min-probes $(7)
endef

RESET_TILE_FILES = $(NETSIM_CELLS) $(NETSIM_IN)/rast_tile.v $(NETSIM)/reset_tile/probes.sv tb/netlist/reset_x_tile_tb.sv
RESET_TOP_FILES  = $(NETSIM_CELLS) $(NETSIM_IN)/rast_tile.v $(NETSIM_IN)/rast_top.v $(NETSIM)/reset_top/probes.sv \
                   tb/netlist/reset_x_top_tb.sv

reset-x-tile: $(NETSIM_CELLS)
	$(call netsim_copy,$(TILE_NETLIST),$(NETSIM_IN)/rast_tile.v)
	$(call netsim_copy,$(TILE_RESET_REFERENCE),$(NETSIM_IN)/reset_reference/rast_tile.v)
	mkdir -p $(NETSIM)/reset_tile
	$(call reset_probes,tile,$(NETSIM_IN)/reset_reference/rast_tile.v,--reset-port rst_n --bench reset_x_tile_tb,)
	$(call reset_run,tile,reset_x_tile_tb,$(RESET_TILE_FILES),known,+reset_ns=$(RESET_TILE_NS),100,$(RESET_TILE_MIN_PROBES))
	$(call reset_run,tile,reset_x_tile_tb,$(RESET_TILE_FILES),unknown,+unknown_data +reset_ns=$(RESET_TILE_NS),100,$(RESET_TILE_MIN_PROBES))

# pclk's first edge early and late in its period, so that the APB edges of
# the reset fall at both ends of the window. The staggered runs hold one
# reset alone for 30 ns while the other domain is still unknown.
reset-x-top: $(NETSIM_CELLS)
	$(call netsim_copy,$(TOP_NETLIST),$(NETSIM_IN)/rast_top.v)
	$(call netsim_copy,$(TILE_NETLIST),$(NETSIM_IN)/rast_tile.v)
	$(call netsim_copy,$(TOP_RESET_REFERENCE),$(NETSIM_IN)/reset_reference/rast_top.v)
	$(call netsim_copy,$(TILE_RESET_REFERENCE),$(NETSIM_IN)/reset_reference/rast_tile.v)
	mkdir -p $(NETSIM)/reset_top
	$(call reset_probes,top,$(NETSIM_IN)/reset_reference/rast_top.v,--block $(NETSIM_IN)/reset_reference/rast_tile.v \
	  --reset-port rst_n --reset-port presetn --bench reset_x_top_tb,$(NETSIM_IN)/reset_reference/rast_tile.v)
	$(call reset_run,top,reset_x_top_tb,$(RESET_TOP_FILES),known_early,+reset_ns=$(RESET_TOP_NS) +apb_phase_ps=100,1000,$(RESET_TOP_MIN_PROBES))
	$(call reset_run,top,reset_x_top_tb,$(RESET_TOP_FILES),known_late,+reset_ns=$(RESET_TOP_NS) +apb_phase_ps=4900,1000,$(RESET_TOP_MIN_PROBES))
	$(call reset_run,top,reset_x_top_tb,$(RESET_TOP_FILES),core_first,+reset_ns=$(RESET_TOP_NS) +stagger_ns=30 +apb_phase_ps=2500,1000,$(RESET_TOP_MIN_PROBES))
	$(call reset_run,top,reset_x_top_tb,$(RESET_TOP_FILES),apb_first,+reset_ns=$(RESET_TOP_NS) +stagger_ns=-30 +apb_phase_ps=2500,1000,$(RESET_TOP_MIN_PROBES))
	$(call reset_run,top,reset_x_top_tb,$(RESET_TOP_FILES),unknown_data,+reset_ns=$(RESET_TOP_NS) +unknown_data +apb_phase_ps=2500,1000,$(RESET_TOP_MIN_PROBES))
	$(call reset_run,top,reset_x_top_tb,$(RESET_TOP_FILES),unknown_control,+reset_ns=$(RESET_TOP_NS) +unknown_data +unknown_control +apb_phase_ps=4900,1000,$(RESET_TOP_MIN_PROBES))

# ===========================================================================
# Tile shift bench in Verilator
# ===========================================================================

# In Verilator a flop can take the value that the flop before it loads at
# the same edge, so at zero delay the chains lose bits. The models of this
# build give each flop output 20 ps. The build takes about two minutes.
NETSIM_VERILATOR_CELLS := $(NETSIM)/cells/asap7_cells_delayed.v

scan-shift-tile-verilator: scan-shift-tile
	python3 scripts/netlist_graph.py --platform $(NETSIM_PLATFORM) --flop-delay 0.02 --output $(NETSIM_VERILATOR_CELLS)
	verilator --binary --timing -Wno-fatal -j $(NETSIM_THREADS) --top-module scan_shift_tile_tb \
	  $(NETSIM_VERILATOR_CELLS) $(NETSIM_IN)/rast_tile.v tb/netlist/scan_shift_tile_tb.sv \
	  -Mdir $(NETSIM)/verilator -o scan_shift_tile_tb > $(NETSIM)/verilator.log 2>&1 \
	  || { tail -20 $(NETSIM)/verilator.log; exit 1; }
	$(NETSIM)/verilator/scan_shift_tile_tb $$(cat $(NETSIM)/scan_tile/vectors/plusargs) +verilator+rand+reset+2 \
	  > $(NETSIM)/scan_tile/verilator_sim.log 2>&1
	grep -v '^- ' $(NETSIM)/scan_tile/verilator_sim.log > $(NETSIM)/scan_tile/verilator.log
	python3 scripts/scan_shift.py check --vectors $(NETSIM)/scan_tile/vectors --log $(NETSIM)/scan_tile/verilator.log

# ===========================================================================
# Negative tests
# ===========================================================================

# Broken copies of the netlists above must fail each check.
netsim-negative:
	NETSIM_NETLISTS=1 TILE_NETLIST=$(TILE_NETLIST) TOP_NETLIST=$(TOP_NETLIST) \
	  python3 -m pytest -q tests/test_netlist_checks.py

# Every register of the top with reset logic, each of its resets cut in
# turn (85 copies, about 5 minutes). Only the listed unseen cuts may pass.
netsim-reset-sweep:
	NETSIM_NETLISTS=1 NETSIM_SWEEP=1 TILE_NETLIST=$(TILE_NETLIST) TOP_NETLIST=$(TOP_NETLIST) \
	  python3 -m pytest -q tests/test_netlist_checks.py -k sweep
