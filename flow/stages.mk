# Rules that both levels share: clock tree, routing, the final database, the floorplan check
# and the picture. $(call level_stages,LEVEL,PREFIX) reads PREFIX_RUN, PREFIX_SETUP and
# PREFIX_LEFS; each level writes its own hold ECO, which ends in build/LEVEL/4_eco.odb.
define level_stages
$$(STAMPS)/$(1)-cts.sha: build/$(1)/2_place.odb flow/cts.tcl $$($(2)_SETUP)

build/$(1)/3_cts.odb build/$(1)/3_cts.def &: $$(STAMPS)/$(1)-cts.sha
	$$($(2)_RUN) flow/cts.tcl 2>&1 | tee build/$(1)/reports/3_cts.log

$$(STAMPS)/$(1)-route.sha: build/$(1)/3_cts.odb flow/route.tcl flow/decaps.tcl flow/decap_capacitance.py \
	$$($(2)_SETUP)

build/$(1)/4_route.odb build/$(1)/4_route.def &: $$(STAMPS)/$(1)-route.sha
	$$($(2)_RUN) flow/route.tcl 2>&1 | tee build/$(1)/reports/4_route.log

$$(STAMPS)/$(1)-final.sha: build/$(1)/4_eco.odb flow/final.tcl flow/spares.tcl $$($(2)_SETUP)

build/$(1)/5_final.odb build/$(1)/5_final.def build/$(1)/5_final.spef build/$(1)/5_final.v &: $$(STAMPS)/$(1)-final.sha
	$$($(2)_RUN) flow/final.tcl 2>&1 | tee build/$(1)/reports/5_final.log

# floorplan and scan targets on the placed database, each failing unless signoff/pending lists it
check-$(1): build/$(1)/2_place.odb
	LEVEL=$(1) SETTINGS=flow/$(1)/settings.tcl DESIGN=build/$(1)/2_place.odb \
	LIMITS=signoff/$(1).limits.toml PENDING=signoff/pending $$(PNR) flow/check_floorplan.tcl

# the global route's overflow at the route stage, drawn over the macros
congestion-$(1): build/$(1)/4_route.def
	python3 flow/congestion_map.py build/$(1)/reports/4_route_congestion.rpt $$< \
	  build/$(1)/reports/4_route_congestion.png --lefs $$(filter %.lef,$$($(2)_LEFS))

# the final layout's cells, with the decaps and the spare clusters in their own colours
cells-$(1): build/$(1)/5_final.def
	python3 flow/cell_map.py $$< build/$(1)/reports/5_final_cells.png --lefs $$(filter %.lef,$$($(2)_LEFS))

picture-$(1): build/$(1)/5_final.def
	QT_QPA_PLATFORM=offscreen LEF_FILES="$$($(2)_LEFS)" DEF_FILE=$$< \
	PNG_FILE=build/$(1)/reports/5_final.png PICTURE_PIXELS=600 \
	openroad -no_init -exit flow/picture.tcl
endef
