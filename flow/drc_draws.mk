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
# Windows of earlier draws whose folders are gone, as written by an earlier
# summary (runs/drc_windows.csv); empty to count only the folders found
DRC_KNOWN      ?=
# Processes that read the draws' window files side by side
DRC_WORKERS    ?= 4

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
	mkdir -p $(DRC_SUMMARY) && rm -f $(DRC_SUMMARY)/draws.csv $(DRC_SUMMARY)/windows_*.csv
	status=0; \
	for level in rast_tile rast_top; do \
	  draws=""; \
	  test -f $(DRC_DRAWS)/$$level/report.json && draws="default=$(DRC_DRAWS)/$$level"; \
	  for folder in $$(ls -d $(DRC_DRAWS)/$$level.drc_* 2>/dev/null | grep -v '\.log$$' | sort -V); do \
	    draws="$$draws $${folder##*.drc_}=$$folder"; \
	  done; \
	  place=""; test $$level = rast_tile && place=--place; \
	  $(DRC_PYTHON) scripts/drc_draws.py --level $$level $$place --workers $(DRC_WORKERS) --csv $(DRC_SUMMARY)/draws.csv \
	    --windows $(DRC_SUMMARY)/windows_$$level.csv $(foreach known,$(DRC_KNOWN),--known $(known)) $$draws \
	    | tee $(DRC_SUMMARY)/$$level.txt || status=1; \
	done; \
	test $$status -eq 0

# ===========================================================================
# Bad inputs
# ===========================================================================

# The summary must refuse a copy of a tile draw whose report counts one
# marker, a copy that lacks one of its window files, a file of known windows
# with a row cut short and one written by another KLayout version.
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
	$(DRC_PYTHON) scripts/drc_draws.py --level rast_tile --windows $(DRC_NEGATIVE)/known.csv \
	  good=$(DRC_NEGATIVE_DRAW) > $(DRC_NEGATIVE)/known.txt
	sed '4s/,[0-9a-f]*$$/,12ab/' $(DRC_NEGATIVE)/known.csv > $(DRC_NEGATIVE)/short_row.csv
	sed 's/^# klayout .*/# klayout 0.0.0/' $(DRC_NEGATIVE)/known.csv > $(DRC_NEGATIVE)/other_version.csv
	for case in marker missing short_row other_version; do \
	  if [ -d $(DRC_NEGATIVE)/$$case ]; then input="bad=$(DRC_NEGATIVE)/$$case"; \
	  else input="--known $(DRC_NEGATIVE)/$$case.csv good=$(DRC_NEGATIVE_DRAW)"; fi; \
	  $(DRC_PYTHON) scripts/drc_draws.py --level rast_tile $$input > $(DRC_NEGATIVE)/$$case.txt; \
	  test $$? -eq 1 || { cat $(DRC_NEGATIVE)/$$case.txt; echo "drc-draws-negative: the summary passed the $$case case"; exit 1; }; \
	done
	grep -F 'FAULT seed bad: 1 markers' $(DRC_NEGATIVE)/marker.txt
	grep -E 'FAULT .*: 35 window files for 36 windows' $(DRC_NEGATIVE)/missing.txt
	grep -E 'FAULT .*short_row.csv:4: row not understood' $(DRC_NEGATIVE)/short_row.txt
	grep -E 'FAULT .*other_version.csv: written with KLayout 0.0.0' $(DRC_NEGATIVE)/other_version.txt
	echo "drc-draws-negative: PASS (the summary refused the two bad draws and the two bad files of known windows)"

# ===========================================================================
# Same layout in another build
# ===========================================================================
# The draws ran on one build; a clean build of the same commit writes its GDS
# at another time. 'make gds-same GDS_OTHER=OTHER/build' compares each level's
# final GDS with that build's, dates left out (scripts/gds_same.py).
GDS_OTHER ?=

.PHONY: gds-same gds-same-negative
gds-same:
	test -n "$(GDS_OTHER)" || { echo "gds-same: set GDS_OTHER to the other build folder"; exit 1; }
	status=0; \
	for level in tile top; do \
	  python3 scripts/gds_same.py build/$$level/final/rast_$$level.gds $(GDS_OTHER)/$$level/final/rast_$$level.gds || status=1; \
	done; \
	test $$status -eq 0

# The comparison must find a copy of the tile's GDS with one coordinate
# changed different, and refuse a copy cut short.
GDS_NEGATIVE := $(DRC_SUMMARY)/gds_negative
gds-same-negative:
	rm -rf $(GDS_NEGATIVE) && mkdir -p $(GDS_NEGATIVE)
	python3 -c "import sys; data = bytearray(open(sys.argv[1], 'rb').read()); offset = 0; \
	  exec('while data[offset + 2] != 0x10: offset += int.from_bytes(data[offset:offset + 2], \"big\")'); \
	  data[offset + 7] ^= 1; open(sys.argv[2], 'wb').write(data); open(sys.argv[3], 'wb').write(data[:len(data) // 2])" \
	  build/tile/final/rast_tile.gds $(GDS_NEGATIVE)/moved.gds $(GDS_NEGATIVE)/short.gds
	python3 scripts/gds_same.py build/tile/final/rast_tile.gds $(GDS_NEGATIVE)/moved.gds > $(GDS_NEGATIVE)/moved.txt; \
	  test $$? -eq 1 || { cat $(GDS_NEGATIVE)/moved.txt; echo "gds-same-negative: a moved shape passed"; exit 1; }
	python3 scripts/gds_same.py build/tile/final/rast_tile.gds $(GDS_NEGATIVE)/short.gds > $(GDS_NEGATIVE)/short.txt; \
	  test $$? -eq 2 || { cat $(GDS_NEGATIVE)/short.txt; echo "gds-same-negative: a cut stream passed"; exit 1; }
	cat $(GDS_NEGATIVE)/moved.txt $(GDS_NEGATIVE)/short.txt
	echo "gds-same-negative: PASS (a moved shape is different, a cut stream is refused)"
