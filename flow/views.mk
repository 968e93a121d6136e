# ============================================================================
# views.mk : hand-off views of the block
# ============================================================================

.PHONY: views

views: $(BUILD)/final.gds $(foreach corner,slow typ fast,$(BUILD)/final_$(corner).lib)

# Block timing views, one session for each corner
$(BUILD)/final_slow.lib: LIBS = $(SLOW_LIBS) $(SLOW_MACRO_LIBS)
$(BUILD)/final_typ.lib:  LIBS = $(TYP_LIBS) $(TYP_MACRO_LIBS)
$(BUILD)/final_fast.lib: LIBS = $(FAST_LIBS) $(FAST_MACRO_LIBS)
$(BUILD)/final_%.lib: $(BUILD)/final.odb $(FAST_MACRO_LIBS) $(TYP_MACRO_LIBS) flow/open.tcl flow/timing_model.tcl
	CORNER=$* LIBS="$(LIBS)" $(call run,$(OPENROAD) flow/timing_model.tcl,timing_model_$*)

