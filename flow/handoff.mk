# Hand-off views of both levels, included by the top Makefile after flow/top.mk.
# Every file is made from the final databases and sign-off's output folders named below,
# which are read and never rebuilt from here. Each stage reruns when the content of its
# inputs changes, as in the flow's own makefiles.

HANDOFF ?= build/handoff
HANDOFF_WORK ?= build/handoff_work
HANDOFF_TILE_LAYOUT ?= build/cayenne_tile
HANDOFF_TOP_LAYOUT ?= build/cayenne_top
HANDOFF_TILE_SIGNOFF ?= build/signoff/cayenne_tile
HANDOFF_TOP_SIGNOFF ?= build/signoff/cayenne_top
HANDOFF_SRAM_LIB ?= $(or $(SRAM_LIB),build/views/fakeregfile_64x64.lib)
HANDOFF_CORNERS := SS TT FF
HANDOFF_OPENROAD := QT_QPA_PLATFORM=offscreen openroad -no_init -exit
HANDOFF_LOGS := $(HANDOFF_WORK)/logs
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)

HANDOFF_TILE := $(HANDOFF)/cayenne_tile
HANDOFF_TOP := $(HANDOFF)/cayenne_top
HANDOFF_TILE_FILES := $(addprefix $(HANDOFF_TILE)/cayenne_tile,.gds .lef .v .lvs.v .spef $(HANDOFF_CORNERS:%=_%.lib))
HANDOFF_TOP_FILES := $(addprefix $(HANDOFF_TOP)/cayenne_top,.gds .lef .v .lvs.v .spef $(HANDOFF_CORNERS:%=_%.lib))
HANDOFF_SDC_DONE := $(HANDOFF_WORK)/cayenne_tile_sdc.done $(HANDOFF_WORK)/cayenne_top_sdc.done

# Stamps made by pattern rules stay, so that a stage reruns only when they change.
.SECONDARY: $(HANDOFF_CORNERS:%=$(HANDOFF_WORK)/cayenne_top_liberty_%.inputs) \
  $(HANDOFF_WORK)/cayenne_tile_sdc.inputs $(HANDOFF_WORK)/cayenne_top_sdc.inputs

.PHONY: handoff handoff-views handoff-scan-chains handoff-check handoff-check-bad handoff-manifest FORCE

# Checksums of a stage's inputs, of files read but not made here, and of settings
define handoff_inputs
	@mkdir -p $(dir $@) $(HANDOFF_LOGS)
	@{ sha256sum $(filter-out FORCE,$^) $(2); echo "$(1)"; } > $@.new || { rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# One tool run with its log and time; the target is removed when the run fails
define handoff_run
	@mkdir -p $(dir $@) $(HANDOFF_LOGS)
	@start=$$(date +%s); \
	{ $(2); } > $(HANDOFF_LOGS)/$(1).log 2>&1 || { tail -20 $(HANDOFF_LOGS)/$(1).log; rm -f $@; echo "handoff: $(1) failed"; exit 1; }; \
	echo "handoff: $(1) took $$(( $$(date +%s) - start )) s"
endef

# Every step runs even after a failure, so that one run lists every miss.
handoff:
	@start=$$(date +%s); status=0; \
	step() { local begin=$$(date +%s); $(MAKE) --no-print-directory $$1; local result=$$?; \
	  echo "handoff step: $$1 took $$(( $$(date +%s) - begin )) s, exit $$result"; return $$result; }; \
	step handoff-views || status=1; \
	step handoff-scan-chains || status=1; \
	step handoff-check || status=1; \
	step handoff-manifest || status=1; \
	echo "make handoff: $$([ $$status = 0 ] && echo PASS || echo FAIL), $$(( $$(date +%s) - start )) s"; \
	exit $$status

handoff-views: $(HANDOFF_TILE_FILES) $(HANDOFF_TOP_FILES) $(HANDOFF_SDC_DONE)

# Layouts read here: the checksums of both final databases and GDS of a level
$(HANDOFF_WORK)/%.layout: FORCE
	@test -f $(HANDOFF_$(LEVEL_$*)_LAYOUT)/final.odb -a -f $(HANDOFF_$(LEVEL_$*)_LAYOUT)/final.gds \
	  || { echo "no final database and GDS of $* in $(HANDOFF_$(LEVEL_$*)_LAYOUT)"; exit 1; }
	$(call handoff_inputs,,$(HANDOFF_$(LEVEL_$*)_LAYOUT)/final.odb $(HANDOFF_$(LEVEL_$*)_LAYOUT)/final.gds)
LEVEL_cayenne_tile := TILE
LEVEL_cayenne_top := TOP

# Checksums of the stages
$(HANDOFF_WORK)/%_netlist.inputs: $(HANDOFF_WORK)/%.layout flow/handoff/netlist.tcl flow/common/platform.tcl flow/common/extract.tcl FORCE
	$(call handoff_inputs)
$(HANDOFF_WORK)/cayenne_tile_abstract.inputs: $(HANDOFF_WORK)/cayenne_tile.layout flow/views/abstract.tcl flow/common/platform.tcl FORCE
	$(call handoff_inputs)
$(HANDOFF_WORK)/cayenne_top_abstract.inputs: $(HANDOFF_WORK)/cayenne_top.layout flow/handoff/top_abstract.tcl flow/common/platform.tcl FORCE
	$(call handoff_inputs)
$(HANDOFF_WORK)/cayenne_tile_liberty.inputs: $(HANDOFF_WORK)/cayenne_tile.layout flow/views/liberty.tcl flow/views/cayenne_tile_views.sdc \
  flow/views/input_slews.tcl flow/views/ocv.tcl sdc/cayenne_tile.sdc flow/common/platform.tcl flow/common/extract.tcl FORCE
	$(call handoff_inputs)
$(HANDOFF_WORK)/cayenne_top_liberty_%.inputs: $(HANDOFF_WORK)/cayenne_top.layout $(HANDOFF_TOP)/cayenne_top.spef $(HANDOFF_TILE)/cayenne_tile_%.lib \
  $(HANDOFF_SRAM_LIB) flow/handoff/liberty.tcl flow/handoff/cayenne_top_views.sdc flow/views/ocv.tcl sdc/cayenne_top.sdc \
  flow/common/platform.tcl FORCE
	$(call handoff_inputs)
$(HANDOFF_WORK)/%_sdc.inputs: $(HANDOFF_WORK)/%.layout signoff/%.toml sdc/%.sdc scripts/handoff/copy_sdc.py FORCE
	@test -f $(HANDOFF_$(LEVEL_$*)_SIGNOFF)/report.json || { echo "no sign-off report in $(HANDOFF_$(LEVEL_$*)_SIGNOFF): run make signoff first"; exit 1; }
	$(call handoff_inputs,,$(HANDOFF_$(LEVEL_$*)_SIGNOFF)/report.json $(wildcard $(HANDOFF_$(LEVEL_$*)_SIGNOFF)/timing/*/*/effective.sdc))
$(HANDOFF_WORK)/scan_chains.inputs: $(HANDOFF_TILE)/cayenne_tile.v $(HANDOFF_TOP)/cayenne_top.v FORCE
	@test -f scripts/handoff/scan_chains.py || { rm -rf $(HANDOFF)/scan_chains $(HANDOFF_WORK)/scan_chains.done; \
	  echo "handoff: scripts/handoff/scan_chains.py is missing, so no scan chain lists are made"; exit 1; }
	$(call handoff_inputs,,scripts/handoff/scan_chains.py)

# GDS: the final layouts, filled, the top's with the tile's own layout in every tile
$(HANDOFF_TILE)/cayenne_tile.gds: $(HANDOFF_WORK)/cayenne_tile.layout
	@mkdir -p $(dir $@)
	cp $(HANDOFF_TILE_LAYOUT)/final.gds $@.part && mv $@.part $@
$(HANDOFF_TOP)/cayenne_top.gds: $(HANDOFF_WORK)/cayenne_top.layout
	@mkdir -p $(dir $@)
	cp $(HANDOFF_TOP_LAYOUT)/final.gds $@.part && mv $@.part $@

# Abstracts
$(HANDOFF_TILE)/cayenne_tile.lef: $(HANDOFF_WORK)/cayenne_tile_abstract.inputs
	$(call handoff_run,cayenne_tile_abstract,VIEW_DB=$(HANDOFF_TILE_LAYOUT)/final.odb VIEW_OUT=$(HANDOFF_TILE) $(HANDOFF_OPENROAD) flow/views/abstract.tcl)
$(HANDOFF_TOP)/cayenne_top.lef: $(HANDOFF_WORK)/cayenne_top_abstract.inputs
	$(call handoff_run,cayenne_top_abstract,HANDOFF_DB=$(HANDOFF_TOP_LAYOUT)/final.odb HANDOFF_OUT=$@ $(HANDOFF_OPENROAD) flow/handoff/top_abstract.tcl)

# Netlists with and without the physical-only cells, and the SPEF, in one session a level
$(addprefix $(HANDOFF_TILE)/cayenne_tile,.v .lvs.v .spef) &: $(HANDOFF_WORK)/cayenne_tile_netlist.inputs
	$(call handoff_run,cayenne_tile_netlist,HANDOFF_NAME=cayenne_tile HANDOFF_DB=$(HANDOFF_TILE_LAYOUT)/final.odb \
	  HANDOFF_OUT=$(HANDOFF_TILE) $(HANDOFF_OPENROAD) flow/handoff/netlist.tcl)
$(addprefix $(HANDOFF_TOP)/cayenne_top,.v .lvs.v .spef) &: $(HANDOFF_WORK)/cayenne_top_netlist.inputs
	$(call handoff_run,cayenne_top_netlist,HANDOFF_NAME=cayenne_top HANDOFF_DB=$(HANDOFF_TOP_LAYOUT)/final.odb \
	  HANDOFF_OUT=$(HANDOFF_TOP) $(HANDOFF_OPENROAD) flow/handoff/netlist.tcl)

# Timing models, one corner a session. The tile's are made by the script that makes the
# top's views, and the top's read the tile's and the SPEF delivered here.
$(HANDOFF_TILE)/cayenne_tile_%.lib: $(HANDOFF_WORK)/cayenne_tile_liberty.inputs
	$(call handoff_run,cayenne_tile_liberty_$*,VIEW_DB=$(HANDOFF_TILE_LAYOUT)/final.odb VIEW_OUT=$(HANDOFF_WORK)/tile_views VIEW_CORNER=$* \
	  $(HANDOFF_OPENROAD) flow/views/liberty.tcl && cp $(HANDOFF_WORK)/tile_views/cayenne_tile_$*.lib $@)
$(HANDOFF_TOP)/cayenne_top_%.lib: $(HANDOFF_WORK)/cayenne_top_liberty_%.inputs
	$(call handoff_run,cayenne_top_liberty_$*,HANDOFF_CORNER=$* HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_DB=$(HANDOFF_TOP_LAYOUT)/final.odb \
	  HANDOFF_SPEF=$(HANDOFF_TOP)/cayenne_top.spef HANDOFF_MACRO_LIBS="$(HANDOFF_SRAM_LIB) $(HANDOFF_TILE)/cayenne_tile_$*.lib" \
	  HANDOFF_OUT=$@ $(HANDOFF_OPENROAD) flow/handoff/liberty.tcl)

# Constraints of every mode and corner, as sign-off read them
$(HANDOFF_WORK)/%_sdc.done: $(HANDOFF_WORK)/%_sdc.inputs
	$(call handoff_run,$*_sdc,python3 scripts/handoff/copy_sdc.py --config signoff/$*.toml --signoff $(HANDOFF_$(LEVEL_$*)_SIGNOFF) \
	  --layout $(HANDOFF_$(LEVEL_$*)_LAYOUT)/final.odb --corners $(HANDOFF_CORNERS) --out $(HANDOFF)/$*/sdc && touch $@)

# Scan chain cell lists, from the netlists without physical cells
handoff-scan-chains: $(HANDOFF_WORK)/scan_chains.done
$(HANDOFF_WORK)/scan_chains.done: $(HANDOFF_WORK)/scan_chains.inputs
	$(call handoff_run,scan_chains,rm -rf $(HANDOFF)/scan_chains && python3 scripts/handoff/scan_chains.py --top-netlist $(HANDOFF_TOP)/cayenne_top.v \
	  --tile-netlist $(HANDOFF_TILE)/cayenne_tile.v --out $(HANDOFF)/scan_chains && touch $@)

# Pins of each level's LEF, GDS and Liberty against its netlist and floorplan, and its SPEF and
# netlist against sign-off's, summary in checks.txt.
# A run that ends without its summary counts as failed.
HANDOFF_CHECK = $(HANDOFF_PYTHON) scripts/handoff/check_views.py --work $(HANDOFF_WORK)/check
handoff-check:
	@mkdir -p $(HANDOFF_LOGS); rm -f $(HANDOFF)/checks.txt; status=0; \
	$(HANDOFF_CHECK) --level cayenne_tile --netlist $(HANDOFF_TILE)/cayenne_tile.v --lef $(HANDOFF_TILE)/cayenne_tile.lef \
	  --gds $(HANDOFF_TILE)/cayenne_tile.gds --libs $(HANDOFF_CORNERS:%=$(HANDOFF_TILE)/cayenne_tile_%.lib) \
	  --spef $(HANDOFF_TILE)/cayenne_tile.spef --signoff $(HANDOFF_TILE_SIGNOFF) --summary $(HANDOFF)/checks.txt > $(HANDOFF_LOGS)/check_tile.log 2>&1 || status=1; \
	$(HANDOFF_CHECK) --level cayenne_top --netlist $(HANDOFF_TOP)/cayenne_top.v --lef $(HANDOFF_TOP)/cayenne_top.lef \
	  --gds $(HANDOFF_TOP)/cayenne_top.gds --libs $(HANDOFF_CORNERS:%=$(HANDOFF_TOP)/cayenne_top_%.lib) \
	  --spef $(HANDOFF_TOP)/cayenne_top.spef --signoff $(HANDOFF_TOP_SIGNOFF) --tile-gds $(HANDOFF_TILE)/cayenne_tile.gds --summary $(HANDOFF)/checks.txt \
	  > $(HANDOFF_LOGS)/check_top.log 2>&1 || status=1; \
	test -s $(HANDOFF)/checks.txt || echo "FAIL  handoff/checks  no summary, see $(HANDOFF_LOGS)/check_*.log" >> $(HANDOFF)/checks.txt; \
	cat $(HANDOFF)/checks.txt; \
	if [ $$status = 0 ] && ! grep -q '^FAIL' $(HANDOFF)/checks.txt; then echo "handoff checks: PASS"; else echo "handoff checks: FAIL"; exit 1; fi

# The same checks on broken copies of the views must fail, each for the reason planted
handoff-check-bad: $(HANDOFF_TILE_FILES) $(HANDOFF_TOP)/cayenne_top.v $(HANDOFF_TOP)/cayenne_top.lef $(HANDOFF_TOP)/cayenne_top.gds \
  $(HANDOFF_CORNERS:%=$(HANDOFF_TOP)/cayenne_top_%.lib)
	$(HANDOFF_PYTHON) scripts/handoff/check_bad.py --handoff $(HANDOFF) --work $(HANDOFF_WORK)/bad \
	  --tile-signoff $(HANDOFF_TILE_SIGNOFF) --top-signoff $(HANDOFF_TOP_SIGNOFF)

# Manifest of every file delivered, written last
handoff-manifest:
	python3 scripts/handoff/manifest.py --handoff $(HANDOFF) \
	  --layout cayenne_tile=$(HANDOFF_TILE_LAYOUT) --layout cayenne_top=$(HANDOFF_TOP_LAYOUT) \
	  --signoff cayenne_tile=$(HANDOFF_TILE_SIGNOFF) --signoff cayenne_top=$(HANDOFF_TOP_SIGNOFF)

FORCE:
