.DEFAULT_GOAL := place
.DELETE_ON_ERROR:
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec

BUILD ?= build/cfe
GRADE_DIR ?= build/grade
GRADE_TCL ?= $(GRADE_DIR)/grade.tcl
DESIGN ?= design.json
SDC_FUNC ?= constraints/cfe_func.sdc

REPORTS = $(BUILD)/reports
STAMPS = $(BUILD)/stamps
NETLIST = $(BUILD)/synth/cfe.v
RESULTS = $(BUILD)/orfs/results/sky130hd/cfe/base
SCAN_CHAINS = $(BUILD)/scan_chains.txt
PLACED_DEF = $(BUILD)/cfe_placed.def
PIN_TABLE = release/pin_table.txt
FROZEN_START = $(BUILD)/frozen/start.def

include tools/tools.mk

# The base is built at the thread count recorded with its fingerprint, because
# placement repeats exactly only at the same count.
BASE_FINGERPRINT ?= release/base_fingerprint.txt
BASE_THREADS := $(shell sed -n 's/^threads \([0-9][0-9]*\)$$/\1/p' $(BASE_FINGERPRINT))
ifeq ($(BASE_THREADS),)
$(error no thread count in $(BASE_FINGERPRINT))
endif

RTL_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN)'))['files']))")
RTL_UNITS = $(basename $(notdir $(filter-out %_pkg.sv %/cfe.sv,$(RTL_FILES))))
KIT_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_LIB = $(GRADE_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
SRAM_LEF = $(GRADE_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8.lef
FLOW_FILES = flow/config.mk flow/stage_setup.tcl tools/tools.mk $(GRADE_TCL)

# A stage reruns when the content of one of its inputs changes. Each key lists
# the inputs' hashes and is rewritten only when that list differs.
define content_key
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $(@F)"; fi
endef

.PHONY: FORCE
FORCE:

# grade set-up
$(STAMPS)/grade.key: FORCE
	$(call content_key,flow/grade_setup.tcl signoff/cfe.limits.toml)

$(GRADE_DIR)/done: $(STAMPS)/grade.key
	mkdir -p $(GRADE_DIR)
	tclsh flow/grade_setup.tcl $(GRADE_DIR) signoff/cfe.limits.toml
	touch $@

# synthesis
SYNTH_ENV = env SYNTH_OUT_DIR=$(abspath $(@D)) SYNTH_TOP=cfe SYNTH_FILES="$(abspath $(RTL_FILES))" \
    SYNTH_SDC=$(abspath $(SDC_FUNC)) SYNTH_SDC_DIR=/opt/signoff \
    SYNTH_SLOW_LIB=$(KIT_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib SYNTH_MACRO_LIB=$(abspath $(SRAM_LIB)) \
    SYNTH_TECH_LEF=$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
    SYNTH_CELL_LEF=$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
    SYNTH_MACRO_LEF=$(abspath $(SRAM_LEF)) SYNTH_DONT_USE="$(SYNTH_DONT_USE)"
SYNTH_DONT_USE = sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__edf* \
    sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__dfbb*

$(STAMPS)/synth.key: $(GRADE_DIR)/done FORCE
	$(call content_key,$(RTL_FILES) $(SDC_FUNC) tools/synth.tcl $(SRAM_LIB) $(SRAM_LEF) $(GRADE_TCL))

$(NETLIST): $(STAMPS)/synth.key
	mkdir -p $(@D) $(REPORTS)
	/usr/bin/time -f "synth %e s" -o $(REPORTS)/synth.time $(SYNTH_ENV) SYNTH_UNITS="" $(SYNTH_RUN) > $(@D)/synth.log 2>&1 \
	    || { tail -20 $(@D)/synth.log; exit 1; }
	grep -h "FLOW-04" $(@D)/synth.log || true

$(BUILD)/units/unit_cells.txt: $(STAMPS)/synth.key
	mkdir -p $(@D)
	$(SYNTH_ENV) SYNTH_UNITS="$(RTL_UNITS)" $(SYNTH_RUN) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	tclsh tools/unit_cells.tcl $(@D)/synth_cells.txt cfe > $@
	cat $@

# layout stages, each from the database of the one before
define stage
$(STAMPS)/$(1).key: $(2) FORCE
	$$(call content_key,$(2) $(3) $(FLOW_FILES))

$(RESULTS)/$(1).odb: $(STAMPS)/$(1).key
	mkdir -p $(REPORTS)
	/usr/bin/time -f "$(1) %e s" -o $(REPORTS)/$(1).time $$(ORFS_RUN) do-$(1) $(4)
endef

$(RESULTS)/1_2_yosys.v: $(NETLIST) $(SDC_FUNC)
	mkdir -p $(@D)
	cp $(NETLIST) $@
	cp $(SDC_FUNC) $(@D)/1_2_yosys.sdc

$(eval $(call stage,1_synth,$(RESULTS)/1_2_yosys.v,$(SDC_FUNC)))
$(eval $(call stage,2_1_floorplan,$(RESULTS)/1_synth.odb,$(RESULTS)/1_synth.sdc flow/outline.tcl flow/scan_swap.tcl $(SDC_FUNC) $(PIN_TABLE)))
$(eval $(call stage,2_2_floorplan_macro,$(RESULTS)/2_1_floorplan.odb,$(RESULTS)/2_1_floorplan.sdc flow/macros.tcl flow/channels.tcl))
$(eval $(call stage,2_3_floorplan_tapcell,$(RESULTS)/2_2_floorplan_macro.odb,$(RESULTS)/2_1_floorplan.sdc flow/tapcell.tcl))
$(eval $(call stage,2_4_floorplan_pdn,$(RESULTS)/2_3_floorplan_tapcell.odb,$(RESULTS)/2_1_floorplan.sdc flow/pdn.tcl,do-2_floorplan do-2_floorplan.sdc))
$(eval $(call stage,3_1_place_gp_skip_io,$(RESULTS)/2_4_floorplan_pdn.odb,$(RESULTS)/2_floorplan.sdc flow/scan_stitch.tcl flow/capture_regions.tcl))
$(eval $(call stage,3_2_place_iop,$(RESULTS)/3_1_place_gp_skip_io.odb,$(RESULTS)/2_floorplan.sdc flow/pins.tcl $(PIN_TABLE)))
$(eval $(call stage,3_3_place_gp,$(RESULTS)/3_2_place_iop.odb,$(RESULTS)/2_floorplan.sdc))
$(eval $(call stage,3_4_place_resized,$(RESULTS)/3_3_place_gp.odb,$(RESULTS)/2_floorplan.sdc flow/spare_cells.tcl flow/spare_plan.py))
$(eval $(call stage,3_5_place_dp,$(RESULTS)/3_4_place_resized.odb,$(RESULTS)/2_floorplan.sdc flow/tie_padding.tcl flow/placed_report.tcl,do-3_place do-3_place.sdc))

$(eval $(call stage,4_1_cts,$(RESULTS)/3_5_place_dp.odb,$(RESULTS)/3_place.sdc flow/post_cts.tcl flow/macro_clock.tcl flow/clock_drivers.tcl flow/scan_enable.tcl tools/cts_hook.tcl,do-4_cts))
# clock trunk wiring drawn by script; 5_1_grt reads it as 4_cts.odb
TRUNK_FILES = flow/clock_trunk.tcl flow/clock_trunk_routes.tcl flow/trunk_dump.tcl flow/trunk_route.py flow/clock_trunk_nets.tcl
$(STAMPS)/4_2_trunk.key: $(RESULTS)/4_1_cts.odb FORCE
	$(call content_key,$(RESULTS)/4_1_cts.odb $(TRUNK_FILES) $(FLOW_FILES))

$(RESULTS)/4_2_trunk.odb: $(STAMPS)/4_2_trunk.key
	mkdir -p $(REPORTS) $(BUILD)/trunk
	/usr/bin/time -f "4_2_trunk %e s" -o $(REPORTS)/4_2_trunk.time env DB_IN=$(abspath $(RESULTS)/4_1_cts.odb) DB_OUT=$(abspath $@) \
	    TRUNK_DIR=$(abspath $(BUILD))/trunk TECH_LEF=$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
	    SC_LEF=$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
	    LIB_FILES="$(KIT_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(abspath $(SRAM_LIB))" \
	    $(PNR_SCRIPT) flow/clock_trunk.tcl > $(BUILD)/trunk/clock_trunk.log 2>&1 || { tail -20 $(BUILD)/trunk/clock_trunk.log; exit 1; }
	grep "^clock trunk\|^trunk route" $(BUILD)/trunk/clock_trunk.log
	cp $@ $(RESULTS)/4_cts.odb

$(eval $(call stage,5_1_grt,$(RESULTS)/4_2_trunk.odb,$(RESULTS)/4_cts.sdc flow/route_setup.tcl flow/antennas.tcl flow/clock_trunk_nets.tcl tools/route_hook.tcl))
BALANCE_FILES = flow/clock_balance_route.tcl flow/clock_balance.tcl flow/clock_trunk_def.tcl flow/extract.tcl tools/balance_hook.tcl
$(eval $(call stage,5_2_route,$(RESULTS)/5_1_grt.odb,$(RESULTS)/5_1_grt.sdc flow/detail_route_setup.tcl tools/detail_route_hook.tcl flow/clock_trunk_wire.tcl flow/clock_trunk_routes.tcl $(BALANCE_FILES)))
$(eval $(call stage,5_3_fillcell,$(RESULTS)/5_2_route.odb,$(RESULTS)/5_1_grt.sdc,do-5_route do-5_route.sdc))
$(eval $(call stage,6_1_fill,$(RESULTS)/5_3_fillcell.odb,$(RESULTS)/5_route.sdc,do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds))

# views for sign-off, the checks and the picture
$(PLACED_DEF): $(RESULTS)/3_5_place_dp.odb
	DB_IN=$(abspath $<) DEF_OUT=$(abspath $@) $(PNR_SCRIPT) flow/write_def.tcl

$(BUILD)/cfe_gp.def: $(RESULTS)/3_3_place_gp.odb
	DB_IN=$(abspath $<) DEF_OUT=$(abspath $@) $(PNR_SCRIPT) flow/write_def.tcl

$(BUILD)/final/cfe.def: $(RESULTS)/6_1_fill.odb
	mkdir -p $(@D)
	cp $(RESULTS)/6_final.def $@

$(BUILD)/final/cfe.gds: $(RESULTS)/6_1_fill.odb flow/gds_finish.py
	mkdir -p $(@D)
	python3 flow/gds_finish.py $(RESULTS)/6_final.gds $(RESULTS)/6_final.def $@

$(BUILD)/cfe_placed.png: $(PLACED_DEF)
	DEF_IN=$(abspath $<) IMAGE_OUT=$(abspath $@) SRAM_LEF=$(abspath $(SRAM_LEF)) $(OPENROAD_SCRIPT) flow/layout_image.tcl

.PHONY: synth units floorplan place cts route gds ci-flow def image check-floorplan

$(NETLIST) $(BUILD)/units/unit_cells.txt $(RESULTS)/%.odb: override THREADS = $(BASE_THREADS)

# the final database, written by the last stage beside its own
$(RESULTS)/6_final.odb: $(RESULTS)/6_1_fill.odb
	test -s $@
synth: $(NETLIST)
units: $(BUILD)/units/unit_cells.txt
floorplan: $(RESULTS)/2_4_floorplan_pdn.odb
place: $(RESULTS)/3_5_place_dp.odb
cts: $(RESULTS)/4_1_cts.odb
route: $(RESULTS)/5_3_fillcell.odb
gds: $(BUILD)/final/cfe.def $(BUILD)/final/cfe.gds
def: $(PLACED_DEF)
image: $(BUILD)/cfe_placed.png

# the layout that the project's checks read; the change overrides these
CHECK_LAYOUT ?= $(PLACED_DEF)
CHECK_DB ?= $(RESULTS)/6_final.odb
CHECK_DEF ?= $(BUILD)/final/cfe.def
CHECK_CHAINS ?= $(SCAN_CHAINS)
CHECK_SYNTH ?= $(NETLIST)
CHECK_REPORTS ?= $(REPORTS)
CHECK_OUT ?= build/checks
CHECK_DESIGN ?= $(DESIGN)
check-floorplan: $(CHECK_LAYOUT)
	CHECK_DEF=$(abspath $(CHECK_LAYOUT)) CHECK_CHAINS=$(abspath $(CHECK_CHAINS)) CHECK_OUTLINE=$(abspath $(REPORTS)/outline.txt) \
	    PIN_TABLE=$(abspath $(PIN_TABLE)) \
	    CHECK_CONFIG=$(abspath flow/config.mk) SRAM_LEF=$(abspath $(SRAM_LEF)) CHECK_EDITS=$(CHECK_EDITS) \
	    $(OPENROAD_SCRIPT) scripts/check_floorplan.tcl

# the flow through global placement with the checks that CI holds it to
ci-flow: $(BUILD)/cfe_gp.def
	DB_IN=$(abspath $(RESULTS)/3_3_place_gp.odb) SDC_IN=$(abspath $(SDC_FUNC)) PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd \
	    SLOW_LIB_FILES="$(KIT_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(abspath $(SRAM_LIB))" \
	    FAST_LIB_FILES="$(KIT_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(abspath $(SRAM_LIB))" \
	    $(PNR_SCRIPT) flow/ci_checks.tcl

# the project's own checks beside sign-off
.PHONY: check-grade xcheck scan-shift
check-grade: $(CHECK_SYNTH)
	CHECK_NETLIST=$(CHECK_SYNTH) GRADE_DIR=$(GRADE_DIR) $(STA) -no_init -exit scripts/check_grade.tcl

xcheck: $(CHECK_SYNTH)
	DESIGN_JSON=$(CHECK_DESIGN) SYNTH_NETLIST=$(CHECK_SYNTH) XCHECK_DIR=$(CHECK_OUT)/xcheck SIM_RUN="$(SIM_RUN)" FLOW_HOME=$(FLOW_HOME) scripts/xcheck.sh

scan-shift: $(CHECK_DEF)
	SCAN_DIR=$(CHECK_OUT)/scan SIM_RUN="$(SIM_RUN)" FLOW_HOME=$(FLOW_HOME) SRAM_LEF=$(abspath $(SRAM_LEF)) \
	    scripts/scan_shift.sh $(CHECK_DEF) $(CHECK_CHAINS)

# continuous integration
.PHONY: ci
ci:
	mkdir -p build/signoff
	$(SIGNOFF) run signoff/cfe.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/ci-function
	$(MAKE) xcheck
	$(MAKE) window-rows
	$(MAKE) ci-flow
	$(MAKE) equiv
	$(MAKE) check-grade
	$(MAKE) def
	$(SIGNOFF) run signoff/cfe.toml --early $(PLACED_DEF)
	$(MAKE) check-floorplan

# hand-off views from the routed database, with no stage rebuilt in between
HANDOFF ?= $(BUILD)/handoff
HANDOFF_DB ?= $(RESULTS)/6_final.odb
HANDOFF_GDS ?= $(BUILD)/final/cfe.gds
HANDOFF_DEF ?= $(BUILD)/final/cfe.def
HANDOFF_CHAINS ?= $(SCAN_CHAINS)
HANDOFF_REPORTS ?= $(REPORTS)
HANDOFF_INPUTS = $(HANDOFF_DB) $(HANDOFF_GDS) $(HANDOFF_DEF) $(HANDOFF_CHAINS) $(GRADE_DIR)/grade.tcl $(GRADE_DIR)/clock_trunk.tcl
# corner, its grade role and the extraction rules of its parasitics
HANDOFF_CORNERS = ss_100C_1v60:slow:max tt_025C_1v80:typical:nom ff_n40C_1v95:fast:min
KIT_SRAM_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

# The inputs are checked rather than named as prerequisites, so that the hand-off
# never starts a rebuild of the stages behind them.
.PHONY: handoff handoff-check integration-tables
handoff:
	for input in $(HANDOFF_INPUTS); do test -s $$input || { echo "handoff: $$input is missing"; exit 1; }; done
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/logs $(HANDOFF)/grade
	HANDOFF_DIR=$(abspath $(HANDOFF)) DB_IN=$(abspath $(HANDOFF_DB)) $(PNR_SCRIPT) flow/handoff_layout.tcl > $(HANDOFF)/logs/layout.log
	for rules in min nom max; do \
	    LEF_FILES="$(EXTRACT_LEFS)" DEF_IN=$(abspath $(HANDOFF_DEF)) VIA_OHMS="$(EXTRACT_VIA_OHMS)" \
	        RCX_RULES=$(EXTRACT_RULES_DIR)/rules.openrcx.sky130A.$$rules.calibre SPEF_OUT=$(abspath $(HANDOFF))/cfe.$$rules.spef \
	        $(OPENROAD_SCRIPT) flow/extract.tcl > $(HANDOFF)/logs/extract_$$rules.log 2>&1 || { tail -5 $(HANDOFF)/logs/extract_$$rules.log; exit 1; }; \
	done
	layout="the routed database $(notdir $(HANDOFF_DB)), sha256 $$(sha256sum $(HANDOFF_DB) | cut -c1-16)"; \
	jobs=""; \
	for entry in $(HANDOFF_CORNERS); do \
	    IFS=: read corner role rules <<< "$$entry"; \
	    for mode in func shift; do \
	        GRADE_DIR=$(abspath $(GRADE_DIR)) HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner SIGNOFF_ROLE=$$role \
	        HANDOFF_LAYOUT="cfe.$$rules.spef of $$layout" SDC_IN=constraints/cfe_$$mode.sdc NETLIST=$(abspath $(HANDOFF))/cfe.v \
	        LIB_FILES="$(KIT_LIB_DIR)/sky130_fd_sc_hd__$$corner.lib $(KIT_SRAM_LIB)" SPEF_IN=$(abspath $(HANDOFF))/cfe.$$rules.spef \
	        SDC_OUT=$(abspath $(HANDOFF))/cfe_$${mode}_$$corner.sdc TIMING_OUT=$(abspath $(HANDOFF))/cfe_$${mode}_$$corner.timing \
	        $(STA) -no_init -exit flow/write_constraints.tcl > $(HANDOFF)/logs/constraints_$${mode}_$$corner.log 2>&1 & \
	        jobs="$$jobs $$!:$${mode}_$$corner"; \
	    done; \
	done; \
	status=0; \
	for job in $$jobs; do wait $${job%%:*} || { echo "handoff: constraints $${job#*:} failed"; status=1; }; done; \
	exit $$status
	for entry in $(HANDOFF_CORNERS); do \
	    IFS=: read corner role rules <<< "$$entry"; \
	    HANDOFF_DIR=$(abspath $(HANDOFF)) DB_IN=$(abspath $(HANDOFF_DB)) HANDOFF_CORNER=$$corner \
	    SPEF_IN=$(abspath $(HANDOFF))/cfe.$$rules.spef SDC_IN=$(abspath $(HANDOFF))/cfe_func_$$corner.sdc \
	    LIB_FILES="$(KIT_LIB_DIR)/sky130_fd_sc_hd__$$corner.lib $(KIT_SRAM_LIB)" \
	    $(PNR_SCRIPT) flow/handoff.tcl > $(HANDOFF)/logs/view_$$corner.log; \
	done
	cp $(HANDOFF_GDS) $(HANDOFF)/cfe.gds
	cp $(HANDOFF_CHAINS) $(HANDOFF)/scan_chains.txt
	cp flow/grade_setup.tcl $(GRADE_DIR)/grade.tcl $(GRADE_DIR)/clock_trunk.tcl $(HANDOFF)/grade/
	test -s $(HANDOFF_REPORTS)/clock_insertion.txt || { echo "handoff: $(HANDOFF_REPORTS)/clock_insertion.txt is missing"; exit 1; }
	cp $(HANDOFF_REPORTS)/clock_insertion.txt $(HANDOFF)/
	$(MAKE) --no-print-directory handoff-check HANDOFF=$(HANDOFF)
	ls -l $(HANDOFF)

# the hand-off read back as the chip's integrator reads it; HANDOFF_LEF_EDIT,
# HANDOFF_SDC_EDIT, HANDOFF_PG_EDIT and HANDOFF_GRADE_EDIT name sed scripts that
# spoil copies of the abstract, the constraints, the netlist with supplies and the
# grade set-up script first, for the bad cases
HANDOFF_LEF_EDIT ?=
HANDOFF_SDC_EDIT ?=
HANDOFF_PG_EDIT ?=
HANDOFF_GRADE_EDIT ?=
HANDOFF_WRAPPER = tests/cases/handoff/cfe_wrapper.v
handoff-check:
	cd $(HANDOFF) && rm -rf edited && mkdir edited && lef=cfe.lef && pg=cfe.pg.v; \
	if [ -n "$(HANDOFF_LEF_EDIT)" ]; then lef=edited/cfe.lef; sed -f $(abspath $(HANDOFF_LEF_EDIT)) cfe.lef > $$lef; fi; \
	if [ -n "$(HANDOFF_PG_EDIT)" ]; then pg=edited/cfe.pg.v; sed -f $(abspath $(HANDOFF_PG_EDIT)) cfe.pg.v > $$pg; fi; \
	status=0; \
	{ CHECK_NETLIST=cfe.v CHECK_LIST_OUT=logs/cfe.v.connections \
	      $(OPENROAD_SCRIPT) $(abspath scripts/handoff_check_netlist.tcl) > logs/check_netlist.log 2>&1 \
	  && CHECK_NETLIST=$$pg CHECK_LEF=$$lef CHECK_REFERENCE=logs/cfe.v.connections \
	      $(OPENROAD_SCRIPT) $(abspath scripts/handoff_check_netlist.tcl) >> logs/check_netlist.log 2>&1; } & \
	netlist_job=$$!; \
	PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME) $(abspath scripts/handoff_check_grade.sh) grade \
	    $(if $(HANDOFF_GRADE_EDIT),$(abspath $(HANDOFF_GRADE_EDIT))) > logs/check_grade.log 2>&1 || status=1; \
	grep -E "^(pass|FAIL) " logs/check_grade.log || { echo "FAIL  grade: no verdict"; status=1; }; \
	python3 $(abspath scripts/handoff_check_gds.py) cfe.gds $$lef cfe || status=1; \
	for entry in $(HANDOFF_CORNERS); do \
	    IFS=: read corner role rules <<< "$$entry"; \
	    CHECK_CORNER=$$corner CHECK_LEF=$$lef CHECK_WRAPPER=$(abspath $(HANDOFF_WRAPPER)) \
	        $(OPENROAD_SCRIPT) $(abspath scripts/handoff_check_views.tcl) > logs/check_views_$$corner.log 2>&1 || status=1; \
	    grep -E "^(pass|FAIL|into|out of) " logs/check_views_$$corner.log || { echo "FAIL  views $$corner: no verdict"; status=1; }; \
	done; \
	jobs=""; \
	for entry in $(HANDOFF_CORNERS); do \
	    IFS=: read corner role rules <<< "$$entry"; \
	    for mode in func shift; do \
	        while [ $$(jobs -pr | wc -l) -ge $(THREADS) ]; do sleep 1; done; \
	        sdc=cfe_$${mode}_$$corner.sdc; \
	        if [ -n "$(HANDOFF_SDC_EDIT)" ]; then sed -f $(abspath $(HANDOFF_SDC_EDIT)) $$sdc > edited/$$sdc; sdc=edited/$$sdc; fi; \
	        env -u GRADE_DIR -u SIGNOFF_ROLE CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_SPEF=cfe.$$rules.spef CHECK_SDC=$$sdc \
	            $(STA) -no_init -exit $(abspath scripts/handoff_check_sdc.tcl) > logs/check_sdc_$${mode}_$$corner.log 2>&1 & \
	        jobs="$$jobs $$!:$${mode}_$$corner"; \
	    done; \
	done; \
	for job in $$jobs; do \
	    wait $${job%%:*} || status=1; \
	    grep -E "^(pass|FAIL) " logs/check_sdc_$${job#*:}.log || { echo "FAIL  sdc $${job#*:}: no verdict"; status=1; }; \
	done; \
	wait $$netlist_job || status=1; \
	grep -E "^(listed|pass|FAIL) " logs/check_netlist.log || true; \
	grep -qE "^(pass|FAIL) " logs/check_netlist.log || { echo "FAIL  netlist: no verdict"; status=1; }; \
	if [ $$status -ne 0 ]; then echo "handoff check: FAIL"; else echo "handoff check: pass"; fi; \
	exit $$status

# the integration notes' tables of pins, chains and port references
integration-tables:
	tclsh scripts/integration_tables.tcl $(HANDOFF) doc/integration_tables.inc

# feed points of the static drop at the ends of the met5 straps
.PHONY: power-sources
power-sources: $(RESULTS)/6_final.odb
	DB_IN=$(abspath $<) DB_NAME=$(notdir $<) SOURCES_OUT=$(abspath signoff/power_sources.toml) $(PNR_SCRIPT) scripts/power_sources.tcl

# the README's picture of the routed layout
.PHONY: picture
picture: $(BUILD)/final/cfe.def
	IMAGE_RESOLUTION=4.0 DEF_IN=$(abspath $<) IMAGE_OUT=$(abspath doc/layout.png) SRAM_LEF=$(abspath $(SRAM_LEF)) $(OPENROAD_SCRIPT) flow/layout_image.tcl

# the spare clusters over the placed cells, for the floorplan document
.PHONY: spare-picture
spare-picture: $(PLACED_DEF)
	IMAGE_MARGIN=10 DEF_IN=$(abspath $<) IMAGE_OUT=$(abspath doc/spare_cells.png) SRAM_LEF=$(abspath $(SRAM_LEF)) \
	    $(OPENROAD_SCRIPT) flow/spare_image.tcl

# a close-up of the trunk wiring at one trunk cell, for the README
TRUNK_IMAGE_INST ?= clkbuf_0_pix_clk
.PHONY: trunk-picture
trunk-picture: $(BUILD)/final/cfe.def
	IMAGE_INST='$(TRUNK_IMAGE_INST)' IMAGE_REACH=12 DEF_IN=$(abspath $<) IMAGE_OUT=$(abspath doc/trunk_closeup.png) \
	    SRAM_LEF=$(abspath $(SRAM_LEF)) $(OPENROAD_SCRIPT) flow/trunk_image.tcl

# parasitics of the routed layout at each corner, extracted from the DEF as
# sign-off extracts them: the kit's max, nominal and min rules at ss, tt and ff
EXTRACT_RULES_DIR = $(PDK_ROOT)/sky130A/libs.tech/openlane
EXTRACT_VIA_OHMS = mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38
EXTRACT_LEFS = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
    $(abspath $(SRAM_LEF))
$(BUILD)/parasitics/%.spef: $(BUILD)/final/cfe.def
	mkdir -p $(@D)
	case $* in ss_*) rules=max;; tt_*) rules=nom;; ff_*) rules=min;; *) echo "no extraction rules for $*"; exit 1;; esac; \
	LEF_FILES="$(EXTRACT_LEFS)" DEF_IN=$(abspath $<) VIA_OHMS="$(EXTRACT_VIA_OHMS)" SPEF_OUT=$(abspath $@) \
	    RCX_RULES=$(EXTRACT_RULES_DIR)/rules.openrcx.sky130A.$$rules.calibre $(OPENROAD_SCRIPT) flow/extract.tcl > $(@D)/$*.log 2>&1 \
	    || { tail -5 $(@D)/$*.log; exit 1; }

