# ---------------------------------------------------------------------------
# drc_draws.mk  Further draws of sign-off's DRC windows on the final GDS
# ---------------------------------------------------------------------------

.PHONY: drc-draws drc-draws-summary drc-draws-negative

# Sign-off's drc check runs the deck on a sample of each die's 10 um windows
# (36 of the tile's 81, 515 of the top's 2,574). Each further draw is
# 'signoff run ... --only drc --seed N' in a folder of its own, on the final
# GDS of the build; the whole run's own draw (seed 'default') counts too.
# The draws read the build as it stands and start no layout step.
DRC_SEEDS_TILE ?= 1 2 3 4 5 6 7 8 9 10 11 12
DRC_SEEDS_TOP  ?= 1 2 3 4 5 6 7 8
DRC_JOBS       ?= 2
DRC_DRAWS      ?= build/signoff
DRC_PYTHON     ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
DRC_SUMMARY    ?= build/drc_draws

# $(call drc_draw,LEVEL,SEED) runs one draw into build/signoff/LEVEL.drc_SEED
define drc_draw
	signoff run signoff/$(1).toml --only drc --seed $(2) -j $(DRC_JOBS) --out $(DRC_DRAWS)/$(1).drc_$(2) \
	  > $(DRC_DRAWS)/$(1).drc_$(2).log 2>&1
endef

# The draws of both levels run side by side, DRC_JOBS cores each
drc-draws:
	mkdir -p $(DRC_DRAWS)
	status=0; pids=""; \
	for seed in $(DRC_SEEDS_TILE); do ( $(call drc_draw,rast_tile,$${seed}) ) & pids="$$pids $$!"; done; \
	for seed in $(DRC_SEEDS_TOP); do ( $(call drc_draw,rast_top,$${seed}) ) & pids="$$pids $$!"; done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	$(MAKE) --no-print-directory drc-draws-summary || status=1; \
	test $$status -eq 0

# Windows, markers and time of every draw found, and the windows covered;
# the tile, which has no empty window, is also placed on its grid
drc-draws-summary:
	mkdir -p $(DRC_SUMMARY) && rm -f $(DRC_SUMMARY)/draws.csv
	status=0; \
	for level in rast_tile rast_top; do \
	  draws=""; \
	  test -f $(DRC_DRAWS)/$$level/report.json && draws="default=$(DRC_DRAWS)/$$level"; \
	  for folder in $$(ls -d $(DRC_DRAWS)/$$level.drc_* 2>/dev/null | grep -v '\.log$$' | sort -V); do \
	    draws="$$draws $${folder##*.drc_}=$$folder"; \
	  done; \
	  place=""; test $$level = rast_tile && place=--place; \
	  $(DRC_PYTHON) scripts/drc_draws.py --level $$level $$place --csv $(DRC_SUMMARY)/draws.csv $$draws \
	    | tee $(DRC_SUMMARY)/$$level.txt || status=1; \
	done; \
	test $$status -eq 0

# ===========================================================================
# Bad inputs
# ===========================================================================

# The summary must refuse a copy of a tile draw whose report counts one
# marker, and a copy that lacks one of its window files.
DRC_NEGATIVE := $(DRC_SUMMARY)/negative
DRC_NEGATIVE_DRAW ?= $(DRC_DRAWS)/rast_tile.drc_1

drc-draws-negative:
	rm -rf $(DRC_NEGATIVE) && mkdir -p $(DRC_NEGATIVE)
	cp -r $(DRC_NEGATIVE_DRAW) $(DRC_NEGATIVE)/marker
	cp -r $(DRC_NEGATIVE_DRAW) $(DRC_NEGATIVE)/missing
	python3 -c "import json, sys; path = sys.argv[1]; data = json.load(open(path)); \
	  data['checks']['drc']['figures']['drc_violations']['value'] = 1; json.dump(data, open(path, 'w'))" \
	  $(DRC_NEGATIVE)/marker/report.json
	rm $(DRC_NEGATIVE)/missing/drc/window0.gds
	for case in marker missing; do \
	  $(DRC_PYTHON) scripts/drc_draws.py --level rast_tile bad=$(DRC_NEGATIVE)/$$case > $(DRC_NEGATIVE)/$$case.txt; \
	  test $$? -eq 1 || { cat $(DRC_NEGATIVE)/$$case.txt; echo "drc-draws-negative: the summary passed the $$case case"; exit 1; }; \
	done
	grep -F 'FAULT seed bad: 1 markers' $(DRC_NEGATIVE)/marker.txt
	grep -E 'FAULT .*: 35 window files for 36 windows' $(DRC_NEGATIVE)/missing.txt
	echo "drc-draws-negative: PASS (the summary refused both bad draws)"
