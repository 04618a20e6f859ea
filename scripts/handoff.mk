# ============================================================================
# handoff.mk
# Integration views of the routed block
# ============================================================================

HANDOFF_RESULTS ?= $(RESULTS)
HANDOFF         ?= $(FLOW_DIR)/handoff
HANDOFF_WORK    := $(HANDOFF)/work
HANDOFF_THREADS := 4

HANDOFF_INPUTS  = $(addprefix $(HANDOFF_RESULTS)/6_final.,odb gds v)
HANDOFF_VIEWS   = tlpchk.gds tlpchk.lef tlpchk.v tlpchk_SS.lib tlpchk_FF.lib tlpchk_SS.spef tlpchk_FF.spef \
                  tlpchk_func.sdc tlpchk_shift.sdc

.PHONY: handoff

# The views are made from the results as they stand, and the flow is not
# checked first. The stages hash their inputs, and from a second flow folder
# a dependency on final would start the flow again.
handoff:
	@for file in $(HANDOFF_INPUTS); do \
	  test -s $$file || { echo "handoff: $$file is missing or empty"; exit 1; }; \
	done
	@mkdir -p $(HANDOFF_WORK)
	@cd $(HANDOFF) && rm -f $(HANDOFF_VIEWS)

	cp $(HANDOFF_RESULTS)/6_final.gds $(HANDOFF)/tlpchk.gds
	cp $(HANDOFF_RESULTS)/6_final.v $(HANDOFF)/tlpchk.v
	cp constraints/func.sdc $(HANDOFF)/tlpchk_func.sdc
	cp constraints/shift.sdc $(HANDOFF)/tlpchk_shift.sdc

# The timing model is written without the input drivers, because
# write_timing_model adds the clock port's driver (about 25 ps) to every arc.
	sed '/^set_driving_cell/d' constraints/func.sdc > $(HANDOFF_WORK)/func_model.sdc

# One session for the abstract, then one for each corner, run one after the
# other so that the views take no more than four cores.
	@for view in abstract SS FF; do \
	  start=$$(date +%s); \
	  HANDOFF_VIEW=$$view HANDOFF_ODB=$(HANDOFF_RESULTS)/6_final.odb HANDOFF_DIR=$(HANDOFF) \
	  HANDOFF_SDC=$(HANDOFF_WORK)/func_model.sdc \
	    $(ORFS) NUM_CORES=$(HANDOFF_THREADS) LOG_DIR=$(HANDOFF_WORK) \
	    run RUN_SCRIPT=$(ROOT)/flow/tlpchk/handoff.tcl RUN_LOG_NAME_STEM=$$view > /dev/null \
	    || { tail -n 5 $(HANDOFF_WORK)/$$view.log; echo "handoff: the $$view session failed"; exit 1; }; \
	  echo "handoff: $$view took $$(( $$(date +%s) - start )) s"; \
	done

	@cd $(HANDOFF) && for view in $(HANDOFF_VIEWS); do \
	  test -s $$view || { echo "handoff: $$view is missing or empty"; exit 1; }; \
	done
	@cd $(HANDOFF) && ls -l $(HANDOFF_VIEWS)