# pixel-clock insertion and skew over every sink, and the hold of the macro read
# ports at the rising clock edge, on the routed layout at each corner with the
# parasitics that sign-off extracts: its own files where a sign-off run left
# them (CLOCK_SPEF_DIR=build/signoff/cfe/parasitics), else the same extraction
CLOCK_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
CLOCK_SPEF_DIR ?= $(BUILD)/parasitics
CLOCK_REPORT_ENV = DB_IN=$(abspath $(CHECK_DB)) SDC_IN=$(abspath $(SDC_FUNC)) \
    REPORT_DIR=$(abspath $(CHECK_REPORTS)) REPORT_COMMAND="make clock-report $(MAKEOVERRIDES)" CHECK_EDITS=$(CHECK_EDITS) \
    INSERTION_LIMIT=3.5 SKEW_LIMIT=0.6 HOLD_UNCERTAINTY=0.05 CLOCK_SLEW_LIMIT=0.40

.PHONY: clock-report
clock-report: PNR_ROLE = $$role
clock-report: $(CHECK_DB) $(if $(filter $(BUILD)/parasitics,$(CLOCK_SPEF_DIR)),$(foreach corner,$(CLOCK_CORNERS),$(BUILD)/parasitics/$(corner).spef))
	mkdir -p $(CHECK_REPORTS)
	rm -f $(CHECK_REPORTS)/clock_insertion.txt $(CHECK_REPORTS)/clock_arrivals_*.txt
	status=0; \
	for corner in ss_100C_1v60:slow tt_025C_1v80:typical ff_n40C_1v95:fast; do \
	    role=$${corner#*:}; corner=$${corner%:*}; \
	    $(CLOCK_REPORT_ENV) CLOCK_CORNER=$$corner SPEF_IN=$(abspath $(CLOCK_SPEF_DIR))/$$corner.spef \
	        LIB_FILES="$(KIT_LIB_DIR)/sky130_fd_sc_hd__$$corner.lib $(abspath $(SRAM_LIB))" \
	        $(PNR_SCRIPT) scripts/clock_report.tcl || status=1; \
	done; \
	exit $$status

# clock trunk nets on met3 and met4 at twice the minimum width and spacing, with
# pin access up to the landing derived in "Floorplan and power grid", section
# "Clock tree". It reads the final database rather than the DEF, in the layout
# tool with the slow corner's timing views, which trace the trees.
.PHONY: trunk-report
trunk-report: $(CHECK_DB)
	mkdir -p $(CHECK_REPORTS)
	DB_IN=$(abspath $(CHECK_DB)) LIB_FILES="$(KIT_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(abspath $(SRAM_LIB))" \
	    TRUNK_LANDING=0.97 CHECK_EDITS=$(CHECK_EDITS) REPORT_OUT=$(abspath $(CHECK_REPORTS))/clock_trunk.txt \
	    $(PNR_SCRIPT) scripts/clock_trunk_report.tcl

# the trunk's special wiring on the globally routed database, checked against
# what the trunk stage drew and turned into routed wiring in memory alone
.PHONY: trunk-wire-check
trunk-wire-check: $(RESULTS)/5_1_grt.odb
	mkdir -p $(REPORTS)/trunk_wire_check
	DB_IN=$(abspath $(RESULTS)/5_1_grt.odb) REPORTS_DIR=$(abspath $(REPORTS))/trunk_wire_check CHECK_EDITS=$(CHECK_EDITS) \
	    $(PNR_SCRIPT) scripts/trunk_wire_check.tcl

# Extracted resistance and capacitance of every clock trunk net against its routed
# wire, in the sign-off run's parasitics at each corner, which the clock report
# reads too. TRUNK_SPEF_EDIT names a sed script that spoils every SPEF as it is
# read, for the bad case.
TRUNK_SPEF_DIR ?= build/signoff/cfe/parasitics
TRUNK_SPEF_EDIT ?=
# per-cut resistance of the kit's contacts in ohms, which the technology LEF lacks
TRUNK_VIA_OHMS = mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38
.PHONY: trunk-parasitics
trunk-parasitics: $(CHECK_DB)
	mkdir -p $(CHECK_REPORTS)
	DB_IN=$(abspath $(CHECK_DB)) LIB_FILES="$(KIT_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(abspath $(SRAM_LIB))" \
	    TECH_LEF=$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef TRUNK_WIDTH=0.60 TRUNK_BAND=3 \
	    TRUNK_VIA_OHMS="$(TRUNK_VIA_OHMS)" SPEF_EDIT=$(if $(TRUNK_SPEF_EDIT),$(abspath $(TRUNK_SPEF_EDIT))) \
	    SPEF_FILES="$(foreach corner,ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95,$(corner)=$(abspath $(TRUNK_SPEF_DIR))/$(corner).spef)" \
	    REPORT_OUT=$(abspath $(CHECK_REPORTS))/clock_trunk_parasitics.txt $(PNR_SCRIPT) scripts/clock_trunk_parasitics.tcl

# Release 1.2's die, core, macros and signal pins. The table is written once,
# from release 1.2's rebuilt layout, and the start of sign-off's frozen check
# is made from it. PIN_LAYOUT names the layout that pin-table-check compares.
PIN_LAYOUT ?= $(BUILD)/final/cfe.def
.PHONY: pin-table pin-table-check
pin-table:
	test -s $(PIN_LAYOUT) || { echo "pin table: $(PIN_LAYOUT) is missing"; exit 1; }
	python3 scripts/pin_table.py write $(PIN_LAYOUT) $(PIN_TABLE) --threads $(BASE_THREADS)

pin-table-check:
	test -s $(PIN_LAYOUT) || { echo "pin table: $(PIN_LAYOUT) is missing"; exit 1; }
	python3 scripts/pin_table.py compare $(PIN_TABLE) $(PIN_LAYOUT)

$(FROZEN_START): $(PIN_TABLE) scripts/pin_table.py
	mkdir -p $(@D)
	python3 scripts/pin_table.py start-def $(PIN_TABLE) $@

# Fingerprint of the base layers of the routed layout, and its comparison with
# the one committed at release. The layout is checked rather than named as a
# prerequisite, so that neither target starts a rebuild. BASE_LAYOUT_EDIT names a
# sed script that spoils a copy of the DEF first, for the bad case, and
# BASE_REFERENCE_LAYOUT a DEF of the committed fingerprint's layout, which names
# the instances in the rows that differ.
BASE_LAYOUT ?= $(BUILD)/final/cfe.def
BASE_LAYOUT_EDIT ?=
BASE_REFERENCE_LAYOUT ?=
.PHONY: base-fingerprint base-fingerprint-check
base-fingerprint:
	test -s $(BASE_LAYOUT) || { echo "base fingerprint: $(BASE_LAYOUT) is missing"; exit 1; }
	mkdir -p $(REPORTS)
	python3 scripts/base_fingerprint.py write $(BASE_LAYOUT) $(REPORTS)/base_fingerprint.txt --threads $(BASE_THREADS)

base-fingerprint-check:
	test -s $(BASE_LAYOUT) || { echo "base fingerprint: $(BASE_LAYOUT) is missing"; exit 1; }
	mkdir -p $(REPORTS)
	layout=$(BASE_LAYOUT); \
	if [ -n "$(BASE_LAYOUT_EDIT)" ]; then \
	    layout=$(REPORTS)/base_fingerprint_edited.def; \
	    sed -f $(BASE_LAYOUT_EDIT) $(BASE_LAYOUT) > $$layout; \
	    if cmp -s $(BASE_LAYOUT) $$layout; then echo "base fingerprint: $(BASE_LAYOUT_EDIT) changed nothing"; exit 1; fi; \
	fi; \
	status=0; \
	python3 scripts/base_fingerprint.py check $$layout $(BASE_FINGERPRINT) --output $(REPORTS)/base_fingerprint_current.txt \
	    $(if $(BASE_REFERENCE_LAYOUT),--reference-layout $(BASE_REFERENCE_LAYOUT)) || status=$$?; \
	if [ -n "$(BASE_LAYOUT_EDIT)" ]; then rm -f $$layout; fi; \
	exit $$status

# the whole sign-off and the project's own checks on a build from the sources;
# every check runs, and the target fails if any of them fails
LAYOUT_CHECKS = check-floorplan clock-report trunk-report trunk-parasitics scan-shift xcheck check-grade

.PHONY: signoff
signoff: gds $(FROZEN_START)
	status=0; \
	$(SIGNOFF) run signoff/cfe.toml || status=1; \
	for check in $(LAYOUT_CHECKS); do \
	    $(MAKE) $$check CHECK_LAYOUT=$(BUILD)/final/cfe.def CLOCK_SPEF_DIR=build/signoff/cfe/parasitics || status=1; \
	done; \
	exit $$status

# the four windows' P4 rows and columns, which the shared border decode
# relies on, compared in every run of the bench
.PHONY: window-rows
window-rows:
	SIM_RUN="$(SIM_RUN)" WINDOW_ROWS_DIR=build/checks/window_rows scripts/window_rows.sh
