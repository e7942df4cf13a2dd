# layout checks beside sign-off, with their results under CHECKS_DIR
CHECKS_DIR ?= build/checks
CHECKS_PYTHON ?= python3
KLAYOUT_PYTHON ?= $(PYTHON_EXE)

SIGNOFF_IR = build/signoff
SUPPLY_POWER = VDD
SUPPLY_GROUND = VSS
SUPPLY_NETS = $(SUPPLY_POWER) $(SUPPLY_GROUND)
TECH_LEF = $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
KIT_LAYER_MAP = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
SRAM_LEF = $(KIT)/sg13g2_sram/lef

# the plan's split of the 2% drop at 1.25 times peak power on a 1.2 V supply, and the share of
# the DC limit
IR_SCALE = 1.25
IR_SUPPLY = 1.2
IR_SHARE_lpm_domain = 0.6
IR_SHARE_lpm_top = 1.35
CURRENT_FRACTION = 0.7

CHECK_DEF_lpm_domain ?= build/lpm_domain/5_final.def
CHECK_DEF_lpm_top ?= build/lpm_top/5_final.def
# the cells' own supply pins carry the current between the rails and the solver's nodes in them
CELL_LEF = $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
MACRO_LEFS_lpm_domain ?= $(SRAM_LEF)/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
	$(SRAM_LEF)/RM_IHPSG13_1P_256x32_c2_bm_bist.lef $(CELL_LEF)
MACRO_LEFS_lpm_top ?= $(SRAM_LEF)/RM_IHPSG13_1P_256x64_c2_bm_bist.lef build/lpm_top/abstract/lpm_domain.lef \
	$(CELL_LEF)

.PHONY: checks checks-faults check-ir-lpm_domain check-ir-lpm_top check-current-lpm_domain \
	check-current-lpm_top check-tm2 flat-timing flat-views-placed

checks: check-ir-lpm_domain check-ir-lpm_top check-current-lpm_domain check-current-lpm_top \
	check-tm2 flat-timing

# static IR per rail
IR_RUN = $(CHECKS_PYTHON) flow/checks/ir_drop.py --scale $(IR_SCALE) --supply $(IR_SUPPLY) \
	--power $(SUPPLY_POWER) --ground $(SUPPLY_GROUND)

check-ir-lpm_domain: $(SUPPLY_NETS:%=$(SIGNOFF_IR)/lpm_domain/ir/%.voltage.csv) signoff/lpm_domain.limits.toml
	@mkdir -p $(CHECKS_DIR)
	$(IR_RUN) --level lpm_domain --ir-dir $(SIGNOFF_IR)/lpm_domain/ir \
	  --limits signoff/lpm_domain.limits.toml --share $(IR_SHARE_lpm_domain) | tee $(CHECKS_DIR)/ir_lpm_domain.txt

check-ir-lpm_top: $(SUPPLY_NETS:%=$(SIGNOFF_IR)/lpm_top/ir/%.voltage.csv) signoff/lpm_top.limits.toml
	@mkdir -p $(CHECKS_DIR)
	$(IR_RUN) --level lpm_top --ir-dir $(SIGNOFF_IR)/lpm_top/ir \
	  --limits signoff/lpm_top.limits.toml --share $(IR_SHARE_lpm_top) | tee $(CHECKS_DIR)/ir_lpm_top.txt

# supply current density; widths and cuts come from the level's final DEF
CURRENT_RUN = $(CHECKS_PYTHON) flow/checks/current_density.py --scale $(IR_SCALE) \
	--fraction $(CURRENT_FRACTION) --nets $(SUPPLY_NETS) --tech-lef $(TECH_LEF)

check-current-lpm_domain: $(SUPPLY_NETS:%=$(SIGNOFF_IR)/lpm_domain/ir/%.current.csv) $(CHECK_DEF_lpm_domain)
	@mkdir -p $(CHECKS_DIR)
	$(CURRENT_RUN) --level lpm_domain --ir-dir $(SIGNOFF_IR)/lpm_domain/ir --def $(CHECK_DEF_lpm_domain) \
	  --macro-lefs $(MACRO_LEFS_lpm_domain) | tee $(CHECKS_DIR)/current_lpm_domain.txt

