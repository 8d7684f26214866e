# ECO revision: the patched RTL synthesized with the base settings, and the
# layout stage on the base revision's final database

ECO_VARIANT ?= eco
ECO_BASE ?= base
ECO_THREADS ?= $(NUM_CORES)
ECO_ROUTE_ALL ?= 0
ECO_LIMIT := 250
ECO_RESULTS = $(WORK_HOME)/results/asap7/spmm/$(ECO_VARIANT)
ECO_REPORTS = $(WORK_HOME)/reports/asap7/spmm/$(ECO_VARIANT)
ECO_STAMPS = $(WORK_HOME)/stamps/$(ECO_VARIANT)
ECO_BASE_RESULTS = $(WORK_HOME)/results/asap7/spmm/$(ECO_BASE)
ECO_BASE_REPORTS = $(WORK_HOME)/reports/asap7/spmm/$(ECO_BASE)
ECO_RTL_PATHS = $(addprefix $(CURDIR)/,$(ECO_RTL))
ECO_FLOORPLAN_DIR ?= $(WORK_HOME)/floorplan/base

ECO_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(WORK_HOME) \
  FLOW_VARIANT=$(ECO_VARIANT) \
  FLOORPLAN_DIR=$(ECO_FLOORPLAN_DIR) \
  NUM_CORES=$(ECO_THREADS) \
  FMA_DEPTH=$(FMA_DEPTH) \
  DONT_USE_CELLS='$(DONT_USE_CELLS)' \
  SPMM_RTL_FILES='$(ECO_RTL_PATHS)' \
  ECO_ROUTE_ALL=$(ECO_ROUTE_ALL) \
  $(ORFS_ARGS)

ECO_LAYOUT_INPUTS = $(ECO_STAMPS)/synth $(ECO_BASE_RESULTS)/6_final.odb $(ECO_BASE_RESULTS)/6_final.sdc \
  $(ECO_BASE_REPORTS)/scan_chains.txt $(wildcard rtl/*.sv) flow/spares.json \
  scripts/eco_dump.tcl scripts/eco_patch.py scripts/eco_spares.py scripts/eco_apply.tcl flow/eco_route.tcl scripts/scan_shift.py

# the slow LVT Liberty of the spare mix, unpacked for ABC
ECO_LIB_DIR = $(CURDIR)/build/eco/lib
ECO_SPARE_LIBS = $(addprefix $(ECO_LIB_DIR)/,asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib asap7sc7p5t_AO_LVT_SS_nldm_211120.lib \
  asap7sc7p5t_OA_LVT_SS_nldm_211120.lib asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib)

.PHONY: eco-synth eco-layout eco-count eco-signoff

eco-synth: eco-rtl
	@$(MAKE) --no-print-directory synth FLOW_VARIANT=$(ECO_VARIANT) DESIGN_JSON=design_eco.json \
	  RTL_FILES='$(ECO_RTL_PATHS)'

# The patch comes from comparing the base layout with the new synthesis. It
# is mapped onto the base's spare cells (a metal-only change) and applied to
# a copy of the base layout with incremental routing; the fill stays. A
# detailed route that stops on DRT-1231 is run again from the base layout,
# with the nets of the pins it named released too. Only the ORFS finishing
# steps follow: no cell may change, so there is no threshold-voltage swap.
eco-layout: eco-synth
	@$(STAMP) check $(ECO_STAMPS)/layout --database $(ECO_RESULTS)/6_final.gds \
	  --settings '$(SETTINGS) ECO_BASE=$(ECO_BASE) ECO_ROUTE_ALL=$(ECO_ROUTE_ALL)' $(ECO_LAYOUT_INPUTS) || { \
	  mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LIB_DIR) && \
	  for lib in $(ECO_SPARE_LIBS); do \
	    gzip -dc $(FLOW_HOME)/platforms/asap7/lib/NLDM/$$(basename $$lib).gz > $$lib || exit 1; \
	  done && \
	  $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/eco_dump.tcl RUN_LOG_NAME_STEM=6_eco_dump_base \
	    ECO_DUMP_ODB=$(ECO_BASE_RESULTS)/6_final.odb ECO_DUMP=$(ECO_REPORTS)/base.dump && \
	  python3 scripts/eco_patch.py --layout $(ECO_REPORTS)/base.dump --synth $(ECO_RESULTS)/1_2_yosys.v \
	    --rtl rtl --eco-rtl $(ECO_SRC)/rtl --commands $(ECO_RESULTS)/eco_patch.tcl \
	    --summary $(ECO_REPORTS)/eco_patch.json --json $(ECO_RESULTS)/eco_patch.json && \
	  python3 scripts/eco_spares.py --layout $(ECO_REPORTS)/base.dump --patch $(ECO_RESULTS)/eco_patch.json \
	    --config flow/spares.json --liberty $(ECO_SPARE_LIBS) --work $(ECO_RESULTS)/spares \
	    --commands $(ECO_RESULTS)/eco_spares.tcl --summary $(ECO_REPORTS)/eco_spares.json \
	    --used $(ECO_REPORTS)/spares_used.txt --retired $(ECO_REPORTS)/spares_retired.txt && \
	  rm -f $(ECO_REPORTS)/route_extra.txt $(ECO_REPORTS)/route_retry.txt && \
	  for attempt in 1 2 3; do \
	    $(HEAVY) $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/eco_apply.tcl RUN_LOG_NAME_STEM=6_eco_$$attempt \
	      ECO_BASE=$(ECO_BASE) ECO_COMMANDS=$(ECO_RESULTS)/eco_spares.tcl \
	      ECO_BASE_CHAINS=$(ECO_BASE_REPORTS)/scan_chains.txt ECO_CHAINS=$(ECO_REPORTS)/scan_chains.txt \
	      ECO_ROUTE_EXTRA=$(ECO_REPORTS)/route_extra.txt ECO_ROUTE_RETRY=$(ECO_REPORTS)/route_retry.txt && break; \
	    test -f $(ECO_REPORTS)/route_retry.txt || exit 1; \
	    mv $(ECO_REPORTS)/route_retry.txt $(ECO_REPORTS)/route_extra.txt; \
	    test $$attempt -lt 3 || exit 1; \
	  done && \
	  $(ECO_ORFS) do-6_final.sdc do-6_report do-gds && \
	  $(ECO_COUNT) && \
	  $(STAMP) write $(ECO_STAMPS)/layout; }

# instances added, removed, resized or moved against the base
ECO_COUNT = $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/eco_dump.tcl RUN_LOG_NAME_STEM=6_eco_dump_final \
    ECO_DUMP_ODB=$(ECO_RESULTS)/6_final.odb ECO_DUMP=$(ECO_REPORTS)/eco.dump && \
  python3 scripts/eco_count.py $(ECO_REPORTS)/base.dump $(ECO_REPORTS)/eco.dump --limit $(ECO_LIMIT) \
    --report $(ECO_REPORTS)/disturbed.txt

eco-count:
	@$(ECO_COUNT)

eco-signoff: eco-layout
	@$(MAKE) --no-print-directory signoff-level LEVEL=spmm_eco
