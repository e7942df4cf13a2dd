SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := synth

LEVELS = lpm_domain lpm_top

# build/ is a link to a cache folder on a developer's machine and a plain folder in CI
BUILD_READY := $(shell mkdir -p "$$(readlink -f build)")

# Content stamps. build/stamps/NAME.sha is rewritten only when the content of its listed inputs
# changes, so a stage that depends on the stamp reruns on new content and never on new dates:
#   $(STAMPS)/lpm_domain-place.sha: build/lpm_domain/1_floorplan.odb flow/lpm_domain/2_place.tcl
#   build/lpm_domain/2_place.odb: $(STAMPS)/lpm_domain-place.sha
STAMPS = build/stamps

$(STAMPS)/%.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE

# a list from a design file, as words: $(call design_list,lpm_domain,files)
design_list = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))[sys.argv[2]]))' designs/$(1).json $(2))

KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIGNOFF_CORES ?= 4

include tools/tools.mk
include flow/stages.mk
-include flow/lpm_domain.mk
-include flow/lpm_top.mk
include flow/gds.mk
include tests/tests.mk
include tools/equiv.mk
include flow/checks.mk
include flow/antenna.mk
include flow/handoff.mk
include flow/metal_eco.mk

# synthesis
.PHONY: synth synth-lpm_domain synth-lpm_top
synth: synth-lpm_domain synth-lpm_top
synth-lpm_domain: build/lpm_domain/synth.v
synth-lpm_top: build/lpm_top/synth.v

LPM_DOMAIN_RTL := $(call design_list,lpm_domain,files)
LPM_TOP_RTL := $(call design_list,lpm_top,files)

$(STAMPS)/lpm_domain-synth.sha: tools/synth.tcl designs/lpm_domain.json $(LPM_DOMAIN_RTL) \
	constraints/lpm_domain_func.sdc constraints/lpm_domain_common.sdc
$(STAMPS)/lpm_top-synth.sha: tools/synth.tcl designs/lpm_top.json $(LPM_TOP_RTL) \
	constraints/lpm_top_func.sdc constraints/lpm_top_service.sdc constraints/lpm_top_common.sdc

build/lpm_domain/synth.v: $(STAMPS)/lpm_domain-synth.sha
	mkdir -p build/lpm_domain/reports
	$(SYNTH_RUN) lpm_domain build/lpm_domain $(SYNTH_THREADS) $(LPM_DOMAIN_RTL) 2>&1 | tee build/lpm_domain/reports/synth.log
	cat build/lpm_domain/reports/synth_summary.txt

build/lpm_top/synth.v: $(STAMPS)/lpm_top-synth.sha
	mkdir -p build/lpm_top/reports
	$(SYNTH_RUN) lpm_top build/lpm_top $(SYNTH_THREADS) $(LPM_TOP_RTL) 2>&1 | tee build/lpm_top/reports/synth.log
	cat build/lpm_top/reports/synth_summary.txt

# Each testbench runs once for every plusargs entry of its design file, from its file list, which
# names the kit's models under $PDK_ROOT. As in sign-off, a run passes when the simulator exits 0
# and the last line that the bench prints is BENCH PASS.
.PHONY: bench $(LEVELS:%=bench-%)
bench: $(LEVELS:%=bench-%)

$(LEVELS:%=bench-%): bench-%: designs/%.json tb/%_tb.f
	@mkdir -p build/$*/bench
	@period=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' designs/$*.json); \
	runs=$$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' designs/$*.json); \
	passed=0; failed=0; \
	while read -r args; do \
	  name=$$(tr -d '+' <<< "$$args" | tr ' ' ','); \
	  log=build/$*/bench/$$name.log; \
	  if $(SIM) -f tb/$*_tb.f --top $*_tb $$args +period_ns=$$period > $$log 2> $$log.err \
	    && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
	    echo "pass $* $$name"; passed=$$((passed + 1)); \
	  else \
	    echo "FAIL $* $$name ($$log)"; failed=$$((failed + 1)); \
	  fi; \
	done <<< "$$runs"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# protocol models, outside CI
.PHONY: model
model:
	bash model/check.sh build/model

# sign-off at both levels, from a clean checkout; the partition's run comes first, since the top's
# levels check reads it
.PHONY: signoff $(LEVELS:%=signoff-%)
signoff: $(LEVELS:%=signoff-%)
	$(MAKE) checks check-antenna tests

# SIGNOFF_RECORD=--record writes each run's figures to runs/signoff.csv, after a change that
# moves them, for the record check of the later runs
SIGNOFF_RECORD ?=

signoff-lpm_domain: build/lpm_domain/synth.v build/lpm_domain/5_final.def build/lpm_domain/final.gds
	signoff run -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) signoff/lpm_domain.toml

signoff-lpm_top: signoff-lpm_domain build/lpm_top/synth.v build/lpm_top/5_final.def build/lpm_top/final.gds \
	$(LPM_TOP_ABSTRACT)/lpm_domain_typ.lib
	signoff run -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) signoff/lpm_top.toml

# CI: the checks on the sources with coverage and mutants, both layout flows to GDS, the constraints
# and taps on each final layout, the floorplan targets, the routed layouts against the open list,
# the own checks on bad inputs, the netlist tests and flat timing
.PHONY: ci ci-function ci-flow ci-early ci-floorplan $(LEVELS:%=early-%)
ci: ci-function ci-flow ci-early ci-floorplan check-flow check-flow-faults checks-faults check-antenna-faults tests flat-timing

ci-function:
	signoff run -j $(SIGNOFF_CORES) signoff/lpm_domain.toml --only lock,design,bench,coverage,mutants
	signoff run -j $(SIGNOFF_CORES) signoff/lpm_top.toml --only lock,design,bench,coverage,mutants

# each level's layout include adds its furthest stage to FLOW_STAGES and its check to FLOORPLAN_CHECKS
ci-flow:
	@for level in $(LEVELS); do \
	  if [[ " $(FLOW_STAGES) " != *" $$level-"* ]]; then \
	    echo "no layout stage of $$level is listed in FLOW_STAGES" >&2; exit 1; \
	  fi; \
	done
	$(MAKE) $(FLOW_STAGES)

ci-early: $(LEVELS:%=early-%)

$(LEVELS:%=early-%): early-%: build/%/synth.v
	placed=build/$*/5_final.def; \
	if [ ! -f $$placed ]; then placed=build/$*/synth.v; fi; \
	signoff run -j $(SIGNOFF_CORES) signoff/$*.toml --early $$placed

# The routed layout of each level against the flow's own bars: constraints, macros, supply pins,
# unrouted nets, router violations and slack, each failing unless signoff/pending lists it.
LEVEL_RUN_lpm_domain = $(LPM_DOMAIN_RUN)
LEVEL_RUN_lpm_top = $(LPM_TOP_RUN)

.PHONY: check-flow $(LEVELS:%=check-flow-%)
check-flow: $(LEVELS:%=check-flow-%)

$(LEVELS:%=check-flow-%): check-flow-%: build/%/5_final.odb flow/check_flow.tcl signoff/pending
	mkdir -p build/$*/reports
	DESIGN=build/$*/5_final.odb SPEF=build/$*/5_final.spef DRC_REPORT=build/$*/reports/4_eco_drc.rpt \
	  PENDING=signoff/pending REPORT_DIR=build/$*/reports $(LEVEL_RUN_$*) flow/check_flow.tcl 2>&1 \
	  | tee build/$*/reports/check_flow.log

# The flow's check must fail where the APB outputs lose their output delays: each becomes an
# unconstrained endpoint that the rule for unread inputs must not pass.
FLOW_FAULTS = build/checks/flow_faults

.PHONY: check-flow-faults
check-flow-faults: build/lpm_top/5_final.odb flow/check_flow.tcl
	mkdir -p $(FLOW_FAULTS)
	sed '/set_output_delay.*apb_prdata/d' constraints/lpm_top_service.sdc > $(FLOW_FAULTS)/lpm_top_service.sdc
	sed 's|constraints/lpm_top_service.sdc|$(FLOW_FAULTS)/lpm_top_service.sdc|' constraints/lpm_top_func.sdc \
	  > $(FLOW_FAULTS)/lpm_top_func.sdc
	@if DESIGN=build/lpm_top/5_final.odb SPEF=build/lpm_top/5_final.spef DRC_REPORT=build/lpm_top/reports/4_eco_drc.rpt \
	    PENDING=/dev/null REPORT_DIR=$(FLOW_FAULTS) \
	    $(subst SDC_FILE=$(LPM_TOP_SDC),SDC_FILE=$(FLOW_FAULTS)/lpm_top_func.sdc,$(LPM_TOP_RUN)) flow/check_flow.tcl \
	    > $(FLOW_FAULTS)/check_flow.log 2>&1; then \
	  echo "FAIL flow faults: the check passes without the APB output delays"; exit 1; \
	fi; \
	if ! grep -q "^FAIL constraints: .*unconstrained endpoint apb_pr" $(FLOW_FAULTS)/check_flow.log; then \
	  grep "^FAIL\|^pass\|rror" $(FLOW_FAULTS)/check_flow.log; echo "FAIL flow faults: no constraints finding"; exit 1; \
	fi; \
	grep "^FAIL constraints" $(FLOW_FAULTS)/check_flow.log | cut -c1-200; \
	echo "pass flow faults: the APB outputs without output delays fail the constraints finding"

# the top's early check reads the partition's view at every corner, the typical one too
ifdef LPM_TOP_ABSTRACT
early-lpm_top: $(LPM_TOP_ABSTRACT)/lpm_domain_typ.lib
endif

ci-floorplan:
	@for level in $(LEVELS); do \
	  if [[ " $(FLOORPLAN_CHECKS) " != *"-$$level "* ]]; then \
	    echo "no floorplan check of $$level is listed in FLOORPLAN_CHECKS" >&2; exit 1; \
	  fi; \
	done
	$(MAKE) $(FLOORPLAN_CHECKS)
