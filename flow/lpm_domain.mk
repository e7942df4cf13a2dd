# partition layout, one database and DEF per stage under build/lpm_domain
LPM_DOMAIN_SDC = constraints/lpm_domain_func.sdc
LPM_DOMAIN_RUN = LEVEL=lpm_domain BUILD_DIR=build/lpm_domain SDC_FILE=$(LPM_DOMAIN_SDC) $(PNR)
LPM_DOMAIN_SETUP = flow/lpm_domain/settings.tcl flow/lpm_domain/load.tcl \
	$(LPM_DOMAIN_SDC) constraints/lpm_domain_common.sdc
LPM_DOMAIN_LEFS = $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	$(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef

FLOW_STAGES += lpm_domain-final lpm_domain-gds
FLOORPLAN_CHECKS += check-lpm_domain

.PHONY: lpm_domain-floorplan lpm_domain-place lpm_domain-cts lpm_domain-route lpm_domain-final \
	check-lpm_domain picture-lpm_domain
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
	flow/lpm_domain/anchors.tcl flow/scan.tcl $(LPM_DOMAIN_SETUP)

build/lpm_domain/2_place.odb build/lpm_domain/2_place.def &: $(STAMPS)/lpm_domain-place.sha
	$(LPM_DOMAIN_RUN) flow/lpm_domain/2_place.tcl 2>&1 | tee build/lpm_domain/reports/2_place.log

# clock tree, routing and the final database, each from the stage before, with the scripts that
# both levels share
$(STAMPS)/lpm_domain-cts.sha: build/lpm_domain/2_place.odb flow/cts.tcl $(LPM_DOMAIN_SETUP)

build/lpm_domain/3_cts.odb build/lpm_domain/3_cts.def &: $(STAMPS)/lpm_domain-cts.sha
	$(LPM_DOMAIN_RUN) flow/cts.tcl 2>&1 | tee build/lpm_domain/reports/3_cts.log

$(STAMPS)/lpm_domain-route.sha: build/lpm_domain/3_cts.odb flow/route.tcl $(LPM_DOMAIN_SETUP)

build/lpm_domain/4_route.odb build/lpm_domain/4_route.def &: $(STAMPS)/lpm_domain-route.sha
	$(LPM_DOMAIN_RUN) flow/route.tcl 2>&1 | tee build/lpm_domain/reports/4_route.log

$(STAMPS)/lpm_domain-eco.sha: build/lpm_domain/4_route.odb flow/eco.tcl $(LPM_DOMAIN_SETUP)

build/lpm_domain/4_eco.odb &: $(STAMPS)/lpm_domain-eco.sha
	ECO_IN=build/lpm_domain/4_route.odb ECO_OUT=build/lpm_domain/4_eco.odb \
	  $(LPM_DOMAIN_RUN) flow/eco.tcl 2>&1 | tee build/lpm_domain/reports/4_eco.log

$(STAMPS)/lpm_domain-final.sha: build/lpm_domain/4_eco.odb flow/final.tcl $(LPM_DOMAIN_SETUP)

build/lpm_domain/5_final.odb build/lpm_domain/5_final.def &: $(STAMPS)/lpm_domain-final.sha
	$(LPM_DOMAIN_RUN) flow/final.tcl 2>&1 | tee build/lpm_domain/reports/5_final.log

# floorplan and scan targets on the placed partition
check-lpm_domain: build/lpm_domain/2_place.odb
	SETTINGS=flow/lpm_domain/settings.tcl DESIGN=build/lpm_domain/2_place.odb \
	LIMITS=signoff/lpm_domain.limits.toml $(PNR) flow/check_floorplan.tcl

picture-lpm_domain: build/lpm_domain/2_place.def
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(LPM_DOMAIN_LEFS)" DEF_FILE=$< \
	PNG_FILE=build/lpm_domain/reports/2_place.png PICTURE_PIXELS=600 \
	openroad -no_init -exit flow/picture.tcl
