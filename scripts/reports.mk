# ============================================================================
# reports.mk
# Clock, cell and X reports and their self-test
# ============================================================================

REPORT_RESULTS   ?= build/flow/results/asap7/tlpchk/base
REPORT_WORK      ?= build/reports
CLOCK_ODB        ?= $(REPORT_RESULTS)/6_final.odb
CELL_ODB         ?= $(REPORT_RESULTS)/6_final.odb
FLOORPLAN_ODB    ?= $(REPORT_RESULTS)/2_floorplan.odb

.PHONY: clock-report cell-report xcheck reports-selftest

# Both modes and both corners run even when one fails, so that every figure
# is printed.
clock-report:
	@mkdir -p $(REPORT_WORK)
	@status=0; \
	for mode in func shift; do \
	  for corner in SS FF; do \
	    REPORT_ODB=$(CLOCK_ODB) REPORT_MODE=$$mode REPORT_CORNER=$$corner openroad -no_init -exit scripts/clock_report.tcl \
	      > $(REPORT_WORK)/clock_$${mode}_$$corner.log 2>&1 || status=1; \
	    grep -E '^(FIGURE|PASS|FAIL|clock_report:)' $(REPORT_WORK)/clock_$${mode}_$$corner.log; \
	  done; \
	done; \
	exit $$status

cell-report:
	python3 scripts/cell_report.py --floorplan $(FLOORPLAN_ODB) --odb $(CELL_ODB)

xcheck:
	python3 scripts/xcheck.py --work $(REPORT_WORK)/xcheck

reports-selftest:
	REPORT_WORK=$(REPORT_WORK) bash scripts/report_selftest.sh