check-current-lpm_top: $(SUPPLY_NETS:%=$(SIGNOFF_IR)/lpm_top/ir/%.current.csv) $(CHECK_DEF_lpm_top)
	@mkdir -p $(CHECKS_DIR)
	$(CURRENT_RUN) --level lpm_top --ir-dir $(SIGNOFF_IR)/lpm_top/ir --def $(CHECK_DEF_lpm_top) \
	  --macro-lefs $(MACRO_LEFS_lpm_top) | tee $(CHECKS_DIR)/current_lpm_top.txt

# TopMetal2 wide spacing (TM2.bR) on the top's GDS; a DEF is read with TM2_LEFS
TM2_LAYOUT ?= build/lpm_top/final.gds
TM2_LEFS ?= $(TECH_LEF) $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	$(SRAM_LEF)/RM_IHPSG13_1P_256x64_c2_bm_bist.lef build/lpm_top/abstract/lpm_domain.lef

check-tm2: $(TM2_LAYOUT)
	@mkdir -p $(CHECKS_DIR)
	$(KLAYOUT_PYTHON) flow/checks/tm2_spacing.py $(TM2_LAYOUT) --map $(KIT_LAYER_MAP) \
	  $(if $(filter %.def,$(TM2_LAYOUT)),--lefs $(TM2_LEFS)) --markers $(CHECKS_DIR)/tm2_markers.txt \
	  | tee $(CHECKS_DIR)/tm2.txt

# Flat timing: the top's and the partition's netlists linked as one design, each level with its
# own SPEF. Every session runs even after one has failed, and the target then fails.
FLAT_MODES = func shift mbist
FLAT_CORNERS = slow fast
FLAT_TOP_NETLIST ?= build/lpm_top/5_final.v
FLAT_PARTITION_NETLIST ?= build/lpm_domain/5_final.v
FLAT_TOP_SPEF ?= build/lpm_top/5_final.spef
FLAT_PARTITION_SPEF ?= build/lpm_domain/5_final.spef
FLAT_CLOCKS ?= propagated
FLAT_INSTANCES ?= u_domain0 u_domain1 u_domain2 u_domain3
FLAT_INPUTS = $(FLAT_TOP_NETLIST) $(FLAT_PARTITION_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_PARTITION_SPEF)
FLAT_SESSIONS = $(foreach mode,$(FLAT_MODES),$(FLAT_CORNERS:%=flat-timing-$(mode)-%))

.PHONY: $(FLAT_SESSIONS)

# the inputs of a flat session, $(call flat_inputs,MODE,CORNER,REPORT_DIR)
flat_inputs = MODE=$(1) CORNER=$(2) REPORT_DIR=$(3) \
  TOP_NETLIST=$(FLAT_TOP_NETLIST) PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) \
  TOP_SPEF=$(FLAT_TOP_SPEF) PARTITION_SPEF=$(FLAT_PARTITION_SPEF) \
  PARTITION_INSTANCES="$(FLAT_INSTANCES)" CLOCKS=$(FLAT_CLOCKS)

# one flat session of a check script, with words of make or of the shell:
# $(call flat_check,SCRIPT,MODE,CORNER,ENVIRONMENT,LINES KEPT,LINES KEPT ON FAILURE,NAME)
define flat_check
log=$(CHECKS_DIR)/$(1)/$(2)-$(3).log; \
if $(call flat_inputs,$(2),$(3),$(CHECKS_DIR)/$(1)/$(2)-$(3)) $(4) \
  $(PNR) flow/checks/$(1).tcl > $$log 2>&1; then \
  grep $(5) $$log; \
else \
  grep $(6) $$log; echo "FAIL $(7) $(2) $(3) ($$log)"; false; \
fi
endef

