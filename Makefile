DESIGN := emei_rpt
SHELL := /bin/bash

# SETTINGS
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
BUILD_DIR ?= build/$(DESIGN)
LOG_DIR := $(BUILD_DIR)/logs
REPORT_DIR := $(BUILD_DIR)/reports
LIB_DIR := $(BUILD_DIR)/lib
THREADS ?= 8
CLOCK_PERIOD_PS := 941
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

FUNC_SDC ?= constraints/func.sdc
SHIFT_SDC ?= constraints/shift.sdc

export DESIGN FLOW_HOME PLATFORM_DIR BUILD_DIR REPORT_DIR LIB_DIR THREADS CLOCK_PERIOD_PS RTL_FILES FUNC_SDC SHIFT_SDC
export FLOW_DIR := flow

OPENROAD := openroad -exit -no_init -no_splash -threads $(THREADS)
FLOW_COMMON := flow/common.tcl flow/strict_sdc.tcl flow/settings.tcl

.PHONY: flow synth floorplan scan pdn place stitch cts hold grt route final gds shift_check congestion cell_table check_floorplan slvt_share clean_flow

# IMPLEMENTATION
flow: gds

synth: $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
scan: $(BUILD_DIR)/3_scan.odb
pdn: $(BUILD_DIR)/4_pdn.odb
place: $(BUILD_DIR)/5_place.odb

$(BUILD_DIR)/.dirs:
	mkdir -p $(LOG_DIR) $(REPORT_DIR) $(LIB_DIR)
	touch $@

# ABC reads no compressed Liberty, so the kit's files are unpacked into the build.
$(LIB_DIR)/.unpacked: | $(BUILD_DIR)/.dirs
	for file in $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_[SF][SF]_nldm_*.lib*; do \
	  name=$$(basename $$file .gz); \
	  case $$file in *.gz) zcat $$file > $(LIB_DIR)/$$name ;; *) cp $$file $(LIB_DIR)/$$name ;; esac; \
	done
	touch $@

$(BUILD_DIR)/synth.v: $(RTL_FILES) flow/synth.tcl flow/abc_speed.script flow/enable_over_reset.v | $(LIB_DIR)/.unpacked
	git log -1 --format=%h -- rtl design.json > $(REPORT_DIR)/rtl_commit.txt
	git diff --quiet HEAD -- rtl design.json || echo modified >> $(REPORT_DIR)/rtl_commit.txt
	yosys -c flow/synth.tcl -l $(LOG_DIR)/1_synth.log > /dev/null
	python3 scripts/slvt_share.py $@ | tee $(REPORT_DIR)/synth_slvt.txt

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/synth.v flow/floorplan.tcl $(FLOW_COMMON) $(FUNC_SDC) constraints/interfaces.tcl
	$(OPENROAD) flow/floorplan.tcl > $(LOG_DIR)/2_floorplan.log 2>&1 || (tail -20 $(LOG_DIR)/2_floorplan.log; exit 1)

$(BUILD_DIR)/3_scan.odb: $(BUILD_DIR)/2_floorplan.odb flow/scan_replace.tcl flow/common.tcl
	$(OPENROAD) flow/scan_replace.tcl > $(LOG_DIR)/3_scan.log 2>&1 || (tail -20 $(LOG_DIR)/3_scan.log; exit 1)

$(BUILD_DIR)/4_pdn.odb: $(BUILD_DIR)/3_scan.odb flow/pdn.tcl flow/common.tcl
	$(OPENROAD) flow/pdn.tcl > $(LOG_DIR)/4_pdn.log 2>&1 || (tail -20 $(LOG_DIR)/4_pdn.log; exit 1)

$(BUILD_DIR)/5_place.odb: $(BUILD_DIR)/4_pdn.odb flow/place.tcl $(FLOW_COMMON) $(FUNC_SDC) constraints/interfaces.tcl
	$(OPENROAD) flow/place.tcl > $(LOG_DIR)/5_place.log 2>&1 || (tail -20 $(LOG_DIR)/5_place.log; exit 1)
	python3 scripts/slvt_share.py $@ | tee $(REPORT_DIR)/place_slvt.txt

stitch: $(BUILD_DIR)/6_stitch.odb
cts: $(BUILD_DIR)/7_cts.odb
hold: $(BUILD_DIR)/8_hold.odb
grt: $(BUILD_DIR)/9_grt.odb
route: $(BUILD_DIR)/10_route.odb
final: $(BUILD_DIR)/final.odb
gds: $(BUILD_DIR)/final.gds

POST_PLACE := flow/post_place.tcl $(FLOW_COMMON)

