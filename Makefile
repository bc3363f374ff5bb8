# ============================================================================
# Makefile  Build stages of lismoren_l1p
# ============================================================================

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

TOP     := lismoren_l1p
BUILD   := build
VIEWS   := $(BUILD)/views
WORK    := $(CURDIR)/$(BUILD)/flow
RESULTS := $(WORK)/results/sky130hd/$(TOP)/base
REPORTS := $(WORK)/reports/sky130hd/$(TOP)/base
SIGNOFF := signoff run signoff/$(TOP).toml

KIT_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_LIBS := $(VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
             $(VIEWS)/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
VIEW_FILES := $(SRAM_LIBS) \
              $(VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
              $(VIEWS)/sky130_sram_1kbyte_1rw1r_32x256_8.lef

# The design's sources, in the order design.json gives them.
SOURCES = $(shell test -f design.json && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK) \
    BUILD_DIR=$(CURDIR)/$(BUILD) $(FLOW_TOOLS)

.PHONY: all synth floorplan place cts route finish equivalence early bench cases signoff \
        check-floorplan check-flow ci clean grt timing-cts timing-grt timing-route views views-frozen pin-tables \
        bench-sim mutants-last-error ir-sources check-ir-sources FORCE

all: place

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stage's stamp holds the hash of its inputs and is rewritten only when
# that hash changes, so a stage is redone for new content and not new dates.
define stamp
@mkdir -p $(dir $(1))
@sha256sum $(2) > $(1).new
@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# $(call timed,STAGE,COMMANDS) records the wall time of a stage.
define timed
@start=$$(date +%s); $(2); echo "$(1): $$(( $$(date +%s) - start )) s on $(THREADS) threads" | tee $(BUILD)/$(1)/time.txt
endef

# ----------------------------------------------------------------------------
# SRAM views
# ----------------------------------------------------------------------------

$(VIEWS)/inputs.sha256: FORCE
	$(call stamp,$@,flow/sram_views.py)

$(VIEW_FILES) &: $(VIEWS)/inputs.sha256
	python3 flow/sram_views.py $(VIEWS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: $(BUILD)/synth/$(TOP).v

$(BUILD)/synth/inputs.sha256: $(VIEW_FILES) FORCE
	@test -f design.json || { echo "design.json is missing"; exit 1; }
	$(call stamp,$@,design.json $(SOURCES) tools/synth.tcl tools/tools.mk constraints/func.sdc $(VIEW_FILES))

$(BUILD)/synth/$(TOP).v: $(BUILD)/synth/inputs.sha256 $(VIEW_FILES)
	rm -rf $(BUILD)/synth/stages
	$(call timed,synth,$(call synthesize,$(BUILD)/synth,$(VIEWS),constraints/func.sdc,$(SOURCES)) > $(BUILD)/synth/synth.log 2>&1)
	grep -E "^(cells|registers|area|worst slack)" $(BUILD)/synth/synth.log

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

PIN_TABLES := flow/pins/north.csv flow/pins/south.csv flow/pins/east.csv flow/pins/west.csv

FLOORPLAN_SCRIPTS := flow/config.mk flow/outline.tcl flow/scan_swap.tcl flow/macros.tcl flow/pins.tcl \
                     $(PIN_TABLES) flow/tapcell.tcl flow/pdn.tcl flow/routing_layers.tcl flow/export.tcl \
                     tools/tools.mk

floorplan: $(BUILD)/floorplan/$(TOP).odb

$(BUILD)/floorplan/inputs.sha256: $(BUILD)/synth/$(TOP).v FORCE
	$(call stamp,$@,$(BUILD)/synth/$(TOP).v constraints/func.sdc $(FLOORPLAN_SCRIPTS) $(VIEW_FILES))

$(BUILD)/floorplan/$(TOP).odb: $(BUILD)/floorplan/inputs.sha256 $(BUILD)/synth/$(TOP).v
	mkdir -p $(RESULTS)
	cp $(BUILD)/synth/$(TOP).v $(RESULTS)/1_2_yosys.v
	cp constraints/func.sdc $(RESULTS)/1_2_yosys.sdc
	$(call timed,floorplan,$(FLOW) do-1_synth do-floorplan > $(BUILD)/floorplan/flow.log 2>&1)
	cp $(RESULTS)/2_floorplan.odb $@
	STAGE_ODB=$@ STAGE_DEF=$(@:.odb=.def) STAGE_NETLIST=$(@:.odb=.v) \
	    $(call layout_script,flow/export.tcl,$(BUILD)/floorplan/export.log)

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

place: $(BUILD)/place/$(TOP).odb

$(BUILD)/place/inputs.sha256: $(BUILD)/floorplan/inputs.sha256 FORCE
	$(call stamp,$@,$(BUILD)/floorplan/inputs.sha256 flow/scan_stitch.tcl flow/tie_padding.tcl flow/place_checks.tcl)

$(BUILD)/place/$(TOP).odb: $(BUILD)/place/inputs.sha256 $(BUILD)/floorplan/$(TOP).odb
	$(call timed,place,$(FLOW) do-place > $(BUILD)/place/flow.log 2>&1)
	cp $(RESULTS)/3_place.odb $@
	STAGE_ODB=$@ STAGE_DEF=$(@:.odb=.def) STAGE_NETLIST=$(@:.odb=.v) \
	    $(call layout_script,flow/export.tcl,$(BUILD)/place/export.log)
	STAGE_ODB=$@ REPORT_DIR=$(BUILD)/place FUNC_SDC=constraints/func.sdc \
	    SLOW_LIB_FILES="$(KIT_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIBS)" \
	    FAST_LIB_FILES="$(KIT_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIBS)" \
	    $(call layout_script,flow/place_checks.tcl,$(BUILD)/place/checks.log)

# ----------------------------------------------------------------------------
# Clock tree, routing and finishing
# ----------------------------------------------------------------------------

cts: $(BUILD)/cts/$(TOP).odb

$(BUILD)/cts/inputs.sha256: $(BUILD)/place/inputs.sha256 FORCE
	$(call stamp,$@,$(BUILD)/place/inputs.sha256 flow/tie_padding.tcl flow/post_cts.tcl)

$(BUILD)/cts/$(TOP).odb: $(BUILD)/cts/inputs.sha256 $(BUILD)/place/$(TOP).odb
	$(call timed,cts,$(FLOW) do-cts > $(BUILD)/cts/flow.log 2>&1)
	cp $(RESULTS)/4_cts.odb $@
	STAGE_ODB=$@ STAGE_DEF=$(@:.odb=.def) STAGE_NETLIST=$(@:.odb=.v) \
	    $(call layout_script,flow/export.tcl,$(BUILD)/cts/export.log)

grt: $(BUILD)/grt/$(TOP).odb

$(BUILD)/grt/inputs.sha256: $(BUILD)/cts/inputs.sha256 FORCE
	$(call stamp,$@,$(BUILD)/cts/inputs.sha256 flow/global_route.tcl flow/post_global_route.tcl)

$(BUILD)/grt/$(TOP).odb: $(BUILD)/grt/inputs.sha256 $(BUILD)/cts/$(TOP).odb
	$(call timed,grt,$(FLOW) do-5_1_grt > $(BUILD)/grt/flow.log 2>&1)
	cp $(RESULTS)/5_1_grt.odb $@
	test ! -f $(REPORTS)/congestion.rpt || cp $(REPORTS)/congestion.rpt $(BUILD)/grt/congestion.rpt
	STAGE_ODB=$@ STAGE_DEF=$(@:.odb=.def) STAGE_NETLIST=$(@:.odb=.v) \
	    $(call layout_script,flow/export.tcl,$(BUILD)/grt/export.log)

route: $(BUILD)/route/$(TOP).odb

$(BUILD)/route/inputs.sha256: $(BUILD)/grt/inputs.sha256 FORCE
	$(call stamp,$@,$(BUILD)/grt/inputs.sha256)

$(BUILD)/route/$(TOP).odb: $(BUILD)/route/inputs.sha256 $(BUILD)/grt/$(TOP).odb
	$(call timed,route,$(FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc > $(BUILD)/route/flow.log 2>&1)
	cp $(RESULTS)/5_route.odb $@
	STAGE_ODB=$@ STAGE_DEF=$(@:.odb=.def) STAGE_NETLIST=$(@:.odb=.v) \
	    $(call layout_script,flow/export.tcl,$(BUILD)/route/export.log)

finish: $(BUILD)/finish/$(TOP).odb

$(BUILD)/finish/inputs.sha256: $(BUILD)/route/inputs.sha256 FORCE
	$(call stamp,$@,$(BUILD)/route/inputs.sha256 flow/fill_layers.py flow/gds_pins.py)

$(BUILD)/finish/$(TOP).odb: $(BUILD)/finish/inputs.sha256 $(BUILD)/route/$(TOP).odb
	python3 flow/fill_layers.py $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt $(VIEWS)/sky130hd.lyt
	$(call timed,finish,$(FLOW) KLAYOUT_TECH_FILE=$(CURDIR)/$(VIEWS)/sky130hd.lyt do-finish do-gds > $(BUILD)/finish/flow.log 2>&1)
	cp $(RESULTS)/6_final.odb $@
	python3 flow/gds_pins.py $(RESULTS)/6_final.gds $(@:.odb=.gds) $(TOP)
	STAGE_ODB=$@ STAGE_DEF=$(@:.odb=.def) STAGE_NETLIST=$(@:.odb=.v) \
	    $(call layout_script,flow/export.tcl,$(BUILD)/finish/export.log)

# ----------------------------------------------------------------------------
# Stage timing
# ----------------------------------------------------------------------------

LIB_FILES_BY_CORNER = \
    SLOW_LIB_FILES="$(KIT_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIBS)" \
    TYPICAL_LIB_FILES="$(KIT_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib $(SRAM_LIBS)" \
    FAST_LIB_FILES="$(KIT_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIBS)"

# Each mode at the slow and fast corners, and func alone at the typical
# corner, where the clock-pin slew limit applies.
TIMING_RUNS := func:slow,fast shift:slow,fast func:typical

# $(call stage_timing,ODB,REPORT_DIR,PARASITICS)
define stage_timing
mkdir -p $(2)
for run in $(TIMING_RUNS); do \
    mode=$${run%%:*}; corners=$${run#*:}; corners=$${corners//,/ }; \
    STAGE_ODB=$(1) REPORT_DIR=$(2) PARASITICS=$(3) TIMING_MODE=$$mode \
    TIMING_CORNERS="$$corners" MODE_SDC=constraints/$$mode.sdc $(LIB_FILES_BY_CORNER) \
        $(call layout_script,flow/stage_timing.tcl,$(2)/timing_$${mode}_$${corners// /_}.log); \
done
cat $(2)/timing_*.rpt | grep -v "^sram_clock"
endef

timing-cts: $(BUILD)/cts/$(TOP).odb
	$(call stage_timing,$<,$(BUILD)/cts/timing,placement)

timing-grt: $(BUILD)/grt/$(TOP).odb
	$(call stage_timing,$<,$(BUILD)/grt/timing,global_routing)

timing-route: $(BUILD)/route/$(TOP).odb
	$(call stage_timing,$<,$(BUILD)/route/timing,extraction)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

HANDOFF := $(BUILD)/handoff
RC_RULES_DIR := $(PDK_ROOT)/sky130A/libs.tech/openlane

# corner, cell library and extraction rules
VIEW_CORNERS := slow:ss_100C_1v60:max typical:tt_025C_1v80:nom fast:ff_n40C_1v95:min
VIEW_CORNER_NAMES := $(foreach view,$(VIEW_CORNERS),$(firstword $(subst :, ,$(view))))

# The pin order of each edge with its placed centres, held to the pin tables.
pin-tables: $(BUILD)/finish/$(TOP).odb
	python3 scripts/pin_table.py $(BUILD)/finish/$(TOP).def $(HANDOFF) --tables flow/pins

# $(call handoff_views,ODB,DIR,RULES): GDS, LEF, netlists, SDC by mode, SPEF
# and Liberty by corner, each corner in a session of its own, and the pin
# tables, of a routed database beside its DEF and GDS. RULES is the stem of
# the extraction rules of each corner.
define handoff_views
mkdir -p $(2)
cp $(1:.odb=.gds) $(2)/$(TOP).gds
python3 scripts/pin_table.py $(1:.odb=.def) $(2) --tables flow/pins
for view in $(VIEW_CORNERS); do \
    IFS=: read corner lib rules <<< "$$view"; \
    STAGE_ODB=$(1) VIEW_DIR=$(2) VIEW_CORNER=$$corner \
    VIEW_LIB_FILES="$(KIT_LIB_DIR)/sky130_fd_sc_hd__$$lib.lib $(SRAM_LIBS)" \
    VIEW_RC_RULES=$(3).$$rules.calibre \
        $(call layout_script,flow/views.tcl,$(2)/views_$$corner.log); \
done
for mode in func shift; do \
    STAGE_ODB=$(1) VIEW_DIR=$(2) VIEW_MODE=$$mode \
    VIEW_LIB_FILES="$(KIT_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib $(SRAM_LIBS)" \
        $(call layout_script,flow/views_sdc.tcl,$(2)/views_sdc_$$mode.log); \
done
for file in $(TOP).gds $(TOP).lef $(TOP).v $(TOP)_power.v $(TOP)_func.sdc $(TOP)_shift.sdc \
    $(foreach corner,$(VIEW_CORNER_NAMES),$(TOP)_$(corner).lib $(TOP)_$(corner).spef) \
    $(foreach edge,north south east west,$(TOP)_pins_$(edge).csv); do \
    test -s $(2)/$$file || { echo "views: $(2)/$$file is missing"; exit 1; }; \
done
endef

# The hand-off views of the two designs: the frozen one in build/handoff/ and
# the kit-update ECO's in build/handoff/eco/.
views: views-frozen views-eco

views-frozen: $(BUILD)/finish/$(TOP).odb
	$(call handoff_views,$<,$(HANDOFF),$(RC_RULES_DIR)/rules.openrcx.sky130A)

# ----------------------------------------------------------------------------
# Kit update
# ----------------------------------------------------------------------------

.PHONY: kit

# Banned cells, layer RC and extraction rules of the ECO, from the installed
# kit. The summary is written last, so it stands for the whole folder.
kit: $(BUILD)/kit/summary.txt

$(BUILD)/kit/inputs.sha256: FORCE
	$(call stamp,$@,eco/kit_update.py)

$(BUILD)/kit/summary.txt: $(BUILD)/kit/inputs.sha256
	python3 eco/kit_update.py --out $(BUILD)/kit

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# The last netlist of the flow against the RTL.
equivalence: $(BUILD)/place/$(TOP).odb
	VIEWS_DIR=$(VIEWS) STAGES_DIR=$(BUILD)/synth/stages \
	    $(call prove,$(BUILD)/equivalence,$(BUILD)/place/$(TOP).v,$(SOURCES)) > $(BUILD)/equivalence.log 2>&1 \
	    || { tail -5 $(BUILD)/equivalence.log; exit 1; }
	tail -1 $(BUILD)/equivalence.log

check-flow: $(BUILD)/place/$(TOP).odb
	python3 scripts/check_flow.py $(BUILD)/place $(BUILD)/floorplan/flow.log $(BUILD)/place/flow.log

check-floorplan: $(BUILD)/place/$(TOP).odb
	python3 scripts/check_floorplan.py $(BUILD)/place/$(TOP).def flow/config.mk flow/pins \
	    --floorplan $(BUILD)/floorplan/$(TOP).def
	python3 scripts/test_check_floorplan.py $(BUILD)/place/$(TOP).def flow/config.mk flow/pins

# The IR check feeds each met5 strap at its west and east ends only, as the
# parent does. The points are written from the finished DEF and held to every
# layout of the same grid that is built.
IR_SOURCES := signoff/$(TOP)_ir_sources.toml

ir-sources: $(BUILD)/finish/$(TOP).odb
	python3 scripts/test_ir_sources.py
	python3 scripts/ir_sources.py $(BUILD)/finish/$(TOP).def --out $(IR_SOURCES)

check-ir-sources: $(BUILD)/place/$(TOP).odb
	python3 scripts/test_ir_sources.py
	python3 scripts/ir_sources.py $(BUILD)/place/$(TOP).def \
	    $(wildcard $(BUILD)/finish/$(TOP).def $(ECO)/$(TOP).def) --check $(IR_SOURCES)

early: $(BUILD)/place/$(TOP).odb
	$(SIGNOFF) --early $(BUILD)/place/$(TOP).def

bench:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants -j $(THREADS)

# The same runs in the four-state simulator.
bench-sim:
	python3 scripts/bench_sim.py --work $(BUILD)/bench_sim --simulator "$(SIMULATE)" --jobs 4

cases:
	python3 -m model.make_cases

# Mutants of the LAST_ERROR logic against the bench in the simulator
mutants-last-error:
	python3 scripts/last_error_mutants.py --work $(BUILD)/mutants_last_error --simulator "$(SIMULATE)" --jobs 4

ci: bench bench-sim place check-flow equivalence early check-floorplan check-ir-sources

# Every stage to GDS, the kit-update ECO on it, the whole sign-off of both
# designs and the project's own checks on each. SIGNOFF_ARGS=--record renews
# runs/signoff.csv, and --release applies the release bars.
signoff: signoff-frozen signoff-eco

signoff-frozen: finish bench-sim mutants-last-error scan-shift reset-check check-floorplan views-frozen
	$(SIGNOFF) -j $(THREADS) $(SIGNOFF_ARGS)

clean:
	rm -rf $(BUILD)/views $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/place $(BUILD)/cts \
	    $(BUILD)/grt $(BUILD)/route $(BUILD)/finish $(BUILD)/handoff $(BUILD)/equivalence $(BUILD)/equivalence.log $(WORK)

FORCE:

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

# $(BUILD)/STAGE/picture.png from that stage's DEF, drawn offscreen
$(BUILD)/%/picture.png: $(BUILD)/%/$(TOP).def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) VIEWS_DIR=$(VIEWS) \
	    PICTURE_DEF=$(abspath $<) PICTURE_PNG=$(abspath $@) openroad -exit -no_init -gui flow/picture.tcl > $(@D)/picture.log 2>&1

# ----------------------------------------------------------------------------
# Scan and reset checks
# ----------------------------------------------------------------------------

DFT := $(BUILD)/dft

.PHONY: scan-shift reset-check

# Every chain of the routed netlist shifted in the simulator.
scan-shift: $(BUILD)/finish/$(TOP).odb
	python3 scripts/scan_shift.py --netlist $(BUILD)/finish/$(TOP).v --def $(BUILD)/finish/$(TOP).def \
	    --work $(DFT)/scan_shift --simulator "$(SIMULATE)"

# No unknown output of the RTL after reset, in four states.
reset-check:
	python3 scripts/reset_check.py --work $(DFT)/reset_check --simulator "$(SIMULATE)"

# ----------------------------------------------------------------------------
# Kit-update ECO
# ----------------------------------------------------------------------------

ECO := $(BUILD)/eco
KIT := $(BUILD)/kit
KIT_FILES := $(KIT)/dont_use.txt $(KIT)/layer_rc.tcl \
             $(foreach rc,min nom max,$(KIT)/rules.openrcx.sky130A.$(rc).calibre)

# $(call flow_setting,NAME) is a setting as the flow reads it.
flow_setting = $(shell $(FLOW) print-$(1) | sed -n 's/^$(1): //p')

.PHONY: eco check-eco

eco: $(ECO)/$(TOP).gds

# The ECO starts from the frozen design as built by make finish, and its stamp
# holds that stage's own stamp rather than rebuilding it.
$(ECO)/inputs.sha256: $(KIT)/summary.txt FORCE
	@test -f $(BUILD)/finish/$(TOP).odb || { echo "eco: run make finish first"; exit 1; }
	$(call stamp,$@,$(BUILD)/finish/inputs.sha256 $(KIT_FILES) eco/eco.tcl eco/kit_update.py constraints/func.sdc \
	    flow/routing_layers.tcl flow/global_route.tcl flow/tie_padding.tcl flow/export.tcl \
	    flow/fill_layers.py flow/gds_pins.py)

# $(call eco_run,SCRIPT,DIR,STEP,START,OUT) runs one step of an ECO script
define eco_run
ECO_STEP=$(3) ECO_START=$(4) ECO_OUT=$(5) ECO_DIR=$(2) KIT_DIR=$(KIT) \
DONT_USE_CELLS="$(call flow_setting,DONT_USE_CELLS)" FILL_CELLS="$(call flow_setting,FILL_CELLS)" \
$(LIB_FILES_BY_CORNER) \
    $(call layout_script,$(1),$(2)/$(3).log)
endef

# $(call eco_stream,DIR,VARIANT) streams an ECO's DEF as the flow streams the
# frozen one, from a results folder of its own
define eco_stream
mkdir -p $(WORK)/results/sky130hd/$(TOP)/$(2) $(WORK)/logs/sky130hd/$(TOP)/$(2)
cp $(1)/$(TOP).def $(WORK)/results/sky130hd/$(TOP)/$(2)/6_final.def
python3 flow/fill_layers.py $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt $(VIEWS)/sky130hd.lyt
$(FLOW) FLOW_VARIANT=$(2) KLAYOUT_TECH_FILE=$(CURDIR)/$(VIEWS)/sky130hd.lyt do-gds > $(1)/gds.log 2>&1
python3 flow/gds_pins.py $(WORK)/results/sky130hd/$(TOP)/$(2)/6_final.gds $(1)/$(TOP).gds $(TOP)
endef

# $(call eco_step,STEP,START,OUT)
eco_step = $(call eco_run,eco/eco.tcl,$(ECO),$(1),$(2),$(3))

$(ECO)/1_place.odb: $(ECO)/inputs.sha256
	$(call eco_step,place,$(BUILD)/finish/$(TOP).odb,$@)
	grep "^ECO" $(ECO)/place.log

$(ECO)/2_repair.odb: $(ECO)/1_place.odb
	$(call eco_step,repair,$<,$@)
	grep "^ECO" $(ECO)/repair.log

$(ECO)/3_route.odb: $(ECO)/2_repair.odb
	$(call eco_step,route,$<,$@)
	grep "^ECO\|DRT-0199" $(ECO)/route.log | tail -5
	test ! -s $(ECO)/route_drc.rpt || { echo "eco: detailed routing left violations"; rm $@; exit 1; }

$(ECO)/$(TOP).odb: $(ECO)/3_route.odb
	$(call eco_step,finish,$<,$@)
	STAGE_ODB=$@ STAGE_DEF=$(@:.odb=.def) STAGE_NETLIST=$(@:.odb=.v) \
	    $(call layout_script,flow/export.tcl,$(ECO)/export.log)

$(ECO)/$(TOP).gds: $(ECO)/$(TOP).odb
	$(call eco_stream,$(ECO),eco)

# The check reads the built DEF as it stands and rebuilds nothing.
check-eco:
	python3 scripts/check_eco.py $(ECO)/$(TOP).def --frozen $(BUILD)/finish/$(TOP).def \
	    --dont-use $(KIT)/dont_use.txt

.PHONY: check-floorplan-eco scan-shift-eco views-eco signoff-frozen signoff-eco

# The frozen floorplan's checks on the ECO's routed DEF, against the starting
# utilization of the frozen floorplan.
check-floorplan-eco:
	python3 scripts/check_floorplan.py $(ECO)/$(TOP).def flow/config.mk flow/pins \
	    --floorplan $(BUILD)/floorplan/$(TOP).def

# Every chain of the ECO's routed netlist shifted in the simulator.
scan-shift-eco: $(ECO)/$(TOP).gds
	python3 scripts/scan_shift.py --netlist $(ECO)/$(TOP).v --def $(ECO)/$(TOP).def \
	    --work $(DFT)/scan_shift_eco --simulator "$(SIMULATE)"

# The ECO's views, extracted with the kit update's rules.
views-eco: $(ECO)/$(TOP).gds
	$(call handoff_views,$(ECO)/$(TOP).odb,$(HANDOFF)/eco,$(KIT)/rules.openrcx.sky130A)

signoff-eco: finish eco check-eco check-floorplan-eco scan-shift-eco views-eco
	signoff run signoff/$(TOP)_eco.toml -j $(THREADS) $(SIGNOFF_ARGS)
