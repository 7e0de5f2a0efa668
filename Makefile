SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := help

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD := $(ROOT)/build
NUM_CORES ?= 8
CPUS ?= 0-$(shell echo $$(($(NUM_CORES) - 1)))
PINNED := taskset -c $(CPUS)

KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
CELLS := $(BUILD)/cells
APPROVED := $(CELLS)/approved.txt
AUDIT := python3 $(ROOT)/scripts/approved_cells.py audit --approved $(APPROVED) --macro 'RM_IHPSG13_*' --macro cor_chan

# One ORFS call for a level and its targets: $(call orfs,LEVEL,TARGETS)
orfs = $(PINNED) $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(ROOT)/flow/$(1)/config.mk \
  WORK_HOME=$(BUILD)/$(1) NUM_CORES=$(NUM_CORES) $(2)
orfs_value = $$($(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(ROOT)/flow/$(1)/config.mk \
  WORK_HOME=$(BUILD)/$(1) print-$(2) | sed -n 's/^$(2): //p')
results = $(BUILD)/$(1)/results/ihp-sg13g2/$(1)/base
reports = $(BUILD)/$(1)/reports/ihp-sg13g2/$(1)/base

# Constraints, macros and supplies of a placed level: $(call check_placed,LEVEL,SDC)
check_placed = ODB=$(call results,$(1))/3_place.odb SDC=$(2) SLOW_LIBS="$(call orfs_value,$(1),SLOW_LIB_FILES)" \
  FAST_LIBS="$(call orfs_value,$(1),FAST_LIB_FILES)" $(PINNED) openroad -no_init -exit $(ROOT)/flow/common/check_placed.tcl

.PHONY: help
help:
	@echo "cells audit-test check-test synth-cor_chan floorplan-cor_chan place-cor_chan cts-cor_chan route-cor_chan"
	@echo "final-cor_chan views-cor_chan synth-cor_top floorplan-cor_top place-cor_top bench early audit ci formal clean"
	@echo "views views-test integration-tables"

# APPROVED CELLS

.PHONY: cells
cells: $(CELLS)/cells.mk

$(CELLS)/cells.mk: $(ROOT)/scripts/approved_cells.py
	python3 $< derive --out $(CELLS) --lef $(KIT)/lef/sg13g2_stdcell.lef \
	  --liberty $(KIT)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  $(KIT)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

# The audit must reject a netlist that holds a delay cell and a four-input mux.
.PHONY: audit-test
audit-test: cells
	@report=$$($(AUDIT) $(ROOT)/tests/cases/audit_forbidden.v); status=$$?; echo "$$report"; \
	if [ $$status -ne 1 ] || ! grep -q "sg13g2_mux4_1 x1" <<<"$$report" || ! grep -q "sg13g2_dlygate4sd3_1 x1" <<<"$$report"; then \
	  echo "audit-test: the audit did not reject both forbidden cells"; exit 1; \
	fi

# PARTITION

.PHONY: synth-cor_chan floorplan-cor_chan place-cor_chan cts-cor_chan route-cor_chan final-cor_chan views-cor_chan
synth-cor_chan: cells
	$(call orfs,cor_chan,synth)
	$(AUDIT) $(call results,cor_chan)/1_2_yosys.v
	grep "Chip area for top module" $(call reports,cor_chan)/synth_stat.txt

floorplan-cor_chan: cells
	$(call orfs,cor_chan,floorplan)

place-cor_chan: cells
	$(call orfs,cor_chan,place)
	$(call check_placed,cor_chan,$(ROOT)/flow/cor_chan/func.sdc)
	$(call check_placed,cor_chan,$(ROOT)/flow/cor_chan/shift.sdc)

# The check must reject an SDC that names a missing port and leaves the inputs without delays.
.PHONY: check-test
check-test:
	@report=$$($(call check_placed,cor_chan,$(ROOT)/tests/cases/unconstrained.sdc) 2>&1); status=$$?; \
	echo "$$report" | grep "FAIL\|check_placed"; \
	if [ $$status -ne 1 ] || ! grep -q "cap_valid_missing" <<<"$$report" || ! grep -q "unconstrained endpoints" <<<"$$report"; then \
	  echo "check-test: the placement check did not reject the bad SDC"; exit 1; \
	fi

cts-cor_chan: cells
	$(call orfs,cor_chan,cts)

route-cor_chan: cells
	$(call orfs,cor_chan,route)

final-cor_chan: cells
	$(call orfs,cor_chan,finish)

# One timing view a session, since a session with several corners gives every view the slow clock-to-output.
# The flow's abstract step writes the LEF. Its timing views would count the clock port's driving cell into every
# arc (18 ps at fast on the release run), so they are written again from the flow's SDC without it.
# Timing view of the partition: $(call chan_model,CORNER,LIBRARY LIST)
chan_model = LEVEL=cor_chan LIBS="$(call orfs_value,cor_chan,$(2))" ODB=$(call results,cor_chan)/6_final.odb \
  SDC=$(call results,cor_chan)/6_final.sdc SPEF=$(call results,cor_chan)/6_final.spef WORK=$(BUILD)/cor_chan/model \
  LIB=$(call results,cor_chan)/cor_chan_$(1).lib $(PINNED) openroad -no_init -no_splash -threads 1 -exit \
  $(ROOT)/scripts/views/abstract_model.tcl > $(BUILD)/cor_chan/model_$(1).log 2>&1 || { tail $(BUILD)/cor_chan/model_$(1).log; exit 1; }

views-cor_chan: final-cor_chan
	$(call orfs,cor_chan,generate_abstract CORNERS=fast)
	mkdir -p $(BUILD)/cor_chan/model
	$(call chan_model,fast,FAST_LIB_FILES)
	$(call chan_model,slow,SLOW_LIB_FILES)
	$(call chan_model,typ,TYP_LIB_FILES)

# TOP

.PHONY: synth-cor_top floorplan-cor_top place-cor_top
synth-cor_top: cells
	$(call orfs,cor_top,synth)
	$(AUDIT) $(call results,cor_top)/1_2_yosys.v

floorplan-cor_top: cells
	$(call orfs,cor_top,floorplan)

place-cor_top: cells
	$(call orfs,cor_top,place)

# The top placed against the stand-in partition, for floorplan and timing work before the partition's views exist.
.PHONY: place-cor_top-standin
place-cor_top-standin: cells standin-cor_chan
	$(call orfs,cor_top,place CHAN_ABSTRACT=$(STANDIN))

# SIGN-OFF

.PHONY: bench early audit ci clean
bench:
	signoff run signoff/cor_top.toml --only design,bench

# Until the partition's own views exist, the top reads a stand-in of the partition's outline and pins.
STANDIN := $(BUILD)/cor_top/standin
CHAN_DIE = $(shell sed -n 's/^export DIE_AREA *= *//p' $(ROOT)/flow/cor_chan/config.mk)

.PHONY: standin-cor_chan early-cor_top
standin-cor_chan:
	python3 $(ROOT)/flow/cor_top/standin_chan.py $(STANDIN) --width $(word 3,$(CHAN_DIE)) --height $(word 4,$(CHAN_DIE))

early-cor_top: cells standin-cor_chan
	$(call orfs,cor_top,synth CHAN_ABSTRACT=$(STANDIN))
	signoff run signoff/cor_top.toml --early $(call results,cor_top)/1_2_yosys.v -D chan_views=build/cor_top/standin

early: place-cor_chan
	signoff run signoff/cor_chan.toml --early $(call results,cor_chan)/3_place.odb
	$(MAKE) early-cor_top

audit: cells
	$(AUDIT) $(call results,cor_chan)/6_final.v $(call results,cor_chan)/6_final.def
	$(AUDIT) $(call results,cor_top)/6_final.v $(call results,cor_top)/6_final.def

ci: audit-test model-test lags-test xcheck rc-fit-test views-test
	signoff run signoff/cor_top.toml --only lock,design,bench,coverage,mutants
	$(MAKE) early
	$(MAKE) floorplan-cor_chan-check
	$(MAKE) check-test
	$(MAKE) floorplan-check-test
	$(MAKE) own-checks-quick-test

clean:
	rm -rf $(BUILD)/cells $(BUILD)/cor_chan $(BUILD)/cor_top $(BUILD)/signoff/cor_chan* $(BUILD)/signoff/cor_top*
	rm -rf $(BUILD)/check $(BUILD)/xcheck $(BUILD)/scan_shift $(BUILD)/ir_map $(BUILD)/formal
	rm -rf $(BUILD)/views $(BUILD)/views_test $(BUILD)/integration

# MODEL

.PHONY: model-test cases
model-test:
	python3 $(ROOT)/model/test_model.py

cases:
	python3 $(ROOT)/model/gen_cases.py

# FORMAL

# Proofs that the mutants which survive sign-off's mutation step change no output (runs/mutants.rst).
# Each proof has a time limit of 20 minutes, and one that is not proven fails the target.
FORMAL := $(BUILD)/formal
FORMAL_PROOFS := $(sort $(basename $(notdir $(wildcard $(ROOT)/formal/*.sby))))
FORMAL_STATUS := $(foreach proof,$(FORMAL_PROOFS),$(FORMAL)/runs/$(proof)/status)
formal_sby = cd $(ROOT)/formal && $(PINNED) timeout 1300 sby -f -d $(FORMAL)/runs/$(1) $(1).sby > $(FORMAL)/runs/$(1).log 2>&1

.PHONY: formal formal-mutants formal-test
formal-mutants:
	mkdir -p $(FORMAL)/runs
	$(PINNED) python3 $(ROOT)/formal/mutate.py --out $(FORMAL)

$(FORMAL)/runs/%/status: formal-mutants
	-$(call formal_sby,$*)
	@test -s $@ || echo "ERROR (no status from sby)" > $@

formal: $(FORMAL_STATUS)
	@failed=0; for proof in $(FORMAL_PROOFS); do \
	  status=$$(head -1 $(FORMAL)/runs/$$proof/status | cut -d' ' -f1); \
	  seconds=$$(sed -n 's/.*summary: Elapsed clock time.*(\([0-9]*\)).*/\1/p' $(FORMAL)/runs/$$proof.log); \
	  printf '%-22s %-8s %6s s\n' $$proof $$status "$$seconds"; \
	  [ "$$status" = PASS ] || failed=1; \
	done; exit $$failed

# The proof of unit_load must fail once a fault that changes the unit's outputs is planted in its mutant.
formal-test:
	mkdir -p $(FORMAL)/runs
	$(PINNED) python3 $(ROOT)/formal/mutate.py --out $(FORMAL) --plant unit_load
	-$(call formal_sby,unit_load)
	$(PINNED) python3 $(ROOT)/formal/mutate.py --out $(FORMAL) unit_load
	@grep "failed assertion\|DONE" $(FORMAL)/runs/unit_load.log; \
	if ! grep -q "DONE (FAIL" $(FORMAL)/runs/unit_load.log || ! grep -q "failed assertion" $(FORMAL)/runs/unit_load.log; then \
	  echo "formal-test: the proof of unit_load did not fail on the planted fault"; exit 1; \
	fi

# EQUIVALENCE

# The routed top's netlist against the top's RTL in functional mode (scripts/equivalence), with the partitions, the
# SRAMs and the clock gates as black boxes on both sides. Release 1.1's RTL is rtl/ with the files in
# flow/cor_top/base_rtl: make equivalence EQUIV_NETLIST=<release 1.1 netlist> EQUIV_RTL='$(RELEASE_1_1_RTL)'.
# An unproven point, an unmatched register or the time limit fails the target.
TOP_RTL_FILES := $(filter-out $(addprefix rtl/,cor_chan.sv cor_bank.sv cor_capture.sv cor_fanout.sv cor_unit.sv cor_unload.sv), \
  $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ROOT)/design.json"))["files"]))'))
RELEASE_1_1_RTL := $(foreach file,$(TOP_RTL_FILES),$(firstword $(wildcard flow/cor_top/base_rtl/$(notdir $(file))) $(file)))
EQUIV_NETLIST ?= $(call results,cor_top)/6_final.v
EQUIV_RTL ?= $(TOP_RTL_FILES)
EQUIV_CHAN_LIB ?= $(call results,cor_chan)/cor_chan_slow.lib
EQUIV_OUT ?= $(BUILD)/equivalence/top
EQUIV_TIMEOUT ?= 2400
SRAM_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
# Equivalence run: $(call equivalence,NETLIST,RTL FILES,OUTPUT FOLDER)
equivalence = cd $(ROOT) && $(PINNED) python3 scripts/equivalence/equivalence.py --netlist $(1) --rtl $(2) \
  --cell-lib $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  --macro-libs $(SRAM_LIBS)/RM_IHPSG13_1P_256x16_c2_bm_bist_slow_1p08V_125C.lib \
  $(SRAM_LIBS)/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib $(EQUIV_CHAN_LIB) --out $(3) --timeout $(EQUIV_TIMEOUT)

.PHONY: equivalence equivalence-test
equivalence:
	$(call equivalence,$(EQUIV_NETLIST),$(EQUIV_RTL),$(EQUIV_OUT))

# Release 1.1's routed top lacks the change of release 1.2, so against rtl/ the proof must fail at the sequencer's
# map_code_ready. The metal-only ECO keeps that netlist as 6_base.v. A copy of it with one flop renamed and one
# pass-through flop on the core clock (tests/cases/equivalence_mutant.py) must fail the register and clock checks
# against release 1.1's RTL, although the proofs cover every point of that copy.
EQUIV_BASE_NETLIST ?= $(call results,cor_top)/6_base.v
EQUIV_MUTANT := $(BUILD)/equivalence/mutant.v
equivalence-test:
	@report=$$($(call equivalence,$(EQUIV_BASE_NETLIST),$(TOP_RTL_FILES),$(BUILD)/equivalence/test) 2>&1); status=$$?; \
	echo "$$report"; \
	if [ $$status -ne 1 ] || ! grep -q "^  UNPROVEN u_sequencer/map_code_ready " <<<"$$report" || \
	  ! grep -q "^EQUIVALENCE FAIL" <<<"$$report"; then \
	  echo "equivalence-test: the proof did not fail at u_sequencer/map_code_ready"; exit 1; \
	fi
	mkdir -p $(dir $(EQUIV_MUTANT))
	python3 $(ROOT)/tests/cases/equivalence_mutant.py $(EQUIV_BASE_NETLIST) $(EQUIV_MUTANT)
	@report=$$($(call equivalence,$(EQUIV_MUTANT),$(RELEASE_1_1_RTL),$(BUILD)/equivalence/mutant) 2>&1); status=$$?; \
	echo "$$report"; \
	if [ $$status -ne 1 ] || ! grep -q "^  UNMATCHED netlist register: u_result/roomy$$" <<<"$$report" || \
	  ! grep -q "^  UNMATCHED RTL register: u_result/room$$" <<<"$$report" || \
	  ! grep -qF "  CLOCK    u_passthru/stage[7]: RTL clk_pt, netlist clk_core" <<<"$$report"; then \
	  echo "equivalence-test: the register and clock checks did not reject the renamed flop and the moved clock"; exit 1; \
	fi

# FLOORPLAN CHECKS

TURNED := $(BUILD)/check/turned_bank.odb
WOKEN := $(BUILD)/check/clocked_spare.odb

# Floorplan and scan targets of a placed level: $(call check_floorplan,CONFIG,DATABASE)
check_floorplan = CONFIG=$(1) DESIGN=$(2) $(PINNED) openroad -no_init -exit $(ROOT)/scripts/check_floorplan.tcl

.PHONY: floorplan-cor_chan-check floorplan-cor_top-check floorplan-check-test
floorplan-cor_chan-check: cells
	$(call check_floorplan,$(ROOT)/flow/cor_chan/config.mk,$(call results,cor_chan)/3_place.odb)

floorplan-cor_top-check: cells
	$(call check_floorplan,$(ROOT)/flow/cor_top/config.mk,$(call results,cor_top)/3_place.odb)

# The check must reject a routing limit above TopMetal1, a bank turned the wrong way and a spare flop on the clock.
floorplan-check-test: cells
	@report=$$($(call check_floorplan,$(ROOT)/tests/cases/floorplan_wrong_layer.mk,$(call results,cor_chan)/3_place.odb) 2>&1); \
	status=$$?; echo "$$report" | grep "FAIL"; \
	if [ $$status -ne 1 ] || ! grep -q "^layers *FAIL  MAX_ROUTING_LAYER is TopMetal2" <<<"$$report"; then \
	  echo "floorplan-check-test: the check did not reject the routing limit"; exit 1; \
	fi
	mkdir -p $(dir $(TURNED))
	ODB=$(call results,cor_chan)/3_place.odb INST=u_bank0/u_sram ORIENT=R0 OUT=$(TURNED) \
	  $(PINNED) openroad -no_init -exit $(ROOT)/tests/cases/turn_macro.tcl
	@report=$$(STAGE=placed $(call check_floorplan,$(ROOT)/flow/cor_chan/config.mk,$(TURNED)) 2>&1); \
	status=$$?; echo "$$report" | grep "FAIL"; \
	if [ $$status -ne 1 ] || ! grep -q "^macros *FAIL  u_bank0/u_sram R0" <<<"$$report"; then \
	  echo "floorplan-check-test: the check did not reject the turned bank"; exit 1; \
	fi
	ODB=$(call results,cor_chan)/3_place.odb OUT=$(WOKEN) $(PINNED) openroad -no_init -exit $(ROOT)/tests/cases/wake_spare.tcl
	@report=$$(STAGE=placed $(call check_floorplan,$(ROOT)/flow/cor_chan/config.mk,$(WOKEN)) 2>&1); \
	status=$$?; echo "$$report" | grep "FAIL"; \
	if [ $$status -ne 1 ] || ! grep -q "^spares *FAIL .* 1 clocked or loaded spare_x[0-9]*_y[0-9]*_flop$$" <<<"$$report"; then \
	  echo "floorplan-check-test: the check did not reject the clocked spare flop"; exit 1; \
	fi

# The top's check must reject a pass-through stage moved into the SRAMs' x ranges, and a gate on a partition's
# scan port, whose partition pin keeps its antenna diode. It needs the placed and the routed top, so it runs
# by hand and not in ci.
MOVED := $(BUILD)/cor_top/moved_stage/3_place.odb
LOADED := $(BUILD)/cor_top/loaded_scan/6_final.odb
.PHONY: floorplan-top-check-test
floorplan-top-check-test: cells
	mkdir -p $(dir $(LOADED))
	ODB=$(call results,cor_top)/6_final.odb OUT=$(LOADED) $(PINNED) openroad -no_init -exit $(ROOT)/tests/cases/load_scan_port.tcl
	@report=$$(STAGE=final $(call check_floorplan,$(ROOT)/flow/cor_top/config.mk,$(LOADED)) 2>&1); \
	status=$$?; echo "$$report" | grep "FAIL"; \
	if [ $$status -ne 1 ] || ! grep -q "^scan *FAIL  1 partition chain ports not joined straight to a partition {scan_in\[0\]}" <<<"$$report"; then \
	  echo "floorplan-top-check-test: the check did not reject the gate on scan_in[0]"; exit 1; \
	fi
	mkdir -p $(dir $(MOVED))
	ODB=$(call results,cor_top)/3_place.odb OUT=$(MOVED) $(PINNED) openroad -no_init -exit $(ROOT)/tests/cases/move_stage.tcl
	@report=$$(STAGE=placed $(call check_floorplan,$(ROOT)/flow/cor_top/config.mk,$(MOVED)) 2>&1); \
	status=$$?; echo "$$report" | grep "FAIL"; \
	if [ $$status -ne 1 ] || ! grep -q "^pass-through FAIL  stage 1" <<<"$$report"; then \
	  echo "floorplan-top-check-test: the check did not reject the moved stage"; exit 1; \
	fi

# PROJECT CHECKS

.PHONY: flat-timing hold-share ir-map scan-shift xcheck own-checks own-checks-test own-checks-quick-test
flat-timing:
	LEVEL=cor_chan tclsh $(ROOT)/scripts/flat_timing.tcl
	LEVEL=cor_top THROUGH="eco_*" tclsh $(ROOT)/scripts/flat_timing.tcl

hold-share:
	LEVEL=cor_chan openroad -no_init -no_splash -exit $(ROOT)/scripts/hold_share.tcl
	LEVEL=cor_top openroad -no_init -no_splash -exit $(ROOT)/scripts/hold_share.tcl

ir-map:
	python3 $(ROOT)/scripts/ir_map.py map --level cor_chan
	python3 $(ROOT)/scripts/ir_map.py map --level cor_top
	python3 $(ROOT)/scripts/ir_map.py sum

scan-shift:
	python3 $(ROOT)/scripts/scan_shift/scan_shift.py --top cor_chan --out $(BUILD)/scan_shift/cor_chan $(BUILD)/signoff/cor_chan/layout/final.v
	python3 $(ROOT)/scripts/scan_shift/scan_shift.py --top cor_top --out $(BUILD)/scan_shift/cor_top

xcheck:
	python3 $(ROOT)/scripts/xcheck/xcheck.py

own-checks: flat-timing hold-share ir-map scan-shift xcheck audit

# Each check must reject its bad input with its own message.
own-checks-quick-test:
	@out=$$(NETLIST=$(ROOT)/tests/cases/hold_share_heavy.v TOP=hold_share_heavy openroad -no_init -no_splash -exit $(ROOT)/scripts/hold_share.tcl 2>&1); s=$$?; echo "$$out" | grep -v ODB-0227; [ $$s -eq 1 ] && grep -q "FAIL: hold buffers take" <<<"$$out"
	@out=$$(python3 $(ROOT)/scripts/ir_map.py map --ir $(ROOT)/tests/cases/ir_unparsed --png $(BUILD)/ir_map/unparsed.png); s=$$?; echo "$$out"; [ $$s -eq 1 ] && grep -q "not a number" <<<"$$out"
	@out=$$(python3 $(ROOT)/scripts/ir_map.py sum --top $(ROOT)/tests/cases/ir_over_budget/top --partition $(ROOT)/tests/cases/ir_over_budget/partition); s=$$?; echo "$$out"; [ $$s -eq 1 ] && grep -q "VDD drops 3.200%" <<<"$$out"
	@out=$$(python3 $(ROOT)/scripts/scan_shift/scan_shift.py --top scan_shift_unstitched --out $(BUILD)/scan_shift/unstitched $(ROOT)/tests/cases/scan_shift_unstitched.v); s=$$?; echo "$$out"; [ $$s -eq 1 ] && grep -q "scan_out\[1\] is tied" <<<"$$out"
	@out=$$(python3 $(ROOT)/scripts/scan_shift/scan_shift.py --top scan_shift_spare --out $(BUILD)/scan_shift/spare $(ROOT)/tests/cases/scan_shift_spare.v); s=$$?; echo "$$out"; [ $$s -eq 1 ] && grep -q "3 of 4 scan flops, 1 spare flops left out" <<<"$$out" && grep -q "1 scan flops are on no chain" <<<"$$out"
	@out=$$(python3 $(ROOT)/scripts/xcheck/xcheck.py --top xcheck_unreset --files tests/cases/xcheck_unreset.sv --out $(BUILD)/xcheck/unreset); s=$$?; echo "$$out"; [ $$s -eq 1 ] && grep -q "pkt_ready is unknown" <<<"$$out"
	@out=$$(python3 $(ROOT)/scripts/eco_nets.py $(ROOT)/tests/cases/eco_nets/base.def $(ROOT)/tests/cases/eco_nets/eco.def --changed $(ROOT)/tests/cases/eco_nets/changed.txt); s=$$?; echo "$$out"; [ $$s -eq 1 ] && grep -q "did not reconnect have other wires: held$$" <<<"$$out"
	@out=$$(ENDPOINTS=$(ROOT)/tests/cases/correlation_unparsed.rpt openroad -no_init -no_splash -exit $(ROOT)/scripts/correlation.tcl 2>&1); s=$$?; echo "$$out"; [ $$s -eq 1 ] && grep -q "unparsed line" <<<"$$out"
	@case=$(ROOT)/tests/cases/sram_paths_unclocked; out=$$(TOP=sram_paths_unclocked NETLIST=$$case/netlist.v SPEF=$$case/parasitics.spef SDC=$$case/constraints.sdc SRAM=u_sram CHAN_VIEWS=none sta -no_init -no_splash -exit $(ROOT)/scripts/sram_paths.tcl 2>&1); s=$$?; echo "$$out"; [ $$s -eq 1 ] && grep -q "no setup path to u_sram/A_ADDR" <<<"$$out"

own-checks-test: own-checks-quick-test
	@out=$$(LEVEL=cor_chan NETLIST=$(call results,cor_chan)/6_final.v SPEF=$(call results,cor_chan)/6_final.spef SDC_DIR=$(ROOT)/tests/cases/flat_timing_unclocked MODES=func tclsh $(ROOT)/scripts/flat_timing.tcl 2>&1); s=$$?; echo "$$out"; [ $$s -eq 1 ] && grep -q "no setup slack" <<<"$$out"

# The elaboration must stop at a size the design does not support, and go through at the two it does.
CHAN_RTL := $(addprefix rtl/,cor_pkg.sv cor_clock_gate.sv cor_bank.sv cor_capture.sv cor_fanout.sv cor_unit.sv cor_unload.sv cor_chan.sv)
elaborate_chan = cd $(ROOT) && yosys -p "read_liberty -lib $(KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib; \
  read_liberty -lib $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib; \
  read_slang -G LAGS_PER_PASS=$(1) --top cor_chan $(CHAN_RTL)" 2>&1

.PHONY: lags-test
lags-test:
	$(call elaborate_chan,2) | grep -q "^End of script"
	$(call elaborate_chan,4) | grep -q "^End of script"
	@out=$$($(call elaborate_chan,3)); s=$$?; echo "$$out" | grep "fatal"; \
	if [ $$s -eq 0 ] || ! grep -q "LAGS_PER_PASS must be 2 or 4" <<<"$$out"; then \
	  echo "lags-test: LAGS_PER_PASS = 3 was not stopped"; exit 1; \
	fi

# The metal-only ECO of release 1.2 starts from release 1.1's routed top, after its hold ECO, and the top reads
# release 1.1's partition. gds-compare checks both against the digests of release 1.1 in flow/, which
# release-digests writes from a build of that release (RELEASE_BUILD, a folder with cor_chan/ and cor_top/).
# gds-xor checks that the ECO changed no layer but metals and vias, and reports where those changed.
PYTHON_EXE ?= python3
GDS_SCRIPTS := $(PINNED) $(PYTHON_EXE) $(ROOT)/scripts/gds
LAYER_PROPERTIES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
TOP_DIGEST := $(ROOT)/flow/cor_top/release_1_1_top.digest
CHAN_DIGEST := $(ROOT)/flow/cor_chan/release_1_1_chan.digest
RELEASE_BUILD ?= $(BUILD)
RELEASE_SOURCE ?= release 1.1 build of c996596
release_results = $(RELEASE_BUILD)/$(1)/results/ihp-sg13g2/$(1)/base
ECO_BASE_GDS ?= $(call results,cor_top)/6_final.gds
ECO_GDS ?=
CHAN_GDS ?= $(call results,cor_chan)/6_final.gds
GDS_DIR := $(BUILD)/gds

.PHONY: release-digests gds-compare gds-xor gds-test
release-digests:
	$(GDS_SCRIPTS)/digest.py digest --gds $(call release_results,cor_top)/6_final.gds --top cor_top \
	  --source "$(RELEASE_SOURCE)" --out $(TOP_DIGEST)
	$(GDS_SCRIPTS)/digest.py digest --gds $(call release_results,cor_chan)/6_final.gds --top cor_chan \
	  --source "$(RELEASE_SOURCE)" --out $(CHAN_DIGEST) \
	  --views $(addprefix $(call release_results,cor_chan)/cor_chan,.lef _fast.lib _slow.lib _typ.lib)

# The partition's views are checked in the folder of its GDS. Both levels are checked even when the first fails.
gds-compare:
	@status=0; \
	$(GDS_SCRIPTS)/digest.py compare --gds $(ECO_BASE_GDS) --top cor_top --digest $(TOP_DIGEST) || status=1; \
	$(GDS_SCRIPTS)/digest.py compare --gds $(CHAN_GDS) --top cor_chan --digest $(CHAN_DIGEST) || status=1; \
	exit $$status

gds-xor:
	@test -n "$(ECO_GDS)" || { echo "gds-xor: ECO_GDS must name the ECO's GDS"; exit 1; }
	$(GDS_SCRIPTS)/xor.py --gds $(ECO_GDS) --base $(ECO_BASE_GDS) --top cor_top --lyp $(LAYER_PROPERTIES) \
	  --threads 4 --report $(GDS_DIR)/xor_cor_top.txt

# Both checks must reject the partition with one logic cell moved by a site and a box on a layer that the kit
# does not have: the digest names the changed and the added layer, and the XOR fails on Activ and the new layer.
MOVED_GDS := $(GDS_DIR)/test/moved_cell.gds
gds-test:
	mkdir -p $(dir $(MOVED_GDS))
	$(PINNED) $(PYTHON_EXE) $(ROOT)/tests/cases/move_cell.py $(CHAN_GDS) cor_chan $(MOVED_GDS)
	@report=$$($(GDS_SCRIPTS)/digest.py compare --gds $(MOVED_GDS) --top cor_chan --digest $(CHAN_DIGEST) \
	  --views $(dir $(CHAN_GDS)) 2>&1); status=$$?; echo "$$report" | grep "FAIL"; \
	if [ $$status -ne 1 ] || ! grep -q "^FAIL: layer 1/0 differs" <<<"$$report" || \
	  ! grep -q "^FAIL: layer 255/0 added" <<<"$$report"; then \
	  echo "gds-test: the digest did not reject the moved cell"; exit 1; \
	fi
	@report=$$($(GDS_SCRIPTS)/xor.py --gds $(MOVED_GDS) --base $(CHAN_GDS) --top cor_chan \
	  --lyp $(LAYER_PROPERTIES) --threads 4 --report $(GDS_DIR)/test/xor_moved_cell.txt 2>&1); status=$$?; \
	echo "$$report" | grep "FAIL\|changed"; \
	if [ $$status -ne 1 ] || ! grep -q "^FAIL: Activ.drawing 1/0 differs" <<<"$$report" || \
	  ! grep -q "^FAIL: 255/0 is not in the kit's layer map and has shapes in the GDS" <<<"$$report"; then \
	  echo "gds-test: the XOR did not reject the moved cell"; exit 1; \
	fi

# HAND-OFF VIEWS

# Each level's views come from its sign-off run: the layout of the database that the run read, and the run's own
# netlist and parasitics, so that names in the netlist and the SPEF agree.
VIEWS_DIR ?= $(BUILD)/views
TOP_RESULTS ?= $(call results,cor_top)
CHAN_SIGNOFF ?= $(BUILD)/signoff/cor_chan
TOP_SIGNOFF ?= $(BUILD)/signoff/cor_top
# The tools' logs name the machine's paths, so they stay out of the views folder.
VIEWS_LOGS ?= $(BUILD)/views_logs

# Kit and macro views of a level: $(call views_kit,LEVEL)
views_kit = --tech-lef "$(call orfs_value,$(1),TECH_LEF)" --slow-libs "$(call orfs_value,$(1),SLOW_LIB_FILES)" \
  --typ-libs "$(call orfs_value,$(1),TYP_LIB_FILES)" --fast-libs "$(call orfs_value,$(1),FAST_LIB_FILES)"
# Views of a level: $(call views_write,LEVEL,RESULTS,SIGN-OFF RUN,OPTIONS)
views_write = $(PINNED) python3 $(ROOT)/scripts/views/views.py write --level $(1) --results $(2) --signoff-run $(3) \
  --out $(VIEWS_DIR) --logs $(VIEWS_LOGS) --audit "$(AUDIT)" $(call views_kit,$(1)) $(4) \
  --lefs "$(call orfs_value,$(1),TECH_LEF) $(call orfs_value,$(1),SC_LEF) $(call orfs_value,$(1),ADDITIONAL_LEFS)"

.PHONY: views views-test
views:
	status=0; \
	$(call views_write,cor_chan,$(call results,cor_chan),$(CHAN_SIGNOFF),--abstract) || status=1; \
	$(call views_write,cor_top,$(TOP_RESULTS),$(TOP_SIGNOFF)) || status=1; \
	exit $$status

# The read-back must reject a missing GDS, an empty Liberty file, a truncated LEF, a truncated SPEF and an audit
# report that names a file by its absolute path.
VIEWS_CASE := $(ROOT)/tests/cases/views_broken
VIEWS_TEST_LOGS ?= $(BUILD)/views_test
views-test:
	@report=$$($(PINNED) python3 $(ROOT)/scripts/views/views.py check --level views_broken --folder $(VIEWS_CASE) \
	  --logs $(VIEWS_TEST_LOGS) --modes func $(call views_kit,cor_chan) 2>&1); status=$$?; echo "$$report" | grep "^FAIL"; \
	missed=0; for message in "views_broken.gds: missing" "views_broken_typ.lib: empty" \
	  "views_broken.lef: read_lef: ODB-0292" "views_broken_slow.spef: read_spef views_broken_slow.spef" \
  "views_broken_audit.txt: names /var/cache/"; do \
	  grep -qF "FAIL: $$message" <<<"$$report" || { echo "views-test: no '$$message'"; missed=1; }; \
	done; \
	if [ $$status -ne 1 ] || [ $$missed -ne 0 ]; then echo "views-test: the read-back did not reject the broken views"; exit 1; fi

# INTEGRATION NOTES

# The tables of doc/integration.rst come from the views, the layouts and a clock report of each level at each
# corner. RUN names the run that made the databases, as the run records name it.
INTEGRATION_DIR ?= $(BUILD)/integration
RUN ?=

# Clock arrival at a level's registers, one corner a session: $(call clock_report,LEVEL,CORNER,LIBRARY LIST)
clock_report = LEVEL=$(1) LIBS="$(call orfs_value,$(1),$(3))" NETLIST=$(VIEWS_DIR)/$(1)/$(1).v \
  SPEF=$(VIEWS_DIR)/$(1)/$(1)_$(2).spef SDC=$(VIEWS_DIR)/$(1)/$(1)_func.sdc \
  $(PINNED) sta -no_init -no_splash -threads 1 -exit $(ROOT)/scripts/clock_report.tcl > $(INTEGRATION_DIR)/clock_$(1)_$(2).txt

.PHONY: integration-tables
integration-tables:
	mkdir -p $(INTEGRATION_DIR)
	$(call clock_report,cor_chan,slow,SLOW_LIB_FILES)
	$(call clock_report,cor_chan,typ,TYP_LIB_FILES)
	$(call clock_report,cor_chan,fast,FAST_LIB_FILES)
	$(call clock_report,cor_top,slow,SLOW_LIB_FILES)
	$(call clock_report,cor_top,typ,TYP_LIB_FILES)
	$(call clock_report,cor_top,fast,FAST_LIB_FILES)
	$(PINNED) python3 $(ROOT)/scripts/integration_tables.py --views $(VIEWS_DIR) --clocks $(INTEGRATION_DIR) \
	  --chan-results $(call results,cor_chan) --top-results $(TOP_RESULTS) --run "$(RUN)" \
	  --out $(ROOT)/doc/integration_tables.rst

# FULL SIGN-OFF

# Both levels from a clean checkout to GDS, then sign-off and the project's own checks; hours, outside CI.
.PHONY: final-cor_top signoff
final-cor_top: cells
	$(call orfs,cor_top,finish)

# The timing ECO on the routed top (flow/cor_top/eco.tcl) works in a variant of its own. It keeps the routed
# base files as 6_routed.*, repairs the classes in ECO_REPAIRS against sign-off's extraction of them, and then
# copies its own 6_final files over the base variant's, so that sign-off and every later step read the ECO's top.
# It starts from the routed database, which it does not rebuild.
ECO_RESULTS := $(BUILD)/cor_top/results/ihp-sg13g2/cor_top/eco
ECO_PARASITICS_RUN := $(BUILD)/cor_top/eco_parasitics
.PHONY: eco-cor_top
TOP_FINAL_FILES := odb sdc def v spef gds
eco-cor_top: cells
	test -s $(call results,cor_top)/6_final.odb
	if [ ! -s $(call results,cor_top)/6_routed.odb ]; then \
	  for ext in $(TOP_FINAL_FILES); do cp $(call results,cor_top)/6_final.$$ext $(call results,cor_top)/6_routed.$$ext; done; \
	fi
	for ext in $(TOP_FINAL_FILES); do cp $(call results,cor_top)/6_routed.$$ext $(call results,cor_top)/6_final.$$ext; done
	rm -rf $(ECO_RESULTS) $(BUILD)/cor_top/logs/ihp-sg13g2/cor_top/eco $(BUILD)/cor_top/reports/ihp-sg13g2/cor_top/eco
	mkdir -p $(ECO_RESULTS) $(BUILD)/cor_top/logs/ihp-sg13g2/cor_top/eco $(BUILD)/cor_top/reports/ihp-sg13g2/cor_top/eco
	for ext in odb sdc; do cp $(call results,cor_top)/6_routed.$$ext $(ECO_RESULTS)/5_eco_in.$$ext; done
	$(PINNED) signoff run signoff/cor_top.toml --only parasitics --out $(ECO_PARASITICS_RUN)
	$(call orfs,cor_top,run FLOW_VARIANT=eco RUN_SCRIPT=$(ROOT)/flow/cor_top/eco.tcl RUN_LOG_NAME_STEM=7_eco \
	  ECO_PARASITICS=$(ECO_PARASITICS_RUN)/parasitics)
	test -s $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(call orfs,cor_top,do-6_report do-gds FLOW_VARIANT=eco)
	for ext in $(TOP_FINAL_FILES); do cp $(ECO_RESULTS)/6_final.$$ext $(call results,cor_top)/6_final.$$ext; done

# RELEASE 1.2: METAL-ONLY ECO

# The base is release 1.1's routed top after its timing ECO, kept as 6_base.*; the ECO (flow/cor_top/metal_eco.tcl)
# works in a variant of its own on the change list ECO_CHANGES and copies its 6_final files over the base
# variant's. Sign-off's files.synth is the changed RTL synthesised in the variant "change".
METAL_RESULTS := $(BUILD)/cor_top/results/ihp-sg13g2/cor_top/metal
ECO_CHANGES ?= $(ROOT)/flow/cor_top/release_1_2.eco
metal_eco = $(call orfs,cor_top,run FLOW_VARIANT=metal RUN_SCRIPT=$(ROOT)/flow/cor_top/metal_eco.tcl RUN_LOG_NAME_STEM=8_metal \
  ECO_CHANGES=$(1) SPARES_FILE=$(call results,cor_top)/spares.txt)
.PHONY: synth-change-cor_top metal-eco-cor_top metal-eco-test
synth-change-cor_top: cells
	$(call orfs,cor_top,synth TOP_RTL=change FLOW_VARIANT=change)
	$(AUDIT) $(BUILD)/cor_top/results/ihp-sg13g2/cor_top/change/1_2_yosys.v

metal-eco-cor_top: synth-change-cor_top
	test -s $(call results,cor_top)/6_final.odb
	if [ ! -s $(call results,cor_top)/6_base.odb ]; then \
	  for ext in $(TOP_FINAL_FILES); do cp $(call results,cor_top)/6_final.$$ext $(call results,cor_top)/6_base.$$ext; done; \
	fi
	for ext in $(TOP_FINAL_FILES); do cp $(call results,cor_top)/6_base.$$ext $(call results,cor_top)/6_final.$$ext; done
	rm -rf $(METAL_RESULTS) $(BUILD)/cor_top/logs/ihp-sg13g2/cor_top/metal $(BUILD)/cor_top/reports/ihp-sg13g2/cor_top/metal
	mkdir -p $(METAL_RESULTS) $(BUILD)/cor_top/logs/ihp-sg13g2/cor_top/metal $(BUILD)/cor_top/reports/ihp-sg13g2/cor_top/metal
	for ext in odb sdc; do cp $(call results,cor_top)/6_base.$$ext $(METAL_RESULTS)/5_metal_in.$$ext; done
	$(call metal_eco,$(ECO_CHANGES))
	test -s $(METAL_RESULTS)/6_1_fill.odb
	cp $(METAL_RESULTS)/6_1_fill.sdc $(METAL_RESULTS)/6_final.sdc
	$(call orfs,cor_top,do-6_report do-gds FLOW_VARIANT=metal)
	for ext in $(TOP_FINAL_FILES); do cp $(METAL_RESULTS)/6_final.$$ext $(call results,cor_top)/6_final.$$ext; done
	$(MAKE) eco-nets

# The rebuilt base is release 1.1's: the routed top after its timing ECO, the partition and its views, layer
# by layer. After the ECO, the XOR against the base kept as 6_base.gds.
.PHONY: base-check base-xor
base-check:
	$(MAKE) gds-compare ECO_BASE_GDS=$(call results,cor_top)/6_final.gds

base-xor:
	$(MAKE) gds-xor ECO_GDS=$(call results,cor_top)/6_final.gds ECO_BASE_GDS=$(call results,cor_top)/6_base.gds

# Every net that the ECO did not reconnect keeps its wires, and the reconnected ones' wire length.
.PHONY: eco-nets
eco-nets:
	python3 $(ROOT)/scripts/eco_nets.py $(call results,cor_top)/6_base.def $(METAL_RESULTS)/6_final.def \
	  --changed $(BUILD)/cor_top/reports/ihp-sg13g2/cor_top/metal/8_metal_nets.txt \
	  --report $(BUILD)/cor_top/reports/ihp-sg13g2/cor_top/metal/8_metal_wires.txt

# The ECO must refuse a change list that gives a function to a cell that is not a spare.
metal-eco-test: cells
	rm -rf $(METAL_RESULTS)_test && mkdir -p $(METAL_RESULTS)_test
	for ext in odb sdc; do cp $(call results,cor_top)/6_base.$$ext $(METAL_RESULTS)_test/5_metal_in.$$ext; done
	@report=$$($(call orfs,cor_top,run FLOW_VARIANT=metal_test RUN_SCRIPT=$(ROOT)/flow/cor_top/metal_eco.tcl \
	  RUN_LOG_NAME_STEM=8_metal ECO_CHANGES=$(ROOT)/tests/cases/eco_not_spare.eco \
	  SPARES_FILE=$(call results,cor_top)/spares.txt) 2>&1); status=$$?; echo "$$report" | grep "FLW-09"; \
	if [ $$status -eq 0 ] || ! grep -q "FLW-0960.*u_replica/_1129_ is not a spare cell" <<<"$$report"; then \
	  echo "metal-eco-test: the ECO took a cell that is not a spare"; exit 1; \
	fi

# Every step runs even when an earlier one fails, so that one run shows every miss; the target fails at the end
# if any step failed, and build/signoff_steps.txt lists each step's status and wall time. The partition's sign-off runs on
# SIDE_CPUS beside the top's flow, which needs only the partition's views, and the top's sign-off waits for it.
# Both sign-off runs write their figures to runs/signoff.csv.
SIDE_CPUS ?= 8-14
COMMIT := $(shell git -C $(ROOT) rev-parse --short HEAD 2>/dev/null)
CHAN_SIGNOFF_RUN := signoff run signoff/cor_chan.toml --record
# Release 1.1's top flow ran at 11 threads and its timing ECO at 14; a run repeats exactly only at the same counts.
HOLD_ECO_CORES ?= 14
HOLD_ECO_CPUS ?= 0-13
SIGNOFF_BASE_STEPS := "$(MAKE) final-cor_top" "$(MAKE) eco-cor_top NUM_CORES=$(HOLD_ECO_CORES) CPUS=$(HOLD_ECO_CPUS)"
SIGNOFF_ECO_STEPS := "$(MAKE) base-check" "$(MAKE) metal-eco-cor_top" wait-cor_chan "signoff run signoff/cor_top.toml --record" \
  "$(MAKE) equivalence" "$(MAKE) base-xor" "$(MAKE) correlation" "$(MAKE) flat-timing" "$(MAKE) hold-share" "$(MAKE) ir-map" "$(MAKE) scan-shift" \
  "$(MAKE) xcheck" "$(MAKE) audit" "$(MAKE) floorplan-final-check" "$(MAKE) views" "$(MAKE) integration-tables RUN=make-signoff-$(COMMIT)"

# Steps with their status and wall time in STEPS_FILE: $(call signoff_steps,STEPS). Without a partition sign-off
# running beside them (chan unset), wait-cor_chan reads the verdict of the one that ran before.
signoff_steps = failed=0; begin=$$(date +%s); : > $(STEPS_FILE); \
	for step in $(1); do \
	  start=$$(date +%s); \
	  if [ "$$step" = wait-cor_chan ]; then \
	    step="$(CHAN_SIGNOFF_RUN)"; echo "== $$step"; \
	    if [ -n "$$chan" ]; then wait $$chan; else tail -1 $(BUILD)/signoff_cor_chan.log | grep -q "^SIGNOFF PASS"; fi \
	      && status=pass || { status=FAIL; failed=1; }; tail -60 $(BUILD)/signoff_cor_chan.log; \
	  else \
	    echo "== $$step"; if $$step; then status=pass; else status=FAIL; failed=1; fi; \
	  fi; \
	  echo "$$status  $$(( $$(date +%s) - start )) s  $$step" >> $(STEPS_FILE); \
	done; echo "total  $$(( $$(date +%s) - begin )) s" >> $(STEPS_FILE); \
	cat $(STEPS_FILE); exit $$failed

.PHONY: signoff-eco
signoff: STEPS_FILE = $(BUILD)/signoff_steps.txt
signoff: views-cor_chan
	@taskset -c $(SIDE_CPUS) $(CHAN_SIGNOFF_RUN) > $(BUILD)/signoff_cor_chan.log 2>&1 & chan=$$!; \
	$(call signoff_steps,$(SIGNOFF_BASE_STEPS) $(SIGNOFF_ECO_STEPS))

# The release 1.2 steps alone, from the base check on, for a run whose base steps have ended.
signoff-eco: STEPS_FILE = $(BUILD)/signoff_steps_eco.txt
signoff-eco:
	@chan=; $(call signoff_steps,$(SIGNOFF_ECO_STEPS))

# The flow's global-route slack at its worst hundred endpoints against sign-off's, within 0.2 ns.
.PHONY: correlation floorplan-final-check
correlation:
	$(PINNED) openroad -no_init -no_splash -exit $(ROOT)/scripts/correlation.tcl

# An SRAM's own setup and hold paths on sign-off's extraction of the top, at slow and fast: the east FIFO bank
# unless SRAM names another instance.
.PHONY: sram-paths
sram-paths:
	@status=0; for corner in slow_1p08V_125C fast_1p32V_m40C; do \
	  CORNER=$$corner $(PINNED) sta -no_init -no_splash -threads 1 -exit $(ROOT)/scripts/sram_paths.tcl || status=1; \
	done; exit $$status

# Utilization and density by region on both routed levels.
# Both levels are checked even when the first fails.
floorplan-final-check: cells
	@status=0; \
	$(call check_floorplan,$(ROOT)/flow/cor_chan/config.mk,$(call results,cor_chan)/6_final.odb) || status=1; \
	$(call check_floorplan,$(ROOT)/flow/cor_top/config.mk,$(call results,cor_top)/6_final.odb) || status=1; \
	exit $$status

# LAYER PARASITICS

# Fits the flow's layer and via R and C (flow/common/layer_rc.tcl) to sign-off's extraction of both routed levels.
# The top's extraction is the one the timing ECO reads, of the base variant.
RC_FIT := python3 $(ROOT)/scripts/rc_fit.py --lef $(KIT)/lef/sg13g2_tech.lef
spefs = $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,$(1)/$(corner).spef)
.PHONY: rc-fit rc-fit-test
rc-fit:
	$(PINNED) $(RC_FIT) --tcl $(ROOT)/flow/common/layer_rc.tcl \
	  --level cor_top $(call results,cor_top)/6_final.def $(call spefs,$(ECO_PARASITICS_RUN)/parasitics) \
	  --level cor_chan $(call results,cor_chan)/6_final.def $(call spefs,$(BUILD)/signoff/cor_chan/parasitics)

# The fit must stop on a SPEF line that it cannot read.
rc-fit-test:
	@bad=$(ROOT)/tests/cases/rc_fit_bad.spef; \
	report=$$($(RC_FIT) --level cor_chan $(ROOT)/tests/cases/rc_fit_small.def $$bad $$bad $$bad 2>&1); status=$$?; \
	echo "$$report"; \
	if [ $$status -ne 1 ] || ! grep -q "rc_fit_bad.spef:33: unparsed line" <<<"$$report"; then \
	  echo "rc-fit-test: the fit did not reject the bad SPEF"; exit 1; \
	fi
