# ---------------------------------------------------------------------------
# units.mk  Unit testbenches of the top-level units
# ---------------------------------------------------------------------------

UNIT_BUILD := build/units

# Bench name and its runs (plusargs, one run per word, commas for spaces)
UNIT_RUNS := \
  tb_apb_cdc: \
  tb_collector: \
  tb_credit: \
  tb_tri_queue: \
  tb_datapath:+case=random \
  tb_datapath:+case=directed \
  tb_datapath:+case=stream \
  tb_datapath:+case=minimum \
  tb_datapath:+case=eight,+first_stamp=30 \
  tb_datapath:+case=corner_far \
  tb_datapath:+case=corner_gap \
  tb_datapath:+case=corner_near \
  tb_datapath:+case=lattice_gap \
  tb_datapath:+case=slivers \
  tb_datapath:+case=adverse \
  tb_datapath:+case=stride_cols \
  tb_datapath:+case=stride_rows \
  tb_datapath:+case=stride_wide \
  tb_datapath:+case=stride_late \
  tb_datapath:+case=stream,+reset_at=3000

.PHONY: units

# Every run must end with BENCH PASS
units:
	mkdir -p $(UNIT_BUILD)
	for bench in $(sort $(foreach run,$(UNIT_RUNS),$(firstword $(subst :, ,$(run))))); do \
	  verilator --binary --timing -Wno-fatal -j $(THREADS) --top-module $$bench -f tb/units/$$bench.f \
	    -Mdir $(UNIT_BUILD)/$$bench -o $$bench > $(UNIT_BUILD)/$$bench.build.log 2>&1 \
	    || { tail -20 $(UNIT_BUILD)/$$bench.build.log; exit 1; }; \
	done
	for run in $(UNIT_RUNS); do \
	  bench=$${run%%:*}; args=$$(echo $${run#*:} | tr ',' ' '); \
	  $(UNIT_BUILD)/$$bench/$$bench $$args > $(UNIT_BUILD)/run.log 2>&1; \
	  result=$$(grep -E '^BENCH (PASS|FAIL)' $(UNIT_BUILD)/run.log | tail -1); \
	  echo "$$bench $$args: $${result:-no verdict}"; \
	  test "$$result" = "BENCH PASS" || { tail -20 $(UNIT_BUILD)/run.log; exit 1; }; \
	done
