# cayenne_tile flow through placement, included by the top Makefile.
# Each stage reruns when the content of its inputs changes: a stage's .inputs file
# holds their checksums and is rewritten only when one of them differs.

TILE_BUILD ?= build/cayenne_tile
TILE_DESIGN_JSON ?= designs/cayenne_tile.json
TILE_RTL ?= $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TILE_DESIGN_JSON) 2>/dev/null)
TILE_COMMON := flow/common/platform.tcl flow/tile/settings.tcl
TILE_LOGS := $(TILE_BUILD)/logs

export TILE_BUILD
export TILE_RTL
export TMPDIR ?= /tmp

.PHONY: tile-synth tile-floorplan tile-pdn tile-place tile-check tile-check-bad tile-constraints-bad tile-early FORCE

tile-synth: $(TILE_BUILD)/1_synth.v
tile-floorplan: $(TILE_BUILD)/2_floorplan.odb
tile-pdn: $(TILE_BUILD)/3_pdn.odb
tile-place: $(TILE_BUILD)/4_place.odb

# Checksums of a stage's inputs
define tile_inputs
	@mkdir -p $(TILE_BUILD) $(TILE_LOGS)
	@test -n "$(strip $(TILE_RTL))" || { echo "no RTL: set TILE_RTL or write $(TILE_DESIGN_JSON)"; exit 1; }
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(TILE_BUILD)/synth.inputs: $(TILE_RTL) flow/tile/synth.tcl flow/common/platform.tcl FORCE
	$(tile_inputs)
$(TILE_BUILD)/floorplan.inputs: $(TILE_BUILD)/1_synth.v flow/tile/floorplan.tcl flow/common/scan.tcl sdc/cayenne_tile.sdc $(TILE_COMMON) FORCE
	$(tile_inputs)
$(TILE_BUILD)/pdn.inputs: $(TILE_BUILD)/2_floorplan.odb flow/tile/pdn.tcl $(TILE_COMMON) FORCE
	$(tile_inputs)
$(TILE_BUILD)/place.inputs: $(TILE_BUILD)/3_pdn.odb flow/tile/place.tcl flow/common/scan.tcl flow/common/checks.tcl sdc/cayenne_tile.sdc $(TILE_COMMON) FORCE
	$(tile_inputs)

# Stages
$(TILE_BUILD)/1_synth.v: $(TILE_BUILD)/synth.inputs
	yosys -c flow/tile/synth.tcl > $(TILE_LOGS)/1_synth.log 2>&1 || { tail -20 $(TILE_LOGS)/1_synth.log; exit 1; }
	@cat $(TILE_BUILD)/reports/synth_stat.txt

$(TILE_BUILD)/2_floorplan.odb: $(TILE_BUILD)/floorplan.inputs
	openroad -no_init -exit flow/tile/floorplan.tcl > $(TILE_LOGS)/2_floorplan.log 2>&1 || { tail -20 $(TILE_LOGS)/2_floorplan.log; exit 1; }
	@grep '^outline:' $(TILE_LOGS)/2_floorplan.log

$(TILE_BUILD)/3_pdn.odb: $(TILE_BUILD)/pdn.inputs
	openroad -no_init -exit flow/tile/pdn.tcl > $(TILE_LOGS)/3_pdn.log 2>&1 || { tail -20 $(TILE_LOGS)/3_pdn.log; exit 1; }

$(TILE_BUILD)/4_place.odb: $(TILE_BUILD)/place.inputs
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/tile/place.tcl > $(TILE_LOGS)/4_place.log 2>&1 || { tail -20 $(TILE_LOGS)/4_place.log; exit 1; }
	@if grep -E 'STA-03[0-9]+\].* not found' $(TILE_LOGS)/4_place.log; then echo "a constraint matches nothing"; exit 1; fi
	@head -2 $(TILE_BUILD)/reports/4_place_timing.txt

# Floorplan and scan targets on the placed tile
tile-check: $(TILE_BUILD)/4_place.odb
	CHECK_DB=$< openroad -no_init -exit scripts/check_floorplan.tcl

# The same check on a copy with ring_in_data[0] moved to the north edge must fail there
tile-check-bad: $(TILE_BUILD)/4_place.odb
	CHECK_SOURCE_DB=$< CHECK_DB=$(TILE_BUILD)/tests/wrong_edge.odb \
	  openroad -no_init -exit tests/cases/check_floorplan_wrong_edge.tcl > $(TILE_LOGS)/check_bad_build.log 2>&1
	! CHECK_DB=$(TILE_BUILD)/tests/wrong_edge.odb \
	  openroad -no_init -exit scripts/check_floorplan.tcl > $(TILE_LOGS)/check_bad.log 2>&1
	grep '^FAIL  pins/sides .*ring_in_data\[0\] on north' $(TILE_LOGS)/check_bad.log

# The flow's constraint checks on a deliberately bad copy of the constraints must fail
tile-constraints-bad: $(TILE_BUILD)/4_place.odb
	openroad -no_init -exit tests/cases/check_constraints_bad.tcl > $(TILE_LOGS)/constraints_bad.log 2>&1
	grep -q 'check_constraints stopped as expected' $(TILE_LOGS)/constraints_bad.log
	grep -E 'STA-03[0-9]+\].* not found' $(TILE_LOGS)/constraints_bad.log

# Constraints and taps of the placed tile
tile-early: $(TILE_BUILD)/4_place.odb
	signoff run signoff/cayenne_tile.toml --early $<

FORCE:
