# HAND-OFF VIEW CHECK
# The LEF, timing model and constraints of the hand-off views, timed as one
# instance in an empty parent, against the flat routed block at the same
# corner.  The view folder and the layout are settings, so that the check
# follows a view set or layout other than the run's own.
VIEW_CHECK_DIR ?= $(VIEW_DIR)
VIEW_CHECK_LEF ?= $(VIEW_CHECK_DIR)/$(SYNTH_TOP).lef
VIEW_CHECK_SDC_func ?= $(firstword $(wildcard $(VIEW_CHECK_DIR)/$(SYNTH_TOP)_func.sdc) $(VIEW_CHECK_DIR)/$(SYNTH_TOP).sdc)
VIEW_CHECK_SDC_shift ?= $(VIEW_CHECK_DIR)/$(SYNTH_TOP)_shift.sdc
VIEW_CHECK_LAYOUT ?= $(RUN_DIR)
VIEW_CHECK_ODB ?= $(VIEW_CHECK_LAYOUT)/final.odb
VIEW_CHECK_SPEF ?= $(VIEW_CHECK_LAYOUT)/final.spef
VIEW_CHECK_OUT ?= $(BUILD)/checks$(CHECK_SUBDIR)/views
VIEW_CHECK_BAD := $(VIEW_CHECK_OUT)/bad
VIEW_CHECK_RUNS := func_ss func_ff shift_ss

# Largest accepted difference between the model's port slack and the
# block's without its common-path credit, ps.
VIEW_CHECK_TOLERANCE ?= 2

# $(1) mode, $(2) corner, $(3) timing model, $(4) output folder; the report
# is $(4)/$(1)_$(2).txt
view_check_run = rm -f $(4)/$(1)_$(2).txt && mkdir -p $(4)/$(1)_$(2) \
  && for file in $(VIEW_CHECK_ODB) $(VIEW_CHECK_SPEF) $(VIEW_CHECK_LEF) $(VIEW_CHECK_SDC_$(1)) $(3); do \
       test -f $$file || { echo "VIEW CHECK FAIL $(1) $(2): no file $$file"; exit 1; }; \
     done \
  && echo "view check $(1) $(2): block session (log $(4)/$(1)_$(2)/block.log)" \
  && VIEW_CHECK_CORNER=$(2) VIEW_CHECK_MODE=$(1) VIEW_CHECK_TIMING=$(4)/$(1)_$(2)/block.txt \
     VIEW_CHECK_ODB=$(VIEW_CHECK_ODB) VIEW_CHECK_SPEF=$(VIEW_CHECK_SPEF) \
     $(CHECK_LAYOUT_RUN) scripts/view_check_block.tcl > $(4)/$(1)_$(2)/block.log 2>&1 \
  && echo "view check $(1) $(2): parent session with $(3) (log $(4)/$(1)_$(2)/parent.log)" \
  && VIEW_CHECK_CORNER=$(2) VIEW_CHECK_MODE=$(1) VIEW_CHECK_TIMING=$(4)/$(1)_$(2)/block.txt \
     VIEW_CHECK_MODEL=$(3) VIEW_CHECK_LEF=$(VIEW_CHECK_LEF) VIEW_CHECK_SDC=$(VIEW_CHECK_SDC_$(1)) \
     VIEW_CHECK_TOLERANCE=$(VIEW_CHECK_TOLERANCE) VIEW_CHECK_REPORT=$(4)/$(1)_$(2).txt \
     $(CHECK_LAYOUT_RUN) scripts/view_check.tcl > $(4)/$(1)_$(2)/parent.log 2>&1 \
  && grep -q "^VIEW CHECK PASS" $(4)/$(1)_$(2).txt

.PHONY: check-views check-views-bad $(addprefix check-views-,$(VIEW_CHECK_RUNS))

check-views: $(addprefix check-views-,$(VIEW_CHECK_RUNS))

$(addprefix check-views-,$(VIEW_CHECK_RUNS)): check-views-%:
	@$(call view_check_run,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(VIEW_CHECK_DIR)/$(SYNTH_TOP)_$(word 2,$(subst _, ,$*)).lib,$(VIEW_CHECK_OUT)) \
	  || { if test -f $(VIEW_CHECK_OUT)/$*.txt; then grep "^FAIL" $(VIEW_CHECK_OUT)/$*.txt | head -n 20; \
	       tail -n 1 $(VIEW_CHECK_OUT)/$*.txt; else tail -n 20 $(VIEW_CHECK_OUT)/$*/*.log; \
	       echo "VIEW CHECK FAIL $*: no report"; fi; exit 1; }
	@sed -n '/^largest/,/^$$/p' $(VIEW_CHECK_OUT)/$*.txt
	@tail -n 1 $(VIEW_CHECK_OUT)/$*.txt

# BAD MODELS
# The FF model passed as the SS one, the TT model passed as the FF one, and
# the SS model without the setup arc of psum_ready must all fail.
check-views-bad:
	@mkdir -p $(VIEW_CHECK_BAD)
	@! ( $(call view_check_run,func,ss,$(VIEW_CHECK_DIR)/$(SYNTH_TOP)_ff.lib,$(VIEW_CHECK_BAD)/other_corner) )
	grep -m 3 "^FAIL .*difference" $(VIEW_CHECK_BAD)/other_corner/func_ss.txt
	tail -n 1 $(VIEW_CHECK_BAD)/other_corner/func_ss.txt
	@! ( $(call view_check_run,func,ff,$(VIEW_CHECK_DIR)/$(SYNTH_TOP)_tt.lib,$(VIEW_CHECK_BAD)/typical) )
	grep -m 3 "^FAIL .*difference" $(VIEW_CHECK_BAD)/typical/func_ff.txt
	tail -n 1 $(VIEW_CHECK_BAD)/typical/func_ff.txt
	tclsh scripts/view_check_drop_arc.tcl $(VIEW_CHECK_DIR)/$(SYNTH_TOP)_ss.lib psum_ready setup_rising $(VIEW_CHECK_BAD)/dropped_arc.lib
	@! ( $(call view_check_run,func,ss,$(VIEW_CHECK_BAD)/dropped_arc.lib,$(VIEW_CHECK_BAD)/dropped_arc) )
	grep "^FAIL psum_ready setup: no path in the model" $(VIEW_CHECK_BAD)/dropped_arc/func_ss.txt
	@echo "view check failed on all three bad models"
