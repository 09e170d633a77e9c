# cayenne_tile back end: clock tree, routing, fill and GDS, then sign-off.
# Included by the top Makefile after flow/tile.mk, whose checksum stamps it reuses.

TILE_BACKEND_COMMON := flow/common/platform.tcl flow/tile/settings.tcl sdc/cayenne_tile.sdc

.PHONY: tile-cts tile-groute tile-route tile-eco tile-final tile-signoff

tile-cts: $(TILE_BUILD)/5_cts.odb
tile-groute: $(TILE_BUILD)/6_groute.odb
tile-route: $(TILE_BUILD)/7_route.odb
tile-eco: $(TILE_BUILD)/7_eco.odb
tile-final: $(TILE_BUILD)/final.gds

# Checksums of a stage's inputs
$(TILE_BUILD)/cts.inputs: $(TILE_BUILD)/4_place.odb flow/tile/cts.tcl $(TILE_BACKEND_COMMON) FORCE
	$(tile_inputs)
$(TILE_BUILD)/groute.inputs: $(TILE_BUILD)/5_cts.odb flow/tile/route.tcl $(TILE_BACKEND_COMMON) FORCE
	$(tile_inputs)
$(TILE_BUILD)/route.inputs: $(TILE_BUILD)/6_groute.odb flow/tile/route.tcl $(TILE_BACKEND_COMMON) FORCE
	$(tile_inputs)
$(TILE_BUILD)/eco.inputs: $(TILE_BUILD)/7_route.odb flow/tile/eco.tcl flow/common/eco.tcl flow/common/eco_rounds.tcl flow/common/extract.tcl $(TILE_BACKEND_COMMON) FORCE
	$(tile_inputs)
$(TILE_BUILD)/finish.inputs: $(TILE_BUILD)/7_eco.odb flow/tile/finish.tcl flow/common/stream.py $(TILE_BACKEND_COMMON) FORCE
	$(tile_inputs)

# Stages
$(TILE_BUILD)/5_cts.odb: $(TILE_BUILD)/cts.inputs
	openroad -no_init -exit flow/tile/cts.tcl > $(TILE_LOGS)/5_cts.log 2>&1 || { tail -20 $(TILE_LOGS)/5_cts.log; exit 1; }
	@head -3 $(TILE_BUILD)/reports/5_cts_timing.txt
	@cat $(TILE_BUILD)/reports/5_cts_clock.txt

$(TILE_BUILD)/6_groute.odb: $(TILE_BUILD)/groute.inputs
	TILE_ROUTE_STEP=global openroad -no_init -exit flow/tile/route.tcl > $(TILE_LOGS)/6_groute.log 2>&1 || { tail -20 $(TILE_LOGS)/6_groute.log; exit 1; }
	@head -3 $(TILE_BUILD)/reports/6_groute_timing.txt

$(TILE_BUILD)/7_route.odb: $(TILE_BUILD)/route.inputs
	TILE_ROUTE_STEP=detailed openroad -no_init -exit flow/tile/route.tcl > $(TILE_LOGS)/7_route.log 2>&1 || { tail -20 $(TILE_LOGS)/7_route.log; exit 1; }
	@grep 'Number of violations' $(TILE_LOGS)/7_route.log | tail -1

# Repair on the routed database's extracted parasitics, then incremental routing
$(TILE_BUILD)/7_eco.odb: $(TILE_BUILD)/eco.inputs
	openroad -no_init -exit flow/tile/eco.tcl > $(TILE_LOGS)/7_eco.log 2>&1 || { tail -20 $(TILE_LOGS)/7_eco.log; exit 1; }
	@cat $(TILE_BUILD)/reports/7_eco_timing.txt

# finish.tcl writes final.odb, final.def and final.gds in one session.
$(TILE_BUILD)/final.odb: $(TILE_BUILD)/finish.inputs
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/tile/finish.tcl > $(TILE_LOGS)/8_finish.log 2>&1 || { tail -20 $(TILE_LOGS)/8_finish.log; exit 1; }
	@grep '^stream:' $(TILE_LOGS)/8_finish.log
$(TILE_BUILD)/final.gds: $(TILE_BUILD)/final.odb
	@test $@ -nt $< || { echo "$@ is older than $<"; exit 1; }

# Full sign-off run of the tile
tile-signoff: $(TILE_BUILD)/final.gds
	signoff run signoff/cayenne_tile.toml -j $(THREADS) --out build/signoff/cayenne_tile
