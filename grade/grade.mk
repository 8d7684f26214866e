# 1.0 GHz grade: rtl/ copied to build/grade/src with grade/rtl.patch

GRADE_SRC := build/grade/src
GRADE_STAGE := build/grade/stage
GRADE_PATCH = patch --batch --forward --fuzz=0 --no-backup-if-mismatch -p1 -d $(GRADE_STAGE)

.PHONY: grade-rtl

# Only files whose content changed are rewritten in build/grade/src, so the
# stamps and the bench builds see no change after every copy.
grade-rtl:
	@rm -rf $(GRADE_STAGE)
	@mkdir -p $(GRADE_STAGE) $(GRADE_SRC)
	@cp -r rtl $(GRADE_STAGE)/
	@if [ -s grade/rtl.patch ]; then $(GRADE_PATCH) < grade/rtl.patch; fi
	@rsync -rc --delete $(GRADE_STAGE)/ $(GRADE_SRC)/

ifeq ($(LEVEL),spmm_1ghz)
synth: grade-rtl
endif

# synthesis timing of a lane, its FMA and its tree at 1.0 ns, on the grade's RTL
.PHONY: grade-unit-timing
grade-unit-timing: grade-rtl
	RTL_DIR=$(CURDIR)/$(GRADE_SRC)/rtl PERIOD_PS=1000 LIMIT_PS=704 OUT_DIR=$(CURDIR)/build/grade/timing/fma_lane \
	  tests/unit/fma_timing/run.sh fma_lane 6

# unit benches of the FMA array on the grade's RTL
.PHONY: grade-unit
grade-unit: grade-rtl
	RTL_DIR=$(CURDIR)/$(GRADE_SRC)/rtl OUT_DIR=$(CURDIR)/build/grade/unit tests/unit/fma.sh

# the tree builder alone on the placed grade, with TREE_ARGS, and its arrivals
# (the macros' clock pins stay off the tree, so the report lists them as failures)
TREE_NAME ?= trial
TREE_OUT = build/grade/tree/$(TREE_NAME)
.PHONY: grade-tree-trial
grade-tree-trial:
	@mkdir -p $(TREE_OUT)
	$(MAKE) --no-print-directory -C $(FLOW_HOME) run DESIGN_CONFIG=$(CURDIR)/flow/config_1ghz.mk WORK_HOME=$(WORK_HOME) \
	  FLOW_VARIANT=1ghz FMA_DEPTH=6 NUM_CORES=2 RUN_SCRIPT=$(CURDIR)/grade/tree_trial.tcl \
	  RUN_LOG_NAME_STEM=tree_trial_$(TREE_NAME) TREE_ARGS='$(TREE_ARGS)' TREE_ODB=$(CURDIR)/$(TREE_OUT)/tree.odb
	-python3 scripts/clock_report.py $(TREE_OUT)/tree.odb --placement --func-sdc constraints/func_1ghz.sdc \
	  --shift-sdc constraints/shift_1ghz.sdc --chains $(WORK_HOME)/reports/asap7/spmm/1ghz/scan_chains.txt \
	  --out $(TREE_OUT)/report --jobs 1
