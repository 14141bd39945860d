# ---------------------------------------------------------------------------
# netsim.mk  Simulator command lines of the netlist checks
# ---------------------------------------------------------------------------
# Included by tb/netlist/netlist.mk. Netlists run in four states from an
# unknown start, with the kit's cell models and their specify blocks off.

NETSIM_TOOL    := poppy
NETSIM_THREADS ?= 4
NETSIM_TIMEOUT ?= 900

# $(call netsim_run,BENCH,FILES,PLUSARGS,SEED,LOG)
# The log holds the verdict, so a run that ends with BENCH FAIL still
# returns 0 here and the caller's report check fails it.
define netsim_run
	timeout $(NETSIM_TIMEOUT) $(NETSIM_TOOL) sim -nospecify --top $(1) --seed $(4) --threads $(NETSIM_THREADS) \
	  $(2) $(3) > $(5) 2>&1 || { tail -20 $(5); exit 1; }
endef