flat_session = $(call flat_check,flat_timing,$(1),$(2),PENDING=signoff/pending,"^pass \|^open \|^FAIL \|^  ",\
  "^pass \|^open \|^FAIL \|^  \|^Error",flat timing)

$(FLAT_SESSIONS): flat-timing-%: $(FLAT_INPUTS) flow/checks/flat_timing.tcl flow/checks/flat_session.tcl flow/checks/annotation.tcl
	@mkdir -p $(CHECKS_DIR)/flat_timing
	@$(call flat_session,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)))

flat-timing: $(FLAT_INPUTS) flow/checks/flat_timing.tcl flow/checks/flat_session.tcl flow/checks/annotation.tcl
	@mkdir -p $(CHECKS_DIR)/flat_timing
	@failed=""; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    $(call flat_session,$$mode,$$corner) || failed="$$failed $$mode-$$corner"; \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL flat timing:$$failed"; exit 1; fi; \
	echo "pass flat timing: $(words $(FLAT_SESSIONS)) sessions"

# Port lateness: in the flat session of each mode and corner, how late the registers behind
# the partitions' inputs, the partitions' outputs and the top's inputs are clocked against the
# early arrival at the reference pin of the top's port budgets. The last lines give each
# group's largest lateness over the sessions that ran.
LATENESS_SESSIONS = $(foreach mode,$(FLAT_MODES),$(FLAT_CORNERS:%=port-lateness-$(mode)-%))

.PHONY: port-lateness $(LATENESS_SESSIONS)

lateness_session = $(call flat_check,port_lateness,$(1),$(2),,"^reference \|^lateness ",\
  "^FAIL \|^Error\|^\[ERROR",port lateness)

$(LATENESS_SESSIONS): port-lateness-%: $(FLAT_INPUTS) flow/checks/port_lateness.tcl flow/checks/flat_session.tcl
	@mkdir -p $(CHECKS_DIR)/port_lateness
	@$(call lateness_session,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)))

port-lateness: $(FLAT_INPUTS) flow/checks/port_lateness.tcl flow/checks/flat_session.tcl
	@mkdir -p $(CHECKS_DIR)/port_lateness
	@failed=""; logs=""; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    logs="$$logs $(CHECKS_DIR)/port_lateness/$$mode-$$corner.log"; \
	    $(call lateness_session,$$mode,$$corner) || failed="$$failed $$mode-$$corner"; \
	  done; \
	done; \
	cat $$logs | awk '$$1 == "lateness" { \
	    group = $$4; sub(/:$$/, "", group); \
	    if (!(group in largest)) order[++count] = group; \
	    if (!(group in largest) || $$5 > largest[group]) { largest[group] = $$5; where[group] = $$2 " " $$3 } } \
	  END { for (i = 1; i <= count; i++) \
	    printf "largest lateness %s: %.3f ns (%s)\n", order[i], largest[order[i]], where[order[i]] }' \
	  | tee $(CHECKS_DIR)/port_lateness/summary.txt; \
	if [ -n "$$failed" ]; then echo "FAIL port lateness:$$failed"; exit 1; fi; \
	echo "pass port lateness: $(words $(LATENESS_SESSIONS)) sessions"

