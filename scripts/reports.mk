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

# The segmented walk against the reference walk of tests/walk_proof.sv, in
# stages that run side by side and must all pass (the file lists them). A
# stage that runs out of time counts as a failure.
WALK_PROOF_FILES   = rtl/tlpchk_walk.sv tests/walk_proof.sv
WALK_PROOF_STAGES  ?= 0 1 2 3 4
WALK_PROOF_SLIP    ?= 0
WALK_PROOF_TIMEOUT ?= 600

walk-proof:
	@rm -rf $(REPORT_WORK)/walk_proof
	@mkdir -p $(REPORT_WORK)/walk_proof
	@{ printf '[tasks]\n'; \
	   for stage in $(WALK_PROOF_STAGES); do printf 'stage%s\n' $$stage; done; \
	   printf '[options]\nmode bmc\ndepth 4\ntimeout %s\n' $(WALK_PROOF_TIMEOUT); \
	   printf '[engines]\nsmtbmc yices\n[script]\n'; \
	   for stage in $(WALK_PROOF_STAGES); do \
	     printf 'stage%s: read_slang --unroll-limit 100000 --top walk_proof -G STAGE=%s -G END_SLIP=%s %s\n' \
	       $$stage $$stage $(WALK_PROOF_SLIP) "$(notdir $(WALK_PROOF_FILES))"; \
	   done; \
	   printf 'prep -top walk_proof\n[files]\n'; \
	   for file in $(WALK_PROOF_FILES); do printf '%s\n' $(CURDIR)/$$file; done; \
	 } > $(REPORT_WORK)/walk_proof/walk_proof.sby
	@cd $(REPORT_WORK)/walk_proof && timeout $$(( $(WALK_PROOF_TIMEOUT) + 120 )) \
	  sby -f -j 6 walk_proof.sby > walk_proof.log 2>&1; \
	status=0; \
	for stage in $(WALK_PROOF_STAGES); do \
	  result=$$(cat walk_proof_stage$$stage/status 2>/dev/null | cut -d' ' -f1); \
	  echo "stage $$stage: $${result:-NONE} ($$(grep -ao 'Elapsed clock time.*' walk_proof_stage$$stage/logfile.txt 2>/dev/null | grep -o '[0-9]*)$$' | tr -d ')') s)"; \
	  [ "$$result" = PASS ] || status=1; \
	done; \
	if [ $$status = 0 ]; then \
	  echo "PASS walk_proof"; \
	else \
	  echo "FAIL walk_proof: see $(REPORT_WORK)/walk_proof"; exit 1; \
	fi

# An end mark one slot late in the reference must fail the proof
walk-proof-selftest:
	@if $(MAKE) --no-print-directory walk-proof WALK_PROOF_SLIP=1 WALK_PROOF_STAGES=1 REPORT_WORK=$(REPORT_WORK)/walk_bad > /dev/null 2>&1; then \
	  echo "selftest: the walk proof passed with end marks one slot late"; exit 1; \
	fi
	@grep -aq "Assert failed" $(REPORT_WORK)/walk_bad/walk_proof/walk_proof.log || { echo "selftest: no failed assertion in the bad walk proof log"; exit 1; }
	@echo "selftest: the walk proof failed with end marks one slot late, as expected"

reports-selftest:
	REPORT_WORK=$(REPORT_WORK) bash scripts/report_selftest.sh
