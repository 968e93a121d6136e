# ============================================================================
# Makefile : synthesis, floorplan, power grid and placement
# ============================================================================

DESIGN      ?= cerium_xbar
DESIGN_JSON ?= design.json
BUILD       ?= build/$(DESIGN)
SIGNOFF_OUT ?= build/signoff/early

.DEFAULT_GOAL := place

TOP         := $(shell jq -r .top $(DESIGN_JSON))
KIT         := $(shell jq -r .platform $(DESIGN_JSON))
RTL_FILES   := $(wildcard $(shell jq -r '.files[]' $(DESIGN_JSON)))
SDC_FILES   := $(shell jq -r '.flow.sdc[]' $(DESIGN_JSON))

include flow/config.mk
-include model/model.mk
include scripts/compare.mk
include scripts/checks.mk
include scripts/formal.mk
include flow/views.mk

OPENROAD    = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit
export TOP KIT RTL_FILES SDC_FILES BUILD THREADS
export SYNTH_LIBS MACRO_LIBS DONT_USE_CELLS TIE_HIGH TIE_LOW PASS_BUFFER
export ABC_DRIVER ABC_LOAD_FF CLOCK_PERIOD_PS
export KIT_DIR TECH_LEF CELL_LEF MACRO_LEF SLOW_LIBS SLOW_MACRO_LIBS FAST_LIBS FAST_MACRO_LIBS SRAM
export CORE_WIDTH CORE_HEIGHT DIE_MARGIN MACRO_WEST_GAP MACRO_CHANNEL
export MACRO_BACK_GAP MACRO_HALO_X MACRO_HALO_Y PIN_ORDER SCAN_CHAINS ROUTING_LAYERS
export PLACE_DENSITY TIMING_DRIVEN REPEATER_DONT_USE
export CTS_BUFFERS CTS_ROOT_BUFFER CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_BUF_DISTANCE CTS_WIRE_LAYER CTS_LEAF_REACH CTS_LEAF_WINDOW CTS_SINK_REACH HOLD_MARGIN
export FILL_CELLS ANTENNA_CELL ROUTE_ITERATIONS ECO_SLEW_MARGIN ECO_DRIVE_BUFFER ECO_CLOCK_SLEW ECO_MACRO_SLEW ECO_PATH_SLEW ECO_SETUP_MARGIN ECO_PORT_WINDOW ECO_HOLD_SWAP ECO_FIX_MARGIN ECO_FIX_BUFFERS ECO_CLOCK_LATE ECO_CLOCK_DETOUR

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# Each stage depends on a stamp that holds the hashes of its inputs and the
# values of its settings. The stamp is rewritten only when that content
# changes, so a touched but unchanged file redoes nothing.
inputs_synth        = $(RTL_FILES) $(DESIGN_JSON) flow/synth.tcl
settings_synth      = KIT TOP SYNTH_LIBS MACRO_LIBS DONT_USE_CELLS CLOCK_PERIOD_PS \
                      ABC_DRIVER ABC_LOAD_FF TIE_HIGH TIE_LOW PASS_BUFFER
inputs_floorplan    = $(BUILD)/synth.v $(SLOW_MACRO_LIBS) $(SDC_FILES) $(PIN_ORDER) flow/open.tcl flow/pin_cells.tcl flow/floorplan.tcl
settings_floorplan  = CORE_WIDTH CORE_HEIGHT DIE_MARGIN MACRO_WEST_GAP MACRO_CHANNEL \
                      MACRO_BACK_GAP MACRO_HALO_X MACRO_HALO_Y SCAN_CHAINS ROUTING_LAYERS SLOW_LIBS
