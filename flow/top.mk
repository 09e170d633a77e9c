# cayenne_top flow through placement and the early IR run, included by the top Makefile.
# Each stage reruns when the content of its inputs changes: a stage's .inputs file
# holds their checksums and is rewritten only when one of them differs.

TOP_BUILD ?= build/cayenne_top
TOP_DESIGN_JSON ?= designs/cayenne_top.json
TOP_RTL ?= $(shell python3 -c 'import json,sys; print(" ".join(f for f in json.load(open(sys.argv[1]))["files"] if f.startswith("rtl/")))' $(TOP_DESIGN_JSON) 2>/dev/null)
TOP_COMMON := flow/common/platform.tcl flow/top/settings.tcl flow/top/views.tcl flow/top/reroute.tcl
TOP_LOGS := $(TOP_BUILD)/logs
TOP_THREADS ?= 4
TOP_OPENROAD := QT_QPA_PLATFORM=offscreen openroad -no_init -threads $(TOP_THREADS) -exit

# Views of the blocks: the SRAM's timing without internal power, and the tile's abstract
# and timing models from its final database (set TILE_VIEW_DB for another one).
VIEWS ?= build/views
KIT_DIR ?= /opt/orfs/flow/platforms/asap7
TILE_VIEW_DB ?= build/cayenne_tile/final.odb
SRAM_LEF := $(KIT_DIR)/lef/fakeregfile_64x64.lef
SRAM_LIB := $(VIEWS)/fakeregfile_64x64.lib
TILE_LEF := $(VIEWS)/cayenne_tile.lef
TILE_LIB_SS := $(VIEWS)/cayenne_tile_SS.lib
TILE_LIB_TT := $(VIEWS)/cayenne_tile_TT.lib
TILE_LIB_FF := $(VIEWS)/cayenne_tile_FF.lib
TILE_GDS ?= build/cayenne_tile/final.gds
VIEW_SCRIPTS := flow/common/platform.tcl flow/common/extract.tcl flow/views/ocv.tcl flow/views/cayenne_tile_views.sdc flow/views/input_slews.tcl sdc/cayenne_tile.sdc

export TOP_BUILD TOP_RTL SRAM_LEF SRAM_LIB TILE_LEF TILE_LIB_SS TILE_LIB_TT TILE_LIB_FF TILE_GDS
export TMPDIR ?= /tmp

.PHONY: top-views views-abstract-bad top-synth top-floorplan top-pdn top-place top-ir top-ir-sources top-cts top-groute top-route top-clock top-eco top-flat top-final \
  top-early sram-lib FORCE

sram-lib: $(SRAM_LIB)
top-views: $(TILE_LEF) $(TILE_LIB_SS) $(TILE_LIB_TT) $(TILE_LIB_FF) $(SRAM_LIB)

# The abstract script's own checks on bad copies of the tile's database
views-abstract-bad:
	@test -f $(TILE_VIEW_DB) || { echo "no tile database at $(TILE_VIEW_DB): run make tile-final first"; exit 1; }
	scripts/views/abstract_bad.sh $(TILE_VIEW_DB) $(VIEWS)/abstract_bad
top-synth: $(TOP_BUILD)/1_synth.v
top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-pdn: $(TOP_BUILD)/3_pdn.odb
top-place: $(TOP_BUILD)/4_place.odb
top-ir: $(TOP_BUILD)/reports/5_ir.txt
top-cts: $(TOP_BUILD)/5_cts.odb
top-groute: $(TOP_BUILD)/6_groute.odb
top-route: $(TOP_BUILD)/7_route.odb
top-clock: $(TOP_BUILD)/7_clock.odb
top-eco: $(TOP_BUILD)/7_eco.odb
top-flat: $(TOP_BUILD)/7_flat.odb
top-final: $(TOP_BUILD)/final.gds

# Checksums of a stage's inputs, of files read but not made here, and of the settings
# that are not files
define top_inputs
	@mkdir -p $(dir $@) $(TOP_LOGS)
	@{ sha256sum $(filter-out FORCE,$^) $(2); echo "$(1)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(VIEWS)/sram.inputs: scripts/make_sram_lib.tcl $(KIT_DIR)/lib/NLDM/fakeregfile_64x64.lib FORCE
	$(call top_inputs)
# The tile's database is read, never rebuilt from here: its flow has its own targets.
$(VIEWS)/abstract.inputs: flow/views/abstract.tcl $(VIEW_SCRIPTS) FORCE
	@test -f $(TILE_VIEW_DB) || { echo "no tile database at $(TILE_VIEW_DB): run make tile-final first"; exit 1; }
	$(call top_inputs,,$(TILE_VIEW_DB))
$(VIEWS)/liberty.inputs: flow/views/liberty.tcl $(VIEW_SCRIPTS) FORCE
	@test -f $(TILE_VIEW_DB) || { echo "no tile database at $(TILE_VIEW_DB): run make tile-final first"; exit 1; }
	$(call top_inputs,,$(TILE_VIEW_DB))
$(TOP_BUILD)/synth.inputs: $(TOP_RTL) $(SRAM_LIB) flow/top/synth.tcl $(TOP_COMMON) FORCE
	@test -n "$(strip $(TOP_RTL))" || { echo "no RTL: set TOP_RTL or write $(TOP_DESIGN_JSON)"; exit 1; }
	$(call top_inputs,$(TOP_RTL))
$(TOP_BUILD)/floorplan.inputs: $(TOP_BUILD)/1_synth.v $(TILE_LEF) $(SRAM_LEF) flow/top/floorplan.tcl $(TOP_COMMON) FORCE
	$(call top_inputs)
$(TOP_BUILD)/pdn.inputs: $(TOP_BUILD)/2_floorplan.odb flow/top/pdn.tcl $(TOP_COMMON) FORCE
	$(call top_inputs)
$(TOP_BUILD)/place.inputs: $(TOP_BUILD)/3_pdn.odb $(SRAM_LIB) $(TILE_LIB_SS) sdc/cayenne_top.sdc flow/top/place.tcl \
  flow/common/scan.tcl flow/common/scan_top.tcl flow/common/checks.tcl flow/top/macro_loads.tcl $(TOP_COMMON) FORCE
	$(call top_inputs)
$(TOP_BUILD)/ir.inputs: $(TOP_BUILD)/4_place.odb $(SRAM_LIB) $(TILE_LIB_TT) sdc/cayenne_top.sdc flow/top/ir.tcl \
  flow/top/bumps.tcl $(TOP_COMMON) FORCE
	$(call top_inputs)
$(TOP_BUILD)/cts.inputs: $(TOP_BUILD)/4_place.odb $(SRAM_LIB) $(TILE_LIB_SS) $(TILE_LIB_TT) $(TILE_LIB_FF) \
  sdc/cayenne_top.sdc flow/top/cts.tcl flow/top/clock_balance.tcl $(TOP_COMMON) FORCE
	$(call top_inputs)
$(TOP_BUILD)/groute.inputs: $(TOP_BUILD)/5_cts.odb $(TILE_LIB_SS) $(TILE_LIB_FF) sdc/cayenne_top.sdc flow/top/groute.tcl \
  flow/top/clock_balance.tcl $(TOP_COMMON) FORCE
	$(call top_inputs)
$(TOP_BUILD)/route.inputs: $(TOP_BUILD)/6_groute.odb sdc/cayenne_top.sdc flow/top/route.tcl $(TOP_COMMON) FORCE
	$(call top_inputs)
$(TOP_BUILD)/clock.inputs: $(TOP_BUILD)/7_route.odb $(SRAM_LIB) $(TILE_LIB_SS) $(TILE_LIB_TT) $(TILE_LIB_FF) \
  sdc/cayenne_top.sdc flow/top/clock_eco.tcl flow/top/clock_balance.tcl flow/common/eco.tcl flow/common/extract.tcl \
  $(TOP_COMMON) FORCE
	$(call top_inputs)
$(TOP_BUILD)/eco.inputs: $(TOP_BUILD)/7_clock.odb $(SRAM_LIB) $(TILE_LIB_SS) $(TILE_LIB_TT) $(TILE_LIB_FF) \
  sdc/cayenne_top.sdc flow/top/eco.tcl flow/common/eco.tcl flow/common/eco_rounds.tcl flow/common/extract.tcl $(TOP_COMMON) FORCE
	$(call top_inputs)
# The tile's GDS is read, never rebuilt from here.
$(TOP_BUILD)/flat.inputs: $(TOP_BUILD)/7_eco.odb $(SRAM_LIB) sdc/cayenne_top.sdc sdc/cayenne_tile.sdc \
  flow/top/flat_eco.sh flow/top/flat_eco.tcl flow/top/flat_eco_sta.tcl flow/common/extract.tcl \
  scripts/own/flat_design.tcl scripts/own/liberty.tcl $(TOP_COMMON) FORCE
	$(call top_inputs,,$(TILE_VIEW_DB) $(VIEWS)/cayenne_tile_SS.spef $(VIEWS)/cayenne_tile_FF.spef)
$(TOP_BUILD)/finish.inputs: $(TOP_BUILD)/7_flat.odb $(TILE_LEF) flow/top/finish.tcl flow/common/stream.py $(TOP_COMMON) FORCE
	@test -f $(TILE_GDS) || { echo "no tile GDS at $(TILE_GDS): run make tile-final first"; exit 1; }
	$(call top_inputs,,$(TILE_GDS))

# Views
$(SRAM_LIB): $(VIEWS)/sram.inputs
	tclsh scripts/make_sram_lib.tcl $(KIT_DIR)/lib/NLDM/fakeregfile_64x64.lib $@

$(TILE_LEF): $(VIEWS)/abstract.inputs
	VIEW_DB=$(TILE_VIEW_DB) VIEW_OUT=$(VIEWS) $(TOP_OPENROAD) flow/views/abstract.tcl > $(VIEWS)/abstract.log 2>&1 \
	  || { tail -20 $(VIEWS)/abstract.log; rm -f $@; exit 1; }

# One session a corner, since a session with several gives every view the slow clock-to-output
$(VIEWS)/cayenne_tile_%.lib: $(VIEWS)/liberty.inputs
	VIEW_DB=$(TILE_VIEW_DB) VIEW_OUT=$(VIEWS) VIEW_CORNER=$* $(TOP_OPENROAD) flow/views/liberty.tcl \
	  > $(VIEWS)/liberty_$*.log 2>&1 || { tail -20 $(VIEWS)/liberty_$*.log; rm -f $@; exit 1; }

# Stages
$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/synth.inputs
	yosys -c flow/top/synth.tcl > $(TOP_LOGS)/1_synth.log 2>&1 || { tail -20 $(TOP_LOGS)/1_synth.log; rm -f $@; exit 1; }
	@cat $(TOP_BUILD)/reports/synth_cells.txt

$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/floorplan.inputs
	$(TOP_OPENROAD) flow/top/floorplan.tcl > $(TOP_LOGS)/2_floorplan.log 2>&1 || { tail -20 $(TOP_LOGS)/2_floorplan.log; rm -f $@; exit 1; }
	@head -9 $(TOP_BUILD)/reports/2_floorplan.txt

$(TOP_BUILD)/3_pdn.odb: $(TOP_BUILD)/pdn.inputs
	$(TOP_OPENROAD) flow/top/pdn.tcl > $(TOP_LOGS)/3_pdn.log 2>&1 || { tail -20 $(TOP_LOGS)/3_pdn.log; rm -f $@; exit 1; }

$(TOP_BUILD)/4_place.odb: $(TOP_BUILD)/place.inputs
	$(TOP_OPENROAD) flow/top/place.tcl > $(TOP_LOGS)/4_place.log 2>&1 || { tail -20 $(TOP_LOGS)/4_place.log; rm -f $@; exit 1; }
	@if grep -E 'STA-03[0-9]+\].* not found' $(TOP_LOGS)/4_place.log; then echo "a constraint matches nothing"; rm -f $@; exit 1; fi
	@head -3 $(TOP_BUILD)/reports/4_place_timing.txt

$(TOP_BUILD)/reports/5_ir.txt: $(TOP_BUILD)/ir.inputs
	$(TOP_OPENROAD) flow/top/ir.tcl > $(TOP_LOGS)/5_ir.log 2>&1 || { tail -20 $(TOP_LOGS)/5_ir.log; rm -f $@; exit 1; }
	@cat $@

$(TOP_BUILD)/5_cts.odb: $(TOP_BUILD)/cts.inputs
	$(TOP_OPENROAD) flow/top/cts.tcl > $(TOP_LOGS)/5_cts.log 2>&1 || { tail -20 $(TOP_LOGS)/5_cts.log; rm -f $@; exit 1; }
	@if grep -E 'STA-03[0-9]+\].* not found' $(TOP_LOGS)/5_cts.log; then echo "a constraint matches nothing"; rm -f $@; exit 1; fi
	@cat $(TOP_BUILD)/reports/5_cts_timing.txt | head -3

$(TOP_BUILD)/6_groute.odb: $(TOP_BUILD)/groute.inputs
	$(TOP_OPENROAD) flow/top/groute.tcl > $(TOP_LOGS)/6_groute.log 2>&1 || { tail -20 $(TOP_LOGS)/6_groute.log; rm -f $@; exit 1; }
	@head -3 $(TOP_BUILD)/reports/6_groute_timing.txt

$(TOP_BUILD)/7_route.odb: $(TOP_BUILD)/route.inputs
	$(TOP_OPENROAD) flow/top/route.tcl > $(TOP_LOGS)/7_route.log 2>&1 || { tail -20 $(TOP_LOGS)/7_route.log; rm -f $@; exit 1; }
	@grep 'Number of violations' $(TOP_LOGS)/7_route.log | tail -1

# Clock correction on the routed tree's extracted parasitics: tiles against the top's
# registers and early SRAM groups, routing only the changed nets
$(TOP_BUILD)/7_clock.odb: $(TOP_BUILD)/clock.inputs
	$(TOP_OPENROAD) flow/top/clock_eco.tcl > $(TOP_LOGS)/7_clock.log 2>&1 || { tail -20 $(TOP_LOGS)/7_clock.log; rm -f $@; exit 1; }
	@grep '^clock: ' $(TOP_LOGS)/7_clock.log

# Repair of slew, capacitance and hold on the routed database's extracted parasitics, then
# routing of the changed nets
$(TOP_BUILD)/7_eco.odb: $(TOP_BUILD)/eco.inputs
	$(TOP_OPENROAD) flow/top/eco.tcl > $(TOP_LOGS)/7_eco.log 2>&1 || { tail -20 $(TOP_LOGS)/7_eco.log; rm -f $@; exit 1; }
	@cat $(TOP_BUILD)/reports/7_eco_timing.txt | head -4

# Threshold swaps where flat timing, with the tiles' netlists, misses setup
$(TOP_BUILD)/7_flat.odb: $(TOP_BUILD)/flat.inputs
	TILE_DB=$(TILE_VIEW_DB) VIEWS=$(VIEWS) bash flow/top/flat_eco.sh > $(TOP_LOGS)/7_flat.log 2>&1 \
	  || { tail -20 $(TOP_LOGS)/7_flat.log; rm -f $@; exit 1; }
	@cat $(TOP_BUILD)/reports/7_flat.txt

# finish.tcl writes final.odb, final.def and final.gds in one session.
$(TOP_BUILD)/final.odb: $(TOP_BUILD)/finish.inputs
	TOP_FINISH_INPUT=7_flat.odb $(TOP_OPENROAD) flow/top/finish.tcl > $(TOP_LOGS)/8_finish.log 2>&1 \
	  || { tail -20 $(TOP_LOGS)/8_finish.log; rm -f $@; exit 1; }
	@grep '^stream:' $(TOP_LOGS)/8_finish.log
$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.odb
	@test $@ -nt $< || { echo "$@ is older than $<"; exit 1; }

# Bump feed points of the IR run, written into sign-off's configuration
top-ir-sources: $(TOP_BUILD)/3_pdn.odb
	$(TOP_OPENROAD) flow/top/ir_sources.tcl > $(TOP_LOGS)/ir_sources.log 2>&1 || { tail -20 $(TOP_LOGS)/ir_sources.log; exit 1; }
	@grep '^ir_sources:' $(TOP_LOGS)/ir_sources.log
	signoff validate signoff/cayenne_top.toml

# Constraints and taps of the placed top
top-early: $(TOP_BUILD)/4_place.odb
	signoff run signoff/cayenne_top.toml --early $<

FORCE:
