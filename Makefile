FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
# extra flags for signoff run, e.g. --record for the run that writes runs/signoff.csv
SIGNOFF_FLAGS ?=
ORFS_ARGS ?=

# LEVEL picks the sign-off level: spmm (850 MHz base), spmm_eco (its ECO
# revision, built from the base's layout) or spmm_1ghz (the 1.0 GHz grade,
# with its own design file, SDC, flow settings and FMA depth 6).
LEVEL ?= spmm
ifeq ($(LEVEL),spmm_1ghz)
FMA_DEPTH ?= 6
FLOW_VARIANT ?= 1ghz
FLOW_CONFIG := flow/config_1ghz.mk
FUNC_SDC := constraints/func_1ghz.sdc
SHIFT_SDC := constraints/shift_1ghz.sdc
GRADE_INPUTS := flow/config_1ghz.mk flow/flow_1ghz.sdc constraints/func_1ghz.sdc
GRADE_FLOORPLAN = python3 grade/floorplan_rows.py $(FLOORPLAN_DIR)/floorplan.json
GRADE_FLOORPLAN_INPUTS := grade/floorplan.py grade/floorplan_rows.py
FLOORPLAN_SCRIPT := grade/floorplan.py
GRADE_PLACE_INPUTS := grade/post_global_place.tcl grade/spares.tcl grade/spare_plan.py
RTL_FILES ?= $(addprefix $(CURDIR)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design_1ghz.json"))["files"]))'))
else
FLOW_CONFIG := flow/config.mk
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
GRADE_INPUTS :=
GRADE_FLOORPLAN := true
GRADE_FLOORPLAN_INPUTS :=
FLOORPLAN_SCRIPT := flow/floorplan.py
GRADE_PLACE_INPUTS :=
endif
FMA_DEPTH ?= 4
FLOW_VARIANT ?= base

WORK_HOME := $(CURDIR)/build/flow
RESULTS := $(WORK_HOME)/results/asap7/spmm/$(FLOW_VARIANT)
REPORTS := $(WORK_HOME)/reports/asap7/spmm/$(FLOW_VARIANT)
LOGS := $(WORK_HOME)/logs/asap7/spmm/$(FLOW_VARIANT)
FLOORPLAN_DIR := $(WORK_HOME)/floorplan/$(FLOW_VARIANT)
STAMPS := $(WORK_HOME)/stamps/$(FLOW_VARIANT)

# The platform's config.mk assigns DONT_USE_CELLS outright, so only make's
# command line can add to it. DFFHQx4 is barred because it has no scan twin.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) \
  WORK_HOME=$(WORK_HOME) \
  FLOW_VARIANT=$(FLOW_VARIANT) \
  FLOORPLAN_DIR=$(FLOORPLAN_DIR) \
  NUM_CORES=$(NUM_CORES) \
  FMA_DEPTH=$(FMA_DEPTH) \
  DONT_USE_CELLS='$(DONT_USE_CELLS)' \
  SPMM_RTL_FILES='$(RTL_FILES)' \
  $(ORFS_ARGS)

# routing layers: signals on M2 to M7, M8 and M9 carry only power
export MIN_ROUTING_LAYER := M2
export MAX_ROUTING_LAYER := M7

SETTINGS = FMA_DEPTH=$(FMA_DEPTH) DONT_USE_CELLS=$(DONT_USE_CELLS) ORFS_ARGS=$(ORFS_ARGS) RTL=$(RTL_FILES)
STAMP = python3 scripts/stage_stamp.py
RTL_FILES ?= $(shell python3 scripts/rtl_files.py)

SYNTH_INPUTS = $(RTL_FILES) constraints/func.sdc flow/config.mk \
  flow/flow.sdc flow/hooks/synth_keep.tcl scripts/rtl_files.py $(GRADE_INPUTS)
FLOORPLAN_INPUTS = $(STAMPS)/synth flow/config.mk flow/floorplan.py flow/pins.csv \
  flow/place_pins.tcl flow/place_macros.tcl flow/pdn.tcl flow/hooks/scan_swap.tcl $(GRADE_FLOORPLAN_INPUTS)
GLOBAL_PLACE_INPUTS = $(STAMPS)/floorplan flow/hooks/keep_pins.tcl flow/hooks/post_global_place.tcl flow/hooks/scan_stitch.tcl \
  flow/hooks/scan_trace.tcl flow/hooks/spares.tcl flow/spares.json scripts/spare_plan.py $(GRADE_PLACE_INPUTS)
PLACE_INPUTS = $(STAMPS)/global_place flow/hooks/supplies.tcl

.PHONY: cell-count early-synth signoff-grade synth floorplan global_place place cts global_route route route_fix hold_swap final signoff signoff-level signoff-run scan-shift four-state pin-order vt-mix utilization clock-report spares spare-check ci-flow flow-checks place-timing place-timing-repaired cell-counts floorplan-check ir-estimate early unit function-checks ci

synth:
	@$(STAMP) check $(STAMPS)/synth --database $(RESULTS)/1_synth.odb --settings '$(SETTINGS)' $(SYNTH_INPUTS) || { \
	  $(ORFS) do-yosys-canonicalize do-yosys do-1_synth && \
	  $(STAMP) write $(STAMPS)/synth; }

floorplan: synth
	@$(STAMP) check $(STAMPS)/floorplan --database $(RESULTS)/2_floorplan.odb --settings '$(SETTINGS)' $(FLOORPLAN_INPUTS) || { \
	  python3 $(FLOORPLAN_SCRIPT) --netlist $(RESULTS)/1_2_yosys.v --out $(FLOORPLAN_DIR) && \
	  $(GRADE_FLOORPLAN) && \
	  $(ORFS) do-floorplan && \
	  $(STAMP) write $(STAMPS)/floorplan; }

global_place: floorplan
	@$(STAMP) check $(STAMPS)/global_place --database $(RESULTS)/3_3_place_gp.odb --settings '$(SETTINGS)' $(GLOBAL_PLACE_INPUTS) || { \
	  $(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp && \
	  $(STAMP) write $(STAMPS)/global_place; }

place: global_place
	@$(STAMP) check $(STAMPS)/place --database $(RESULTS)/3_place.odb --settings '$(SETTINGS)' $(PLACE_INPUTS) || { \
	  $(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc && \
	  $(STAMP) write $(STAMPS)/place; }

CTS_INPUTS = $(STAMPS)/place flow/backend.mk flow/hooks/pre_cts.tcl flow/hooks/post_cts.tcl flow/hooks/clock_source.tcl \
  flow/hooks/clock_balance.tcl flow/hooks/clock_split.tcl
GLOBAL_ROUTE_INPUTS = $(STAMPS)/cts
ROUTE_INPUTS = $(STAMPS)/global_route
ROUTE_FIX_INPUTS = $(STAMPS)/route flow/route_fix.tcl
HOLD_SWAP_INPUTS = $(STAMPS)/route flow/hold_swap.tcl flow/hold_swap_apply.tcl
FINAL_INPUTS = $(STAMPS)/hold_swap flow/hooks/pre_final_report.tcl

# A detailed route peaks at 33 to 38 GiB and a sign-off run at about 21 GB,
# so no two of them fit in 47 GB together; each holds this lock alone.
HEAVY_LOCK := $(CURDIR)/build/heavy.lock
HEAVY = mkdir -p $(dir $(HEAVY_LOCK)) && flock $(HEAVY_LOCK)

cts: place
	@$(STAMP) check $(STAMPS)/cts --database $(RESULTS)/4_cts.odb --settings '$(SETTINGS)' $(CTS_INPUTS) || { \
	  $(ORFS) do-4_1_cts do-4_cts && \
	  $(STAMP) write $(STAMPS)/cts; }

global_route: cts
	@$(STAMP) check $(STAMPS)/global_route --database $(RESULTS)/5_1_grt.odb --settings '$(SETTINGS)' $(GLOBAL_ROUTE_INPUTS) || { \
	  $(ORFS) do-5_1_grt && \
	  $(STAMP) write $(STAMPS)/global_route; }

route: global_route
	@$(STAMP) check $(STAMPS)/route --database $(RESULTS)/5_3_routed.odb --settings '$(SETTINGS)' $(ROUTE_INPUTS) || { \
	  $(HEAVY) $(ORFS) do-5_2_route && \
	  $(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc && \
	  cp $(RESULTS)/5_route.odb $(RESULTS)/5_3_routed.odb && \
	  $(STAMP) write $(STAMPS)/route; }

# Repair on the extracted wires of the routed database, with incremental
# routing. Not in the chain to final: its detailed route rerouted every net
# and did not converge (runs/route_second.rst).
route_fix: route
	@$(STAMP) check $(STAMPS)/route_fix --database $(RESULTS)/5_route.odb --settings '$(SETTINGS)' $(ROUTE_FIX_INPUTS) || { \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route_fix.tcl RUN_LOG_NAME_STEM=5_4_route_fix && \
	  $(STAMP) write $(STAMPS)/route_fix; }

# the last hold misses of the routed layout, by threshold-voltage swaps
hold_swap: route
	@$(STAMP) check $(STAMPS)/hold_swap --database $(RESULTS)/5_route.odb --settings '$(SETTINGS)' $(HOLD_SWAP_INPUTS) || { \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/hold_swap.tcl RUN_LOG_NAME_STEM=5_4_hold_swap \
	    HOLD_SWAP_INPUT=5_3_routed.odb HOLD_SWAP_LIST=$(REPORTS)/hold_swap.txt && \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/hold_swap_apply.tcl RUN_LOG_NAME_STEM=5_5_hold_swap_apply \
	    HOLD_SWAP_INPUT=5_3_routed.odb HOLD_SWAP_LIST=$(REPORTS)/hold_swap.txt HOLD_SWAP_OUTPUT=5_route && \
	  $(STAMP) write $(STAMPS)/hold_swap; }

final: hold_swap
	@$(STAMP) check $(STAMPS)/final --database $(RESULTS)/6_final.gds --settings '$(SETTINGS)' $(FINAL_INPUTS) || { \
	  $(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds && \
	  $(STAMP) write $(STAMPS)/final; }

flow-checks: global_place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/flow_checks.tcl RUN_LOG_NAME_STEM=flow_checks \
	  FLOW_CHECK_ODB=$(RESULTS)/3_3_place_gp.odb FLOW_CHECK_SDC=$(CURDIR)/$(FUNC_SDC)

place-timing: place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/timing_report.tcl RUN_LOG_NAME_STEM=place_timing \
	  TIMING_ODB=$(RESULTS)/3_place.odb TIMING_SDC=$(CURDIR)/$(FUNC_SDC) \
	  TIMING_REPORT=$(REPORTS)/place_timing.txt TIMING_ENDPOINTS=$(REPORTS)/place_endpoints.txt
	python3 scripts/slack_groups.py $(REPORTS)/place_endpoints.txt | tee $(REPORTS)/place_groups.txt

# the same after a setup repair on a copy, as the tree stage's repair would do it
place-timing-repaired: place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/timing_report.tcl RUN_LOG_NAME_STEM=place_timing_repaired \
	  TIMING_ODB=$(RESULTS)/3_place.odb TIMING_SDC=$(CURDIR)/$(FUNC_SDC) TIMING_REPAIR=1 \
	  TIMING_REPORT=$(REPORTS)/place_timing_repaired.txt TIMING_ENDPOINTS=$(REPORTS)/place_endpoints_repaired.txt
	python3 scripts/slack_groups.py $(REPORTS)/place_endpoints_repaired.txt | tee $(REPORTS)/place_groups_repaired.txt

ci-flow: flow-checks
	signoff run signoff/spmm.toml --early $(RESULTS)/3_3_place_gp.odb

cell-counts:
	for depth in 4 5 6; do \
	  $(MAKE) --no-print-directory synth FMA_DEPTH=$$depth FLOW_VARIANT=fma$$depth || exit 1; \
	  $(MAKE) --no-print-directory -C $(FLOW_HOME) run DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	    WORK_HOME=$(WORK_HOME) FLOW_VARIANT=fma$$depth RUN_SCRIPT=$(CURDIR)/scripts/cell_count.tcl \
	    RUN_LOG_NAME_STEM=cell_count CELL_COUNT_ODB=$(WORK_HOME)/results/asap7/spmm/fma$$depth/1_synth.odb \
	    CELL_COUNT_REPORT=$(WORK_HOME)/reports/asap7/spmm/fma$$depth/cell_count.txt || exit 1; \
	done

# cells by unit of one level's synthesized netlist
cell-count: synth
	$(MAKE) --no-print-directory -C $(FLOW_HOME) run DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) \
	  WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(FLOW_VARIANT) RUN_SCRIPT=$(CURDIR)/scripts/cell_count.tcl \
	  RUN_LOG_NAME_STEM=cell_count CELL_COUNT_ODB=$(RESULTS)/1_synth.odb CELL_COUNT_REPORT=$(REPORTS)/cell_count.txt

floorplan-check: place
	FLOORPLAN_JSON=$(FLOORPLAN_DIR)/floorplan.json python3 scripts/check_floorplan.py $(RESULTS)/3_place.odb \
	  --floorplan $(FLOORPLAN_DIR)/floorplan.json --scan-report $(REPORTS)/scan_chains.txt

ir-estimate: place
	IR_DATABASE=$(RESULTS)/3_place.odb IR_SDC=$(CURDIR)/$(FUNC_SDC) \
	  FLOORPLAN_JSON=$(FLOORPLAN_DIR)/floorplan.json IR_OUTPUT=$(REPORTS)/ir_estimate \
	  openroad -exit -no_init -threads $(NUM_CORES) scripts/ir_estimate.tcl

early: place
	signoff run $(CHECK_TOML) --early $(RESULTS)/3_place.odb -j $(NUM_CORES) --out $(CHECK_OUT).early

# the same on the synthesized netlist, for a level that CI does not place
early-synth: synth
	signoff run $(CHECK_TOML) --early $(RESULTS)/1_2_yosys.v -j $(NUM_CORES) --out $(CHECK_OUT).early

# sign-off: the signoff command on the final database of each level, and the
# project's own scripts for what it does not measure
SIGNOFF_OUT := build/signoff/spmm
OWN_CHECKS := scan-shift four-state pin-order vt-mix utilization clock-report spares

ifeq ($(LEVEL),spmm_eco)
CHECK_TOML = signoff/spmm_eco.toml
CHECK_OUT = build/signoff/spmm_eco
CHECK_RESULTS = $(WORK_HOME)/results/asap7/spmm/$(ECO_VARIANT)
CHECK_REPORTS = $(WORK_HOME)/reports/asap7/spmm/$(ECO_VARIANT)
CHECK_RTL = $(ECO_RTL_PATHS)
CHECK_SPARES = --used $(CHECK_REPORTS)/spares_used.txt --retired $(CHECK_REPORTS)/spares_retired.txt
else ifeq ($(LEVEL),spmm_1ghz)
CHECK_TOML = signoff/spmm_1ghz.toml
CHECK_OUT = build/signoff/spmm_1ghz
CHECK_RESULTS = $(RESULTS)
CHECK_REPORTS = $(REPORTS)
CHECK_RTL = $(addprefix $(CURDIR)/build/grade/src/rtl/,$(notdir $(shell python3 scripts/rtl_files.py)))
CHECK_SPARES =
else
CHECK_TOML = signoff/spmm.toml
CHECK_OUT = $(SIGNOFF_OUT)
CHECK_RESULTS = $(RESULTS)
CHECK_REPORTS = $(REPORTS)
CHECK_RTL =
CHECK_SPARES =
endif

# every level from synthesis: the 1.0 GHz grade beside the 850 MHz base and
# its ECO revision, the heavy steps taking turns through HEAVY_LOCK
signoff:
	@mkdir -p build/own
	@$(MAKE) --no-print-directory signoff-grade LEVEL=spmm_1ghz > build/own/spmm_1ghz.log 2>&1 & grade_job=$$!; \
	status=0; \
	$(MAKE) --no-print-directory final eco-layout || status=1; \
	for level in spmm spmm_eco; do \
	  $(MAKE) --no-print-directory signoff-level LEVEL=$$level > build/own/$$level.log 2>&1 & eval job_$$level=$$!; \
	done; \
	wait $$job_spmm || status=1; wait $$job_spmm_eco || status=1; wait $$grade_job || status=1; \
	for level in spmm spmm_eco spmm_1ghz; do grep -h "^signoff $$level:" build/own/$$level.log; done; \
	test $$status -eq 0

signoff-grade:
	@$(MAKE) --no-print-directory final LEVEL=spmm_1ghz && $(MAKE) --no-print-directory signoff-level LEVEL=spmm_1ghz

signoff-level:
	@mkdir -p build/own/$(LEVEL)
	@$(MAKE) --no-print-directory signoff-run LEVEL=$(LEVEL) > build/own/$(LEVEL)/signoff-run.log 2>&1 & signoff_job=$$!; \
	passed=0; failed=0; \
	for step in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$step LEVEL=$(LEVEL) > build/own/$(LEVEL)/$$step.log 2>&1; then \
	    passed=$$((passed + 1)); echo "signoff $(LEVEL): $$step passed"; \
	  else \
	    failed=$$((failed + 1)); echo "signoff $(LEVEL): $$step failed"; tail -n 20 build/own/$(LEVEL)/$$step.log; \
	  fi; \
	done; \
	if wait $$signoff_job; then passed=$$((passed + 1)); echo "signoff $(LEVEL): signoff-run passed"; \
	else failed=$$((failed + 1)); echo "signoff $(LEVEL): signoff-run failed"; fi; \
	tail -n 3 build/own/$(LEVEL)/signoff-run.log; \
	echo "signoff $(LEVEL): $$passed passed, $$failed failed"; \
	test $$failed -eq 0

signoff-run:
	$(HEAVY) signoff run $(CHECK_TOML) -j $(NUM_CORES) $(SIGNOFF_FLAGS) --out $(CHECK_OUT)

scan-shift:
	python3 scripts/scan_shift.py $(CHECK_RESULTS)/6_final.v --chains $(CHECK_REPORTS)/scan_chains.txt \
	  --work build/scan/$(LEVEL)

four-state:
	FOURSTATE_DEPTH=$(FMA_DEPTH) tests/fourstate/run.sh $(CHECK_RTL)

pin-order:
	python3 scripts/check_pins.py $(CHECK_RESULTS)/6_final.odb --pins flow/pins.csv --floorplan $(FLOORPLAN_DIR)/floorplan.json

vt-mix:
	python3 scripts/check_vt_mix.py $(CHECK_RESULTS)/6_final.odb

# the ECO revision starts from the base revision's floorplan and placement
utilization:
	python3 scripts/check_utilization.py --floorplan $(FLOORPLAN_DIR)/floorplan.json --synth $(CHECK_RESULTS)/1_synth.odb \
	  --start $(RESULTS)/2_floorplan.odb --placed $(RESULTS)/3_place.odb --final $(CHECK_RESULTS)/6_final.odb

# spare islands: on the placed database, then on the final one against it
spare-check: place
	python3 scripts/check_spares.py $(RESULTS)/3_place.odb --floorplan $(FLOORPLAN_DIR)/floorplan.json \
	  --report $(REPORTS)/spares_placed.txt

spares:
	python3 scripts/check_spares.py $(RESULTS)/3_place.odb --floorplan $(FLOORPLAN_DIR)/floorplan.json
	python3 scripts/check_spares.py $(CHECK_RESULTS)/6_final.odb --floorplan $(FLOORPLAN_DIR)/floorplan.json \
	  --start $(RESULTS)/3_place.odb $(CHECK_SPARES) --report $(CHECK_REPORTS)/spares_final.txt

clock-report:
	python3 scripts/clock_report.py $(CHECK_RESULTS)/6_final.odb --spef $(CHECK_OUT)/parasitics \
	  --func-sdc $(FUNC_SDC) --shift-sdc $(SHIFT_SDC) --chains $(REPORTS)/scan_chains.txt \
	  --out $(CHECK_REPORTS)/clock_report --jobs 4

# layout picture and hand-off views
include flow/picture.mk
include flow/handoff.mk

# ECO revision
include eco/eco.mk
include eco/stage.mk

# 1.0 GHz grade
include grade/grade.mk

# bench, cases and unit benches
include tb/Makefile.inc
include tests/unit/unit.mk

unit: unit-fma
	tests/unit/front.sh
	tests/unit/issue_ystore.sh
	tests/unit/spmm_smoke.sh

function-checks:
	signoff run signoff/spmm.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/spmm.function

# continuous integration: the function checks beside the flow through placement
CI_LOGS := build/ci
ci:
	@mkdir -p $(CI_LOGS)
	@$(MAKE) --no-print-directory function-checks > $(CI_LOGS)/function.log 2>&1 & function_job=$$!; \
	$(MAKE) --no-print-directory early-synth LEVEL=spmm_1ghz NUM_CORES=2 > $(CI_LOGS)/early_1ghz.log 2>&1 & grade_job=$$!; \
	passed=0; failed=0; \
	for step in flow-checks place floorplan-check spare-check early; do \
	  if $(MAKE) --no-print-directory $$step > $(CI_LOGS)/$$step.log 2>&1; then \
	    passed=$$((passed + 1)); echo "ci: $$step passed"; \
	  else \
	    failed=$$((failed + 1)); echo "ci: $$step failed"; tail -n 30 $(CI_LOGS)/$$step.log; \
	  fi; \
	done; \
	if wait $$function_job; then passed=$$((passed + 1)); echo "ci: function-checks passed"; \
	else failed=$$((failed + 1)); echo "ci: function-checks failed"; fi; \
	if wait $$grade_job; then passed=$$((passed + 1)); echo "ci: early-synth spmm_1ghz passed"; \
	else failed=$$((failed + 1)); echo "ci: early-synth spmm_1ghz failed"; tail -n 30 $(CI_LOGS)/early_1ghz.log; fi; \
	grep -E "^(PASS|FAIL|ERROR|SIGNOFF)" $(CI_LOGS)/function.log $(CI_LOGS)/early.log $(CI_LOGS)/early_1ghz.log; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
