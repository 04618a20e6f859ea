# ============================================================================
# reports.mk
# Clock, cell and X reports, walk proof and self-test
# ============================================================================

REPORT_RESULTS   ?= build/flow/results/asap7/tlpchk/base
REPORT_WORK      ?= build/reports
CLOCK_ODB        ?= $(REPORT_RESULTS)/6_final.odb
CELL_ODB         ?= $(REPORT_RESULTS)/6_final.odb
FLOORPLAN_ODB    ?= $(REPORT_RESULTS)/2_floorplan.odb

.PHONY: clock-report cell-report xcheck walk-proof walk-proof-selftest reports-selftest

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

# The walk's done and jump columns select over every entry for every
# position. This proves from a start of zeros that each table entry points
# forward, so the terms for a lower position never act; the mutant check's
# own proof gives up on them within its time limit.
WALK_PROOF_FILES = rtl/tlpchk_pkg.sv rtl/tlpchk_clock_gate.sv rtl/tlpchk_decode.sv rtl/tlpchk_scan.sv \
                   tests/walk_tables_proof.sv

WALK_PROOF_HOP   ?= 3
WALK_PROOF_STEPS = read_slang --top walk_tables_proof -G HOP=$(WALK_PROOF_HOP) --single-unit --ignore-timing --unroll-limit 100000 \
                   $(WALK_PROOF_FILES); proc; flatten; opt -fast; clk2fflogic; opt_clean; \
                   sat -tempinduct -prove holds 1 -set-init-zero -maxsteps 4 -verify

walk-proof:
	@mkdir -p $(REPORT_WORK)
	@if yosys -q -l $(REPORT_WORK)/walk_proof.log -p '$(WALK_PROOF_STEPS)' > /dev/null 2>&1; then \
	  echo "PASS walk_tables_forward"; \
	else \
	  echo "FAIL walk_tables_forward: see $(REPORT_WORK)/walk_proof.log"; exit 1; \
	fi

# A bound of four DWs is false (a three-DW header ends three DWs on), so the
# proof must fail on it.
walk-proof-selftest:
	@if $(MAKE) --no-print-directory walk-proof WALK_PROOF_HOP=4 REPORT_WORK=$(REPORT_WORK)/walk_bad > /dev/null 2>&1; then \
	  echo "selftest: the walk proof passed with a bound of four DWs"; exit 1; \
	fi
	@grep -q "proof did fail" $(REPORT_WORK)/walk_bad/walk_proof.log || { echo "selftest: no failed induction in the bad walk proof log"; exit 1; }
	@echo "selftest: the walk proof failed with a bound of four DWs, as expected"

reports-selftest:
	REPORT_WORK=$(REPORT_WORK) bash scripts/report_selftest.sh