inputs_pdn          = $(BUILD)/floorplan.odb flow/open.tcl flow/pin_cells.tcl flow/pdn.tcl
settings_pdn        =
inputs_global_place = $(BUILD)/pdn.odb $(SDC_FILES) flow/open.tcl flow/pin_cells.tcl flow/global_place.tcl flow/preplace.tcl flow/scan_chains.tcl
settings_global_place = PLACE_DENSITY TIMING_DRIVEN
inputs_place        = $(BUILD)/global_place.odb $(SDC_FILES) flow/open.tcl flow/pin_cells.tcl flow/place.tcl
settings_place      = REPEATER_DONT_USE
inputs_cts          = $(BUILD)/place.odb $(FAST_MACRO_LIBS) $(SDC_FILES) flow/open.tcl flow/pin_cells.tcl flow/cts.tcl
settings_cts        = CTS_BUFFERS CTS_ROOT_BUFFER CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER \
                      CTS_BUF_DISTANCE CTS_WIRE_LAYER CTS_LEAF_REACH CTS_LEAF_WINDOW CTS_SINK_REACH \
                      HOLD_MARGIN REPEATER_DONT_USE FAST_LIBS
inputs_global_route = $(BUILD)/cts.odb $(SDC_FILES) flow/open.tcl flow/pin_cells.tcl flow/global_route.tcl
settings_global_route = HOLD_MARGIN REPEATER_DONT_USE ANTENNA_CELL
inputs_route        = $(BUILD)/global_route.odb $(SDC_FILES) flow/open.tcl flow/pin_cells.tcl flow/route.tcl
settings_route      = FILL_CELLS ANTENNA_CELL ROUTE_ITERATIONS
inputs_eco_1        = $(BUILD)/route.odb $(SDC_FILES) flow/open.tcl flow/pin_cells.tcl flow/eco.tcl
spef_eco_1          = $(BUILD)/route.spef
settings_eco_1      = HOLD_MARGIN ECO_SLEW_MARGIN ECO_DRIVE_BUFFER ECO_CLOCK_SLEW ECO_MACRO_SLEW ECO_PATH_SLEW ECO_SETUP_MARGIN ECO_PORT_WINDOW ECO_HOLD_SWAP CTS_LEAF_REACH CTS_ROOT_BUFFER REPEATER_DONT_USE FILL_CELLS ANTENNA_CELL ROUTE_ITERATIONS
inputs_eco_2        = $(BUILD)/eco_1.odb $(SDC_FILES) flow/open.tcl flow/pin_cells.tcl flow/eco.tcl
spef_eco_2          = $(BUILD)/eco_1.spef
settings_eco_2      = $(settings_eco_1)
inputs_eco          = $(BUILD)/eco_2.odb $(SDC_FILES) flow/open.tcl flow/pin_cells.tcl flow/eco.tcl
spef_eco            = $(BUILD)/eco_2.spef
settings_eco        = $(settings_eco_1)
inputs_eco_4        = $(BUILD)/eco.odb $(SDC_FILES) flow/open.tcl flow/pin_cells.tcl flow/eco.tcl
spef_eco_4          = $(BUILD)/eco.spef
settings_eco_4      = $(settings_eco_1)
inputs_eco_clock    = $(BUILD)/eco_4.odb $(SDC_FILES) flow/open.tcl flow/pin_cells.tcl flow/eco_clock.tcl
spef_eco_clock      = $(BUILD)/eco_4.spef
settings_eco_clock  = ECO_CLOCK_LATE ECO_CLOCK_DETOUR CTS_CLUSTER_DIAMETER FILL_CELLS ANTENNA_CELL ROUTE_ITERATIONS
inputs_eco_fix      = $(BUILD)/eco_clock.odb $(SDC_FILES) flow/open.tcl flow/pin_cells.tcl flow/eco_fix.tcl
spef_eco_fix        = $(BUILD)/eco_clock.spef
settings_eco_fix    = HOLD_MARGIN ECO_FIX_MARGIN ECO_FIX_BUFFERS FILL_CELLS ANTENNA_CELL ROUTE_ITERATIONS
inputs_extract_route = $(BUILD)/route.odb flow/open.tcl flow/pin_cells.tcl flow/extract.tcl
inputs_extract_eco_1 = $(BUILD)/eco_1.odb flow/open.tcl flow/pin_cells.tcl flow/extract.tcl
inputs_extract_eco_2 = $(BUILD)/eco_2.odb flow/open.tcl flow/pin_cells.tcl flow/extract.tcl
inputs_extract_eco  = $(BUILD)/eco.odb flow/open.tcl flow/pin_cells.tcl flow/extract.tcl
inputs_extract_eco_4 = $(BUILD)/eco_4.odb flow/open.tcl flow/pin_cells.tcl flow/extract.tcl
inputs_extract_eco_clock = $(BUILD)/eco_clock.odb flow/open.tcl flow/pin_cells.tcl flow/extract.tcl
inputs_finish       = $(BUILD)/eco_fix.odb $(SDC_FILES) flow/open.tcl flow/pin_cells.tcl flow/finish.tcl
settings_finish     = FILL_CELLS

