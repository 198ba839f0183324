THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
PNR_EXE ?= /usr/local/bin/laypnr
SYNTH_EXE ?= /usr/local/bin/gatesyn
OPENROAD ?= /usr/local/bin/openroad

# synthesis: gatesyn's Tcl script, variables from the environment
SYNTH_RUN = SYNTH_THREADS=$(THREADS) GRADE_DIR=$(abspath $(GRADE_DIR)) SIGNOFF_ROLE=slow $(SYNTH_EXE) tools/synth.tcl

# layout: the stock ORFS make flow with laypnr as its OpenROAD
ORFS_RUN = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(abspath flow/config.mk) FLOW_HOME=$(FLOW_HOME) \
    OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) WORK_HOME=$(abspath $(BUILD))/orfs \
    CFE_NETLIST=$(abspath $(NETLIST)) CFE_SDC=$(abspath $(SDC_FUNC)) CFE_REPORT_DIR=$(abspath $(REPORTS)) \
    GRADE_DIR=$(abspath $(GRADE_DIR)) GRADE_TCL=$(abspath $(GRADE_TCL)) SIGNOFF_ROLE="slow fast" SCAN_CHAIN_FILE=$(abspath $(SCAN_CHAINS)) \
    ROUTE_HOOK_TCL=$(abspath tools/route_hook.tcl) DETAIL_ROUTE_HOOK_TCL=$(abspath tools/detail_route_hook.tcl) \
    BALANCE_HOOK_TCL=$(abspath tools/balance_hook.tcl) BALANCE_LAYOUT_EXE=$(PNR_EXE) BALANCE_EXTRACT_EXE=$(OPENROAD) \
    CTS_HOOK_TCL=$(abspath tools/cts_hook.tcl)

# a script on a saved database; laypnr reads its .odb, openroad only DEF
PNR_ROLE = slow fast
PNR_SCRIPT = env GRADE_DIR=$(abspath $(GRADE_DIR)) GRADE_TCL=$(abspath $(GRADE_TCL)) SIGNOFF_ROLE="$(PNR_ROLE)" $(PNR_EXE) -no_init -threads $(THREADS) -exit
OPENROAD_SCRIPT = env FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -threads $(THREADS) -exit

# equivalence: the RTL against the synthesized netlist, then that netlist against the
# globally placed one with the scan enable held low; scan outputs are off both sides.
# eqcheck refuses paths through links, so it runs in the resolved folder.
EQUIV_DIR = $(BUILD)/equiv
EQUIV_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

.PHONY: equiv
equiv: $(RESULTS)/3_3_place_gp.odb
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(SYNTH_EXE) ref --top cfe --lib $(EQUIV_LIB) --lib $(SRAM_LIB) --remove-port scan_out \
	    --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES)
	DB_IN=$(abspath $(RESULTS)/1_synth.odb) NETLIST_OUT=$(abspath $(EQUIV_DIR))/in/synth.v $(PNR_SCRIPT) tools/equiv_netlist.tcl
	DB_IN=$(abspath $(RESULTS)/3_3_place_gp.odb) NETLIST_OUT=$(abspath $(EQUIV_DIR))/in/placed.v $(PNR_SCRIPT) tools/equiv_netlist.tcl
	cp $(EQUIV_LIB) $(EQUIV_DIR)/in/cells.lib
	cp $(SRAM_LIB) $(EQUIV_DIR)/in/sram.lib
	cp -r $(BUILD)/synth/stages $(EQUIV_DIR)/in/stages
	cp tools/equiv_rtl.yaml tools/equiv_layout.yaml $(EQUIV_DIR)/
	cd "$$(realpath $(EQUIV_DIR))" && /usr/bin/time -f "equiv rtl %e s" eqcheck --config equiv_rtl.yaml
	cd "$$(realpath $(EQUIV_DIR))" && /usr/bin/time -f "equiv layout %e s" eqcheck --config equiv_layout.yaml

# four-state simulation for the project's own checks
SIM_RUN = /usr/local/bin/poppy sim
SIGNOFF = /usr/local/bin/signoff
STA = /usr/local/bin/sta