# Before routing the flat timing can run on the placed databases, written out as netlists with
# SPEF estimated from the placement, and with FLAT_CLOCKS=ideal. The databases are named here
# and not as prerequisites, so that this target never starts the layout flow.
PLACED_lpm_domain ?= build/lpm_domain/2_place.odb
PLACED_lpm_top ?= build/lpm_top/2_place.odb
PLACED_LIBERTY_lpm_domain ?= $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
	$(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
PLACED_LIBERTY_lpm_top ?= $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
	build/lpm_top/abstract/lpm_domain_slow.lib

placed_views = DESIGN=$(PLACED_$(1)) EXTRA_LIBERTY="$(PLACED_LIBERTY_$(1))" \
	NETLIST=$(CHECKS_DIR)/placed/$(1).v SPEF=$(CHECKS_DIR)/placed/$(1).spef \
	$(PNR) flow/checks/placed_views.tcl > $(CHECKS_DIR)/placed/$(1).log 2>&1

flat-views-placed:
	@mkdir -p $(CHECKS_DIR)/placed
	$(call placed_views,lpm_domain)
	$(call placed_views,lpm_top)

# Each check is seen to pass on a good case and to fail with the expected message on a bad
# one: $(call check_fault,NAME,COMMAND,MESSAGE)
CHECK_CASES = tests/cases

define check_fault
	@log=$(CHECKS_DIR)/faults/$(1).log; \
	if $(2) > $$log 2>&1; then \
	  cat $$log; echo "FAIL faults/$(1): the check passed"; exit 1; \
	elif ! grep -q "$(3)" $$log; then \
	  cat $$log; echo "FAIL faults/$(1): failed without '$(3)'"; exit 1; \
	else \
	  grep -m 1 "$(3)" $$log; echo "pass faults/$(1) fails as it must"; \
	fi
endef

CASE_IR = $(IR_RUN) --level lpm_domain --limits signoff/lpm_domain.limits.toml --share $(IR_SHARE_lpm_domain)
CASE_CURRENT = $(CURRENT_RUN) --level sample --def $(CHECK_CASES)/current_hole/grid.def

checks-faults:
	@mkdir -p $(CHECKS_DIR)/faults
	$(CASE_IR) --ir-dir $(CHECK_CASES)/ir_good
	$(CASE_IR) --ir-dir $(CHECK_CASES)/ir_corner
	$(call check_fault,ir_over,$(CASE_IR) --ir-dir $(CHECK_CASES)/ir_over,1 of 2 rails over)
	$(call check_fault,ir_line,$(CASE_IR) --ir-dir $(CHECK_CASES)/ir_line,is no number)
	$(call check_fault,ir_column,$(CASE_IR) --ir-dir $(CHECK_CASES)/ir_column,unknown column)
	$(call check_fault,ir_missing,$(CASE_IR) --ir-dir $(CHECK_CASES)/ir_missing,No such file)
	$(call check_fault,ir_supply,$(CASE_IR) --ir-dir $(CHECK_CASES)/ir_supply,beyond the rail)
	$(call check_fault,ir_share,$(CASE_IR) --ir-dir $(CHECK_CASES)/ir_good --share 1.0,is not the share)
	$(CASE_CURRENT) --ir-dir $(CHECK_CASES)/current_good
	$(call check_fault,current_over,$(CASE_CURRENT) --ir-dir $(CHECK_CASES)/current_over,2 of 5 net)
	$(call check_fault,current_hole,$(CASE_CURRENT) --ir-dir $(CHECK_CASES)/current_hole,no wire on Metal5)
	$(CURRENT_RUN) --level sample --def $(CHECK_CASES)/current_via/grid.def --ir-dir $(CHECK_CASES)/current_via
	$(call check_fault,current_stray,$(CURRENT_RUN) --level sample --def $(CHECK_CASES)/current_via/grid.def \
	  --ir-dir $(CHECK_CASES)/current_stray,no TopVia1 via)
	$(KLAYOUT_PYTHON) flow/checks/tm2_sample.py $(KIT_LAYER_MAP) $(CHECKS_DIR)/faults/tm2_sample.gds
	$(call check_fault,tm2,$(KLAYOUT_PYTHON) flow/checks/tm2_spacing.py $(CHECKS_DIR)/faults/tm2_sample.gds \
	  --map $(KIT_LAYER_MAP),2 places under 5 um)

# The floorplan check on a top of four small partitions and on a partition of three columns
# and a root. Each good case passes every item, each bad case fails the one measure that it
# breaks, and a listed failure is open and passes, except a lock without the aspect-ratio
# goal, which fails even where the item is listed. A case reads the top's lock unless it names
# limits of its own in the case folder: $(call floorplan_case,SETTINGS,DEF,PENDING[,LIMITS])
CASE_FLOORPLAN_LEFS = $(TECH_LEF) $(CELL_LEF) $(CHECK_CASES)/floorplan/partition.lef $(CHECK_CASES)/floorplan/macros.lef

floorplan_case = LEVEL=floorplan_case SETTINGS=$(CHECK_CASES)/floorplan/$(1) DESIGN=$(CHECK_CASES)/floorplan/$(2) \
	PENDING=$(3) LIMITS=$(if $(4),$(CHECK_CASES)/floorplan/$(4),signoff/lpm_top.limits.toml) \
	LEF_FILES="$(CASE_FLOORPLAN_LEFS)" $(PNR) flow/check_floorplan.tcl
domain_case = $(call floorplan_case,domain.tcl,$(1),/dev/null,domain.toml)

# The spare items on the domain case with a cluster that the flow places, written as a database
# into CHECKS_DIR, and with that cluster moved out of reach: $(call spares_case,NAME[,FAULT])
spares_case = LEF_FILES="$(CASE_FLOORPLAN_LEFS)" SETTINGS=$(CHECK_CASES)/floorplan/domain_spares.tcl \
	DEF=$(CHECK_CASES)/floorplan/domain.def DATABASE=$(CHECKS_DIR)/faults/$(1).odb $(if $(2),FAULT=$(2)) \
	$(PNR) $(CHECK_CASES)/floorplan/spares.tcl > $(CHECKS_DIR)/faults/$(1)_place.log 2>&1 \
	&& LEVEL=floorplan_case SETTINGS=$(CHECK_CASES)/floorplan/domain_spares.tcl DESIGN=$(CHECKS_DIR)/faults/$(1).odb \
	PENDING=/dev/null LIMITS=$(CHECK_CASES)/floorplan/domain.toml $(PNR) flow/check_floorplan.tcl

checks-faults: checks-faults-floorplan

.PHONY: checks-faults-floorplan
checks-faults-floorplan:
	@mkdir -p $(CHECKS_DIR)/faults
	$(call floorplan_case,settings.tcl,good.def,/dev/null)
	$(call check_fault,floorplan_wide,$(call floorplan_case,wide.tcl,wide.def,/dev/null),FAIL aspect_ratio)
	$(call check_fault,floorplan_channel,$(call floorplan_case,settings.tcl,channel.def,/dev/null),FAIL partition_channel)
	$(call check_fault,floorplan_outline,$(call floorplan_case,settings.tcl,outline.def,/dev/null),FAIL outline)
	@log=$(CHECKS_DIR)/faults/floorplan_listed.log; \
	if $(call floorplan_case,wide.tcl,wide.def,$(CHECK_CASES)/floorplan/pending) > $$log 2>&1 \
	  && grep "^open aspect_ratio" $$log; then \
	  echo "pass faults/floorplan_listed is open, as listed"; \
	else \
	  cat $$log; echo "FAIL faults/floorplan_listed: not open"; exit 1; \
	fi
	$(call check_fault,floorplan_goal,\
	  $(call floorplan_case,settings.tcl,good.def,$(CHECK_CASES)/floorplan/pending,nogoal.toml),FAIL aspect_ratio.*no die_aspect)
	$(call domain_case,domain.def)
	$(call check_fault,floorplan_turned,$(call domain_case,domain_turned.def),FAIL macro_orientation)
	$(call check_fault,floorplan_symmetry,$(call domain_case,domain_symmetry.def),FAIL macro_symmetry)
	$(call check_fault,floorplan_order,$(call domain_case,domain_order.def),FAIL macro_columns)
	$(call check_fault,floorplan_sparse,$(call domain_case,domain_sparse.def),FAIL utilization)
	$(call check_fault,floorplan_stray,$(call domain_case,domain_stray.def),FAIL keep_out_cells)
	$(call check_fault,floorplan_unturned,$(call domain_case,domain_unturned.def),FAIL keep_out_blockages)
	$(call spares_case,spares)
	$(call check_fault,floorplan_spares_far,$(call spares_case,spares_far,far),FAIL spare_reach)