# A SPEF is hashed without its date line, so that extracting the same
# database again redoes no ECO round.
$(BUILD)/stamps/%.sha: FORCE
	@mkdir -p $(@D) $(BUILD)/logs $(BUILD)/reports
	@{ sha256sum $(inputs_$*); \
	   $(foreach f,$(spef_$*),grep -v '^\*DATE' $(f) | sha256sum | sed 's|-$$|$(f)|';) \
	   $(foreach v,$(settings_$*),echo '$(v)=$($(v))';) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/stamps/floorplan.sha:    | $(BUILD)/synth.v $(SLOW_MACRO_LIBS)
$(BUILD)/stamps/pdn.sha:          | $(BUILD)/floorplan.odb
$(BUILD)/stamps/global_place.sha: | $(BUILD)/pdn.odb
$(BUILD)/stamps/place.sha:        | $(BUILD)/global_place.odb
$(BUILD)/stamps/cts.sha:          | $(BUILD)/place.odb $(FAST_MACRO_LIBS)
$(BUILD)/stamps/global_route.sha: | $(BUILD)/cts.odb
$(BUILD)/stamps/route.sha:        | $(BUILD)/global_route.odb
$(BUILD)/stamps/eco_1.sha:        | $(BUILD)/route.odb $(BUILD)/route.spef
$(BUILD)/stamps/eco_2.sha:        | $(BUILD)/eco_1.odb $(BUILD)/eco_1.spef
$(BUILD)/stamps/eco.sha:          | $(BUILD)/eco_2.odb $(BUILD)/eco_2.spef
$(BUILD)/stamps/eco_4.sha:        | $(BUILD)/eco.odb $(BUILD)/eco.spef
$(BUILD)/stamps/eco_clock.sha:    | $(BUILD)/eco_4.odb $(BUILD)/eco_4.spef
$(BUILD)/stamps/eco_fix.sha:      | $(BUILD)/eco_clock.odb $(BUILD)/eco_clock.spef
$(BUILD)/stamps/finish.sha:       | $(BUILD)/eco_fix.odb
$(BUILD)/stamps/extract_route.sha: | $(BUILD)/route.odb
$(BUILD)/stamps/extract_eco_1.sha: | $(BUILD)/eco_1.odb
$(BUILD)/stamps/extract_eco_2.sha: | $(BUILD)/eco_2.odb
$(BUILD)/stamps/extract_eco.sha:  | $(BUILD)/eco.odb
$(BUILD)/stamps/extract_eco_4.sha: | $(BUILD)/eco_4.odb
$(BUILD)/stamps/extract_eco_clock.sha: | $(BUILD)/eco_clock.odb

FORCE:

# The SRAM's Liberty gives A_DOUT a limit of 6.4e-14 pF, which stops
# repair_design. The flow reads a copy with 0.064 pF, the last load of the
# pin's own delay tables.
$(BUILD)/kit/%.lib: $(KIT_DIR)/lib/%.lib
	@mkdir -p $(@D)
	sed 's/max_capacitance  *: *"6.4e-14"/max_capacitance : 0.064/' $< > $@
	grep -q 'max_capacitance : 0.064' $@

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
# The log keeps all of a run, and a failure prints its last lines
run = $(1) > $(BUILD)/logs/$(2).log 2>&1 || { tail -n 20 $(BUILD)/logs/$(2).log; exit 1; }

$(BUILD)/synth.v: $(BUILD)/stamps/synth.sha
	OUT_DIR=$(BUILD) $(call run,yosys -c flow/synth.tcl,synth)

$(BUILD)/floorplan.odb: $(BUILD)/stamps/floorplan.sha
	$(call run,$(OPENROAD) flow/floorplan.tcl,floorplan)

$(BUILD)/pdn.odb: $(BUILD)/stamps/pdn.sha
	$(call run,$(OPENROAD) flow/pdn.tcl,pdn)

$(BUILD)/global_place.odb: $(BUILD)/stamps/global_place.sha
	$(call run,$(OPENROAD) flow/global_place.tcl,global_place)

$(BUILD)/place.odb: $(BUILD)/stamps/place.sha
	$(call run,$(OPENROAD) flow/place.tcl,place)

$(BUILD)/cts.odb: $(BUILD)/stamps/cts.sha
	$(call run,$(OPENROAD) flow/cts.tcl,cts)

$(BUILD)/global_route.odb: $(BUILD)/stamps/global_route.sha
	$(call run,$(OPENROAD) flow/global_route.tcl,global_route)

$(BUILD)/route.odb: $(BUILD)/stamps/route.sha
	$(call run,$(OPENROAD) flow/route.tcl,route)

$(BUILD)/route.spef: $(BUILD)/stamps/extract_route.sha
	STAGE=route $(call run,$(OPENROAD) flow/extract.tcl,extract)

# Four ECO rounds, each on the extracted wires of the database before it.
# Each sees the rerouted nets of the one before as routed, and a round that
# finds every limit met keeps its database as it is. The third is there for
# the delay cells: in trial t6 a third round swapped the delay cell on the
# three paths that two rounds left at -0.131 ns and met setup at +0.106 ns.
# The fourth is there for the nets that a round routes long: in run r17 each
# of the first three rounds left new long routes in lane 2's channel, and the
# third ended at -0.091 ns on one path with one antenna violation.
$(BUILD)/eco_1.odb: $(BUILD)/stamps/eco_1.sha
	ECO_FROM=route ECO_TO=eco_1 $(call run,$(OPENROAD) flow/eco.tcl,eco_1)

$(BUILD)/eco_1.spef: $(BUILD)/stamps/extract_eco_1.sha
	STAGE=eco_1 $(call run,$(OPENROAD) flow/extract.tcl,extract_eco_1)

$(BUILD)/eco_2.odb: $(BUILD)/stamps/eco_2.sha
	ECO_FROM=eco_1 ECO_TO=eco_2 $(call run,$(OPENROAD) flow/eco.tcl,eco_2)

$(BUILD)/eco_2.spef: $(BUILD)/stamps/extract_eco_2.sha
	STAGE=eco_2 $(call run,$(OPENROAD) flow/extract.tcl,extract_eco_2)

$(BUILD)/eco.odb: $(BUILD)/stamps/eco.sha
	ECO_FROM=eco_2 ECO_TO=eco $(call run,$(OPENROAD) flow/eco.tcl,eco)

$(BUILD)/eco.spef: $(BUILD)/stamps/extract_eco.sha
	STAGE=eco $(call run,$(OPENROAD) flow/extract.tcl,extract_eco)

$(BUILD)/eco_4.odb: $(BUILD)/stamps/eco_4.sha
	ECO_FROM=eco ECO_TO=eco_4 $(call run,$(OPENROAD) flow/eco.tcl,eco_4)

$(BUILD)/eco_4.spef: $(BUILD)/stamps/extract_eco_4.sha
	STAGE=eco_4 $(call run,$(OPENROAD) flow/extract.tcl,extract_eco_4)

# Branches of the register clock tree that arrive late lose the buffers that
# split no wire, before the last sizing, which times the result
$(BUILD)/eco_clock.odb: $(BUILD)/stamps/eco_clock.sha
	ECO_FROM=eco_4 ECO_TO=eco_clock $(call run,$(OPENROAD) flow/eco_clock.tcl,eco_clock)

$(BUILD)/eco_clock.spef: $(BUILD)/stamps/extract_eco_clock.sha
	STAGE=eco_clock $(call run,$(OPENROAD) flow/extract.tcl,extract_eco_clock)

# The last violations are mended by buffer sizing timed on the extracted
# wires, because each round's repair times the nets it changes on estimates
$(BUILD)/eco_fix.odb: $(BUILD)/stamps/eco_fix.sha
	ECO_FROM=eco_clock ECO_TO=eco_fix $(call run,$(OPENROAD) flow/eco_fix.tcl,eco_fix)

$(BUILD)/final.odb: $(BUILD)/stamps/finish.sha
	$(call run,$(OPENROAD) flow/finish.tcl,finish)

$(BUILD)/final.gds: $(BUILD)/final.odb flow/stream.py
	$(call run,klayout -zz -r flow/stream.py,stream)

# One stage again on the database that the last one saved, by hand
stage-%:
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	$(call run,$(OPENROAD) flow/$*.tcl,$*)

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
.PHONY: synth synth-sky130 floorplan pdn global-place place cts global-route route eco finish gds views
.PHONY: check-floorplan early ci-flow ci signoff netlist-def

synth:        $(BUILD)/synth.v
floorplan:    $(BUILD)/floorplan.odb
pdn:          $(BUILD)/pdn.odb
global-place: $(BUILD)/global_place.odb
place:        $(BUILD)/place.odb
cts:          $(BUILD)/cts.odb
global-route: $(BUILD)/global_route.odb
route:        $(BUILD)/route.odb
eco:          $(BUILD)/eco_fix.odb
finish:       $(BUILD)/final.odb
gds:          $(BUILD)/final.gds

synth-sky130:
	$(MAKE) synth netlist-def DESIGN=cerium_xbar_sky130 DESIGN_JSON=designs/cerium_xbar_sky130.json \
	    BUILD=build/cerium_xbar_sky130

# The reference's netlist as an unplaced DEF, for the sign-off logic checks
netlist-def: $(BUILD)/synth.v
	$(call run,$(OPENROAD) flow/netlist_def.tcl,netlist_def)

check-floorplan: $(BUILD)/global_place.odb
	$(call run,$(OPENROAD) scripts/check_floorplan.tcl,check_floorplan)

early: $(BUILD)/global_place.odb
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/global_place.odb --out $(SIGNOFF_OUT) -j $(THREADS)

ci-flow: check-floorplan early

# Every landing: sources, bench, the assertion case and the bench cases, the
# flow to global placement, and the early sign-off of both levels, the
# reference on its netlist
ci:
	signoff run signoff/cerium_xbar.toml --only lock,design,bench,mutants,coverage -j $(THREADS)
	$(MAKE) assertion-cases
	$(MAKE) bench-cases
	$(MAKE) ci-flow
	$(MAKE) synth-sky130
	signoff run signoff/cerium_xbar_sky130.toml --early build/cerium_xbar_sky130/synth.v \
	    --out build/signoff/early_sky130 -j $(THREADS)

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Every level from a clean checkout to GDS, the sign-off command on both, and
# the project's own checks. Each step runs whatever failed before it, and
# the target fails at the end if any did.
SIGNOFF_STEPS = signoff-block signoff-reference check-floorplan check-views scan-sim xcheck \
                clock-report utilization compare-logs

signoff:
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	    $(MAKE) $$step ODB=$(BUILD)/final.odb NETLIST=$(BUILD)/final.v SCAN_NETLIST=$(BUILD)/final.v \
	        CLOCK_DB=$(BUILD)/final.odb || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff steps failed:$$failed"; exit 1; fi

signoff-block: views
	signoff run signoff/cerium_xbar.toml --record -j $(THREADS)

signoff-reference:
	$(MAKE) synth-sky130
	signoff run signoff/cerium_xbar_sky130.toml --only function,logic -j $(THREADS)
