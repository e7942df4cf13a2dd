# GDS of each level, merged from its final DEF and the cells' own layouts
PYTHON_EXE ?= python3
GDS_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
GDS_MERGE = $(PYTHON_EXE) flow/gds.py --map $(GDS_PLATFORM)/sg13g2.map \
	--layer-properties $(GDS_PLATFORM)/sg13g2.lyp
GDS_KIT_CELLS = $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	$(KIT)/sg13g2_sram/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds

# the partition's GDS from a DEF: $(call partition_gds,DEF,GDS,PICTURE)
partition_gds = $(GDS_MERGE) --level lpm_domain --def $(1) --lef $(LPM_DOMAIN_LEFS) \
	--gds $(GDS_KIT_CELLS) $(KIT)/sg13g2_sram/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds \
	--out $(2) --picture $(3)

.PHONY: lpm_domain-gds lpm_top-gds
lpm_domain-gds: build/lpm_domain/final.gds
lpm_top-gds: build/lpm_top/final.gds

build/lpm_domain/final.gds: build/lpm_domain/5_final.def flow/gds.py $(LPM_DOMAIN_LEFS) $(GDS_KIT_CELLS) \
	$(KIT)/sg13g2_sram/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds
	mkdir -p build/lpm_domain/reports
	$(call partition_gds,$<,$@,build/lpm_domain/reports/final.png) 2>&1 | tee build/lpm_domain/reports/gds.log

# The partition's instances take its own GDS, which must carry every pin of the abstract that
# the top was laid out with.
build/lpm_top/final.gds: build/lpm_top/5_final.def build/lpm_domain/final.gds flow/gds.py $(LPM_TOP_LEFS) \
	$(GDS_KIT_CELLS)
	mkdir -p build/lpm_top/reports
	$(GDS_MERGE) --level lpm_top --def $< --lef $(LPM_TOP_LEFS) \
	  --gds $(GDS_KIT_CELLS) build/lpm_domain/final.gds \
	  --out $@ --picture build/lpm_top/reports/final.png 2>&1 | tee build/lpm_top/reports/gds.log