$(BUILD_DIR)/6_stitch.odb: $(BUILD_DIR)/5_place.odb flow/scan_stitch.tcl flow/common.tcl
	$(OPENROAD) flow/scan_stitch.tcl > $(LOG_DIR)/6_stitch.log 2>&1 || (tail -20 $(LOG_DIR)/6_stitch.log; exit 1)
	cat $(REPORT_DIR)/6_scan_chains.txt

$(BUILD_DIR)/7_cts_tree.odb: $(BUILD_DIR)/6_stitch.odb flow/cts.tcl $(POST_PLACE) $(FUNC_SDC) constraints/interfaces.tcl
	$(OPENROAD) flow/cts.tcl > $(LOG_DIR)/7_cts.log 2>&1 || (tail -20 $(LOG_DIR)/7_cts.log; exit 1)
	grep "Clock gate clones" $(LOG_DIR)/7_cts.log

$(BUILD_DIR)/7_cts.odb: $(BUILD_DIR)/7_cts_tree.odb flow/cts_repair.tcl flow/port_registers.tcl flow/port_balance.tcl $(POST_PLACE) $(FUNC_SDC) constraints/interfaces.tcl
	$(OPENROAD) flow/cts_repair.tcl > $(LOG_DIR)/7_cts_repair.log 2>&1 || (tail -20 $(LOG_DIR)/7_cts_repair.log; exit 1)
	grep "^Timing\|^Port registers" $(LOG_DIR)/7_cts_repair.log

$(BUILD_DIR)/8_hold_ss.odb: $(BUILD_DIR)/7_cts.odb flow/hold_shift.tcl $(POST_PLACE) $(SHIFT_SDC) constraints/interfaces.tcl
	CORNER=SS $(OPENROAD) flow/hold_shift.tcl > $(LOG_DIR)/8_hold_ss.log 2>&1 || (tail -20 $(LOG_DIR)/8_hold_ss.log; exit 1)
	grep "^Timing" $(LOG_DIR)/8_hold_ss.log

$(BUILD_DIR)/8_hold.odb: $(BUILD_DIR)/8_hold_ss.odb
	CORNER=FF $(OPENROAD) flow/hold_shift.tcl > $(LOG_DIR)/8_hold_ff.log 2>&1 || (tail -20 $(LOG_DIR)/8_hold_ff.log; exit 1)
	grep "^Timing" $(LOG_DIR)/8_hold_ff.log

$(BUILD_DIR)/9_grt.odb: $(BUILD_DIR)/8_hold.odb flow/global_route.tcl $(POST_PLACE) $(FUNC_SDC) constraints/interfaces.tcl
	$(OPENROAD) flow/global_route.tcl > $(LOG_DIR)/9_grt.log 2>&1 || (tail -20 $(LOG_DIR)/9_grt.log; exit 1)
	grep "^Timing" $(LOG_DIR)/9_grt.log

$(BUILD_DIR)/10_route.odb: $(BUILD_DIR)/9_grt.odb flow/detail_route.tcl $(POST_PLACE)
	$(OPENROAD) flow/detail_route.tcl > $(LOG_DIR)/10_route.log 2>&1 || (tail -20 $(LOG_DIR)/10_route.log; exit 1)
	grep "Total wire length\|violations" $(LOG_DIR)/10_route.log | tail -3

$(BUILD_DIR)/final.odb: $(BUILD_DIR)/10_route.odb flow/final.tcl $(POST_PLACE) $(FUNC_SDC) constraints/interfaces.tcl
	$(OPENROAD) flow/final.tcl > $(LOG_DIR)/11_final.log 2>&1 || (tail -20 $(LOG_DIR)/11_final.log; exit 1)
	grep "^Timing" $(LOG_DIR)/11_final.log

$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final.odb scripts/def2gds.py
	klayout -zz -r scripts/def2gds.py -rd def_file=$(BUILD_DIR)/final.def -rd out_file=$@ \
	  -rd platform=$(PLATFORM_DIR) -rd top=$(DESIGN) > $(LOG_DIR)/12_gds.log 2>&1 || (tail -20 $(LOG_DIR)/12_gds.log; exit 1)
	tail -1 $(LOG_DIR)/12_gds.log

# The same placement in shift mode, where every gate is held open.
shift_check: $(BUILD_DIR)/5_place.odb
	$(OPENROAD) flow/shift_check.tcl > $(LOG_DIR)/5_shift_check.log 2>&1 || (tail -20 $(LOG_DIR)/5_shift_check.log; exit 1)
	grep "Shift timing" $(LOG_DIR)/5_shift_check.log

# Global route of the placed design for its overflow figure; not part of the
# placement checkpoint.
congestion: $(BUILD_DIR)/5_place.odb
	$(OPENROAD) flow/congestion.tcl > $(LOG_DIR)/5_congestion.log 2>&1 || (tail -20 $(LOG_DIR)/5_congestion.log; exit 1)
	grep -A12 "Final congestion report" $(LOG_DIR)/5_congestion.log

