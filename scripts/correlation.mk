# Hold at one corner as the router tool's timer and sign-off's open timer read it
# Both read the final DEF with the parasitics and sequential-cell libraries of the grade's own sign-off run,
# which must have been made on that DEF (runs/correlation.rst).

CORR_CORNER ?= FF
CORR_SIGNOFF ?= $(SIGNOFF_OUT)
CORR_DIR := $(BUILD)/correlation/$(CORR_CORNER)
CORR_OPEN_TIMER ?= openroad -no_splash -no_init -threads 1 -exit
CORR_ENV = FLOW_HOME=$(FLOW_HOME) CORR_LIBS="$(call eco_slack_libs,$(CORR_SIGNOFF),$(CORR_CORNER))" \
  CORR_DEF=$(BUILD)/final/$(TOP).def CORR_SPEF=$(CORR_SIGNOFF)/parasitics/$(CORR_CORNER).spef CORR_SDC=$(FUNC_SDC)

.PHONY: timer-correlation
timer-correlation:
	@test -s $(CORR_SIGNOFF)/parasitics/$(CORR_CORNER).spef || { echo "timer-correlation: no parasitics in $(CORR_SIGNOFF)" >&2; exit 1; }
	@python3 -c 'import json, sys; inputs = json.load(open(sys.argv[1]))["inputs"]; \
	  digest = [value for key, value in inputs.items() if key.endswith("final/$(TOP).def")]; \
	  sys.exit(0 if digest == [sys.argv[2]] else "timer-correlation: the sign-off run was made on another DEF")' \
	  $(CORR_SIGNOFF)/report.json $$(sha256sum $(BUILD)/final/$(TOP).def | cut -d' ' -f1)
	mkdir -p $(CORR_DIR)
	$(CORR_ENV) CORR_OUT=$(CORR_DIR)/router.tsv $(PNR_CMD) scripts/hold_ends.tcl > $(CORR_DIR)/router.log 2>&1 \
	  || { tail -5 $(CORR_DIR)/router.log; exit 1; }
	$(CORR_ENV) CORR_OUT=$(CORR_DIR)/open.tsv $(CORR_OPEN_TIMER) scripts/hold_ends.tcl > $(CORR_DIR)/open.log 2>&1 \
	  || { tail -5 $(CORR_DIR)/open.log; exit 1; }
	python3 scripts/compare_timers.py $(CORR_DIR)/router.tsv $(CORR_DIR)/open.tsv --out $(CORR_DIR)/compare.txt
