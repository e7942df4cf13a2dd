# partition layout, one database and DEF per stage under build/lpm_domain
LPM_DOMAIN_SDC = constraints/lpm_domain_func.sdc
LPM_DOMAIN_RUN = LEVEL=lpm_domain BUILD_DIR=build/lpm_domain SDC_FILE=$(LPM_DOMAIN_SDC) $(PNR)
LPM_DOMAIN_SETUP = flow/lpm_domain/settings.tcl flow/stages.tcl flow/lpm_domain/load.tcl \
	$(LPM_DOMAIN_SDC) constraints/lpm_domain_common.sdc
LPM_DOMAIN_LEFS = $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	$(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef

FLOW_STAGES += lpm_domain-final lpm_domain-gds
FLOORPLAN_CHECKS += check-lpm_domain

.PHONY: lpm_domain-floorplan lpm_domain-place lpm_domain-cts lpm_domain-route lpm_domain-final \
	check-lpm_domain picture-lpm_domain congestion-lpm_domain cells-lpm_domain
lpm_domain-floorplan: build/lpm_domain/1_floorplan.odb
lpm_domain-place: build/lpm_domain/2_place.odb
lpm_domain-cts: build/lpm_domain/3_cts.odb
lpm_domain-route: build/lpm_domain/4_route.odb
lpm_domain-final: build/lpm_domain/5_final.odb

# floorplan: size, macros, pins, scan flops and grid
$(STAMPS)/lpm_domain-floorplan.sha: build/lpm_domain/synth.v flow/lpm_domain/1_floorplan.tcl \
	flow/lpm_domain/pins.tcl flow/lpm_domain/power.tcl flow/scan.tcl $(LPM_DOMAIN_SETUP)

build/lpm_domain/1_floorplan.odb build/lpm_domain/1_floorplan.def &: $(STAMPS)/lpm_domain-floorplan.sha
	mkdir -p build/lpm_domain/reports
	$(LPM_DOMAIN_RUN) flow/lpm_domain/1_floorplan.tcl 2>&1 | tee build/lpm_domain/reports/1_floorplan.log

# placement: scan chains by location, port buffers, repair at the slow corner
$(STAMPS)/lpm_domain-place.sha: build/lpm_domain/1_floorplan.odb flow/lpm_domain/2_place.tcl \
	flow/lpm_domain/anchors.tcl flow/scan.tcl flow/spares.tcl $(LPM_DOMAIN_SETUP)

build/lpm_domain/2_place.odb build/lpm_domain/2_place.def &: $(STAMPS)/lpm_domain-place.sha
	$(LPM_DOMAIN_RUN) flow/lpm_domain/2_place.tcl 2>&1 | tee build/lpm_domain/reports/2_place.log

# hold ECO on the routed database; the other stages are those of flow/stages.mk
# The flow's other stages time the service mode, where the scan enable is constant, so its
# tree is repaired in scan shift first (run lpm_domain-09), then hold and setup in service.
$(STAMPS)/lpm_domain-eco-shift.sha: build/lpm_domain/4_route.odb flow/eco.tcl flow/decaps.tcl \
	constraints/lpm_domain_shift.sdc $(LPM_DOMAIN_SETUP)

build/lpm_domain/4_eco_shift.odb &: $(STAMPS)/lpm_domain-eco-shift.sha
	ECO_IN=build/lpm_domain/4_route.odb ECO_OUT=$@ \
	  $(subst SDC_FILE=$(LPM_DOMAIN_SDC),SDC_FILE=constraints/lpm_domain_shift.sdc,$(LPM_DOMAIN_RUN)) \
	  flow/eco.tcl 2>&1 | tee build/lpm_domain/reports/4_eco_shift.log

$(STAMPS)/lpm_domain-eco.sha: build/lpm_domain/4_eco_shift.odb flow/eco.tcl flow/decaps.tcl $(LPM_DOMAIN_SETUP)

build/lpm_domain/4_eco.odb &: $(STAMPS)/lpm_domain-eco.sha
	ECO_IN=build/lpm_domain/4_eco_shift.odb ECO_OUT=build/lpm_domain/4_eco.odb \
	  $(LPM_DOMAIN_RUN) flow/eco.tcl 2>&1 | tee build/lpm_domain/reports/4_eco.log

$(eval $(call level_stages,lpm_domain,LPM_DOMAIN))
