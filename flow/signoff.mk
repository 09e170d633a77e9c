# Sign-off of both levels and the project's own checks, included by the top Makefile.
# Each own check prints PASS or FAIL with its figure and leaves a one-line summary in
# build/own/CHECK.txt. OWN_STAGE=placed runs them on the placed databases instead of the
# final layout, with estimated parasitics, and every summary then says so.

OWN_OUT ?= build/own
OWN_STAGE ?= final
OWN_BAD ?= build/own_bad
OWN_CHECKS := flat_timing clock_skew clock_slew vt_share utilization scan_shift mbist_gates scan_false_paths
OWN_OPENROAD := QT_QPA_PLATFORM=offscreen openroad -no_init -exit
SIGNOFF_TILE_OUT ?= build/signoff/cayenne_tile
SIGNOFF_TOP_OUT ?= build/signoff/cayenne_top
TOP_FINAL ?= build/cayenne_top/final.gds

export OWN_OUT OWN_STAGE THREADS

.PHONY: own-checks own-placed-views own-bad signoff $(addprefix own-,$(OWN_CHECKS))

# Commands of the own checks
OWN_RUN_flat_timing := scripts/own/flat.sh flat_timing
OWN_RUN_clock_skew := scripts/own/flat.sh clock_skew
OWN_RUN_clock_slew := scripts/own/flat.sh clock_slew
OWN_RUN_vt_share := $(OWN_OPENROAD) scripts/own/vt_share.tcl
OWN_RUN_utilization := $(OWN_OPENROAD) scripts/own/utilization.tcl
OWN_RUN_scan_shift := scripts/own/scan_shift.sh
OWN_RUN_mbist_gates := scripts/own/mbist_gates.sh
OWN_RUN_scan_false_paths := scripts/own/scan_false_paths.sh \
  $(if $(filter placed,$(OWN_STAGE)),--tile $(OWN_OUT)/placed/cayenne_tile.v --top $(OWN_OUT)/placed/cayenne_top.v)

# Every check runs even when an earlier one fails, and the target fails if any did. A check
# that ends without writing its summary counts as failed.
own-checks: $(if $(filter placed,$(OWN_STAGE)),own-placed-views)
	@mkdir -p $(OWN_OUT); failed=0; \
	$(foreach check,$(OWN_CHECKS), \
	  rm -f $(OWN_OUT)/$(check).txt; \
	  $(OWN_RUN_$(check)) > $(OWN_OUT)/$(check).log 2>&1 || failed=1; \
	  test -s $(OWN_OUT)/$(check).txt || { echo "$(check): FAIL no summary, see $(OWN_OUT)/$(check).log" > $(OWN_OUT)/$(check).txt; failed=1; }; \
	  cat $(OWN_OUT)/$(check).txt;) \
	if [ $$failed = 0 ] && ! grep -q ': FAIL' $(addprefix $(OWN_OUT)/,$(addsuffix .txt,$(OWN_CHECKS))); then \
	  echo "own checks: PASS ($(OWN_STAGE))"; \
	else \
	  echo "own checks: FAIL ($(OWN_STAGE))"; exit 1; \
	fi

$(addprefix own-,$(OWN_CHECKS)): own-%:
	$(OWN_RUN_$*)

# Netlists and estimated parasitics of the placed levels, for OWN_STAGE=placed
own-placed-views:
	@mkdir -p $(OWN_OUT)/placed
	VIEW_DB=$${OWN_TILE_DB:-build/cayenne_tile/4_place.odb} VIEW_NAME=cayenne_tile VIEW_OUT=$(OWN_OUT)/placed \
	  $(OWN_OPENROAD) scripts/own/placed_views.tcl > $(OWN_OUT)/placed/cayenne_tile.log 2>&1 \
	  || { tail -3 $(OWN_OUT)/placed/cayenne_tile.log; exit 1; }
	VIEW_DB=$${OWN_TOP_DB:-build/cayenne_top/4_place.odb} VIEW_NAME=cayenne_top VIEW_OUT=$(OWN_OUT)/placed \
	  $(OWN_OPENROAD) scripts/own/placed_views.tcl > $(OWN_OUT)/placed/cayenne_top.log 2>&1 \
	  || { tail -3 $(OWN_OUT)/placed/cayenne_top.log; exit 1; }

# Every own check on a bad input must fail, and for the reason planted
own-bad:
	bash tests/cases/own/run.sh $(OWN_BAD)

# Full sign-off: both levels rebuilt to GDS (the top from the tile's final views), signoff on
# each, then the own checks on the final layout and the hand-off views. The tile's sign-off runs beside the top's
# stages, which need only the tile's final database. Each step runs even after a failure,
# so that one run lists every miss, and the target fails unless every verdict is a pass.
signoff:
	@mkdir -p $(OWN_OUT); \
	start=$$(date +%s); status=0; \
	step() { local begin=$$(date +%s); "$$@"; local result=$$?; \
	  echo "signoff step: $$* took $$(( $$(date +%s) - begin )) s, exit $$result"; return $$result; }; \
	step $(MAKE) --no-print-directory tile-final || status=1; \
	{ step signoff run signoff/cayenne_tile.toml -j $(THREADS) --out $(SIGNOFF_TILE_OUT) > $(OWN_OUT)/signoff_tile.log 2>&1; } & \
	tile_signoff=$$!; \
	step $(MAKE) --no-print-directory $(TOP_FINAL) TILE_VIEW_DB=$(TILE_BUILD)/final.odb || status=1; \
	wait $$tile_signoff; cat $(OWN_OUT)/signoff_tile.log; \
	grep -q '^SIGNOFF PASS' $(OWN_OUT)/signoff_tile.log || status=1; \
	step signoff run signoff/cayenne_top.toml -j $(THREADS) --out $(SIGNOFF_TOP_OUT) | tee $(OWN_OUT)/signoff_top.log; \
	grep -q '^SIGNOFF PASS' $(OWN_OUT)/signoff_top.log || status=1; \
	step $(MAKE) --no-print-directory own-checks OWN_STAGE=final || status=1; \
	step $(MAKE) --no-print-directory handoff || status=1; \
	echo "tile: $$(grep '^SIGNOFF' $(OWN_OUT)/signoff_tile.log || echo 'no verdict')"; \
	echo "top:  $$(grep '^SIGNOFF' $(OWN_OUT)/signoff_top.log || echo 'no verdict')"; \
	echo "make signoff: $$([ $$status = 0 ] && echo PASS || echo FAIL), wall time $$(( ($$(date +%s) - start) / 60 )) min"; \
	exit $$status
