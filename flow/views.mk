# ============================================================================
# views.mk : hand-off views of the block
# ============================================================================

VIEW_CORNERS = slow typ fast
VIEW_MODES   = func shift

LIBS_slow    = $(SLOW_LIBS) $(SLOW_MACRO_LIBS)
LIBS_typ     = $(TYP_LIBS) $(TYP_MACRO_LIBS)
LIBS_fast    = $(FAST_LIBS) $(FAST_MACRO_LIBS)
export LIBS_slow LIBS_typ LIBS_fast

# Netlists and Liberty views alone are timed by OpenSTA
STA          = sta -no_init -no_splash -exit -threads 1

VIEWS = $(BUILD)/final.gds $(BUILD)/final_abstract.lef $(BUILD)/final_pins.txt \
        $(BUILD)/final.v $(BUILD)/final_chains.txt \
        $(foreach corner,$(VIEW_CORNERS),$(BUILD)/final_$(corner).lib $(BUILD)/final_$(corner).spef) \
        $(foreach mode,$(VIEW_MODES),$(BUILD)/final_$(mode).sdc)

.PHONY: views check-views check-abstract check-timing-model check-handoff-sdc

views: $(VIEWS)

# Written by the finish stage with the final database
$(BUILD)/final.v $(BUILD)/final.def $(BUILD)/final.spef: $(BUILD)/final.odb ;

# ----------------------------------------------------------------------------
# Abstract, pin table and scan chains
# ----------------------------------------------------------------------------
$(BUILD)/final_abstract.lef $(BUILD)/final_pins.txt &: $(BUILD)/final.odb flow/open.tcl flow/abstract.tcl
	$(call run,$(OPENROAD) flow/abstract.tcl,abstract)

$(BUILD)/final_chains.txt: $(BUILD)/final.v flow/scan_description.py
	python3 flow/scan_description.py $(BUILD)/final.v --top $(TOP) --chains $(SCAN_CHAINS) \
	    --clock-ports clk_core clk_fabric --out $@ > $(BUILD)/logs/scan_description.log 2>&1 \
	    || { tail -n 20 $(BUILD)/logs/scan_description.log; exit 1; }

# ----------------------------------------------------------------------------
# Hand-off constraints and corner parasitics
# ----------------------------------------------------------------------------
# Each mode is read at each corner in a session of its own, as in sign-off,
# and the corners are then joined into one SDC for the mode. The functional
# session writes the corner's SPEF, the extracted one with the sign-off's
# scale of wire capacitance in its unit line.
define handoff_sdc_corner
$(BUILD)/handoff/$(1)_$(2).sdc: $(BUILD)/final.odb $(BUILD)/final.spef constraints/$(1).sdc $(LIBS_$(2)) \
        flow/open.tcl flow/handoff_sdc.tcl $(if $(filter-out func,$(1)),$(BUILD)/handoff/func_$(2).sdc)
	MODE=$(1) CORNER=$(2) LIBS="$(LIBS_$(2))" SDC_FILES=constraints/$(1).sdc \
	    $$(call run,$$(OPENROAD) flow/handoff_sdc.tcl,handoff_sdc_$(1)_$(2))
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call handoff_sdc_corner,$(mode),$(corner)))))

$(BUILD)/final_%.sdc: $(foreach corner,$(VIEW_CORNERS),$(BUILD)/handoff/%_$(corner).sdc) flow/handoff_sdc.tcl
	MODE=$* $(call run,$(OPENROAD) flow/handoff_sdc.tcl,handoff_sdc_$*)

$(foreach corner,$(VIEW_CORNERS),$(BUILD)/final_$(corner).spef): $(BUILD)/final_%.spef: $(BUILD)/handoff/func_%.sdc ;

# ----------------------------------------------------------------------------
# Timing models
# ----------------------------------------------------------------------------
# One session for each corner, on the corner's SPEF and with the clock slews
# that the functional hand-off session wrote with it
$(BUILD)/final_%.lib: $(BUILD)/final.odb $(BUILD)/handoff/func_%.sdc $(SDC_FILES) \
        $(SLOW_MACRO_LIBS) $(FAST_MACRO_LIBS) $(TYP_MACRO_LIBS) flow/open.tcl flow/timing_model.tcl
	CORNER=$* LIBS="$(LIBS_$*)" $(call run,$(OPENROAD) flow/timing_model.tcl,timing_model_$*)

# ----------------------------------------------------------------------------
# Checks of the views
# ----------------------------------------------------------------------------
# Test cases: ABSTRACT_EDIT, MODEL_EDIT and HANDOFF_SDC_EDIT name a sed script
# of tests/cases
ABSTRACT_EDIT    ?=
MODEL_EDIT       ?=
HANDOFF_SDC_EDIT ?=
MODEL_CORNERS    ?= $(VIEW_CORNERS)

check-views: check-abstract check-timing-model check-handoff-sdc

check-abstract: $(BUILD)/final_abstract.lef $(BUILD)/final_pins.txt $(BUILD)/final.def
	ABSTRACT=$(BUILD)/final_abstract.lef DEF=$(BUILD)/final.def PIN_ORDER=$(PIN_ORDER) \
	    PIN_TABLE=$(BUILD)/final_pins.txt WORK=$(BUILD)/checks/abstract ABSTRACT_EDIT=$(ABSTRACT_EDIT) \
	    $(OPENROAD) scripts/check_abstract.tcl

check-timing-model: $(foreach corner,$(MODEL_CORNERS),$(BUILD)/final_$(corner).lib $(BUILD)/final_$(corner).spef) \
        $(BUILD)/final_func.sdc $(BUILD)/final.v
	@failed=""; \
	for corner in $(MODEL_CORNERS); do \
	    CORNER=$$corner WORK=$(BUILD)/checks/timing_model \
	        MODEL_EDIT=$(MODEL_EDIT) $(OPENROAD) scripts/check_timing_model.tcl || failed="$$failed $$corner"; \
	done; \
	if [ -n "$$failed" ]; then echo "TIMING MODEL CHECK FAIL:$$failed"; exit 1; fi

check-handoff-sdc: $(foreach mode,$(VIEW_MODES),$(BUILD)/final_$(mode).sdc) $(BUILD)/final.v
	@failed=""; \
	for mode in $(VIEW_MODES); do \
	    MODE=$$mode WORK=$(BUILD)/checks/handoff_sdc HANDOFF_SDC_EDIT=$(HANDOFF_SDC_EDIT) \
	        $(STA) scripts/check_handoff_sdc.tcl || failed="$$failed $$mode"; \
	done; \
	if [ -n "$$failed" ]; then echo "HANDOFF SDC CHECK FAIL:$$failed"; exit 1; fi