# Synthesis with the units kept apart, only for the cell count of each unit.
cell_table: $(BUILD_DIR)/reports/synth_hier_stat.json
	python3 scripts/cell_table.py $< --liberty $(LIB_DIR)/*_SS_*.lib

$(BUILD_DIR)/reports/synth_hier_stat.json: $(RTL_FILES) flow/synth.tcl flow/abc_speed.script flow/enable_over_reset.v | $(LIB_DIR)/.unpacked
	KEEP_HIERARCHY=1 yosys -c flow/synth.tcl -l $(LOG_DIR)/1_synth_hier.log > /dev/null

check_floorplan: $(BUILD_DIR)/5_place.odb
	$(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(REPORT_DIR)/check_floorplan.txt; exit $${PIPESTATUS[0]}

slvt_share: $(BUILD_DIR)/5_place.odb
	python3 scripts/slvt_share.py $<

clean_flow:
	rm -rf $(BUILD_DIR)

# VERIFICATION
SIGNOFF_CONFIG := signoff/emei_rpt.toml
SIGNOFF_OUT := build/signoff
OWN_OUT := $(BUILD_DIR)/own

# Port-register skew and insertion delay after the tree, one corner a session.
port_skew: $(BUILD_DIR)/final.odb
	CORNER=SS $(OPENROAD) scripts/port_skew.tcl > $(LOG_DIR)/port_skew_SS.log 2>&1 || (tail -5 $(LOG_DIR)/port_skew_SS.log; exit 1)
	CORNER=FF $(OPENROAD) scripts/port_skew.tcl > $(LOG_DIR)/port_skew_FF.log 2>&1 || (tail -5 $(LOG_DIR)/port_skew_FF.log; exit 1)
	cat $(REPORT_DIR)/port_skew_SS.rpt $(REPORT_DIR)/port_skew_FF.rpt

# The whole sign-off: every check of the configuration, with the project's own
# checks running beside it. Each own check runs even when another fails, its log
# goes to the reports, and the target fails if any own check does.
SIGNOFF_ARGS ?=
OWN_CHECKS := own_slvt own_floorplan port_skew own_scan own_reset own_power
signoff: gds
	rm -f $(REPORT_DIR)/own_checks.txt
	( for check in $(OWN_CHECKS); do \
	    if $(MAKE) --no-print-directory $$check > $(REPORT_DIR)/$$check.log 2>&1; \
	    then echo "PASS $$check" >> $(REPORT_DIR)/own_checks.txt; \
	    else echo "FAIL $$check" >> $(REPORT_DIR)/own_checks.txt; fi; \
	  done ) & \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) 2>&1 | tee $(REPORT_DIR)/signoff.log; \
	wait; \
	cat $(REPORT_DIR)/own_checks.txt; tail -1 $(REPORT_DIR)/signoff.log; \
	test $$(grep -c '^PASS' $(REPORT_DIR)/own_checks.txt) -eq $(words $(OWN_CHECKS))

own_scan: $(BUILD_DIR)/final.odb
	python3 tests/gate/scan_shift.py $(BUILD_DIR)/final.v $(BUILD_DIR)/6_scan_chains.txt $(OWN_OUT)/scan_shift

own_reset: $(BUILD_DIR)/final.odb
	python3 tests/gate/reset_xcheck.py $(BUILD_DIR)/final.v $(OWN_OUT)/reset_xcheck

own_power: $(BUILD_DIR)/final.odb
	POWER_WORK=$(OWN_OUT)/power_work tests/power/run.sh $(BUILD_DIR)/final.v $(OWN_OUT)/power

own_slvt: $(BUILD_DIR)/final.odb
	python3 scripts/slvt_share.py $< | tee $(REPORT_DIR)/final_slvt.txt

own_floorplan: $(BUILD_DIR)/final.odb
	PLACED_DB=$< $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(REPORT_DIR)/final_floorplan.txt; exit $${PIPESTATUS[0]}

.PHONY: test test_model test_units bench mutants early signoff port_skew own_slvt own_floorplan own_scan own_reset own_power

test: test_model test_units bench mutants place check_floorplan early

test_model:
	python3 -m pytest -q model/test_model.py
	python3 model/emei_model.py tests/cases
	python3 scripts/gen_solver_rom.py --check

test_units:
	bash tests/unit/control/run.sh
	bash tests/unit/frontend/run.sh
	bash tests/unit/datapath/run.sh
	bash tests/unit/window/run.sh
	$(MAKE) -C tests/unit/solver test

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage --out $(SIGNOFF_OUT)/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out $(SIGNOFF_OUT)/mutants

early: $(BUILD_DIR)/5_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/5_place.odb
