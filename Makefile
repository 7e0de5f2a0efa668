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
	@echo "views views-test integration-tables eco-cor_top eco-agreement metal-eco-cor_top signoff"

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
# The flow's abstract step writes the LEF, and scripts/views/chan_antennas.py gives its pins the antenna areas of
# the routed partition, which the abstract leaves out. Its timing views would count the clock port's driving cell
# into every arc (18 ps at fast on the release run), so they are written again from the flow's SDC without it.
# Timing view of the partition: $(call chan_model,CORNER,LIBRARY LIST)
chan_model = LEVEL=cor_chan LIBS="$(call orfs_value,cor_chan,$(2))" ODB=$(call results,cor_chan)/6_final.odb \
  SDC=$(call results,cor_chan)/6_final.sdc SPEF=$(call results,cor_chan)/6_final.spef WORK=$(BUILD)/cor_chan/model \
  LIB=$(call results,cor_chan)/cor_chan_$(1).lib $(PINNED) openroad -no_init -no_splash -threads 1 -exit \
  $(ROOT)/scripts/views/abstract_model.tcl > $(BUILD)/cor_chan/model_$(1).log 2>&1 || { tail $(BUILD)/cor_chan/model_$(1).log; exit 1; }

# Each gate behind an input pin must meet its diode on a metal no higher than the one on which it meets the pin
# (or the pin's own), else the top's metal on the layers between reaches it unprotected; the partition's views are
# written only when every gate does. The report lists each gate with both layers.
diode_joins = $(PINNED) openroad -no_init -no_splash -threads 1 -python -exit $(ROOT)/scripts/diode_joins.py
.PHONY: diode-joins diode-joins-test
diode-joins:
	ODB=$(call results,cor_chan)/6_final.odb REPORT=$(call reports,cor_chan)/diode_joins.txt $(diode_joins)

# The check must reject a diode that only Metal4 joins to a gate that meets its pin on Metal2, pass one that Metal2
# joins, and pass but list one that Metal3 joins.
diode_joins_case = LEFS="$(PLATFORM_LEF)/sg13g2_tech.lef $(PLATFORM_LEF)/sg13g2_stdcell.lef" \
  DEF=$(ROOT)/tests/cases/diode_joins_$(1).def $(diode_joins) 2>&1
PLATFORM_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
diode-joins-test:
	@report=$$($(call diode_joins_case,late)); status=$$?; echo "$$report" | tail -n 2; \
	if [ $$status -ne 1 ] || ! grep -q "^diode_joins FAIL: in: gate/A meets the pin at Metal2 and its nearest diode only at Metal4$$" <<<"$$report"; then \
	  echo "diode-joins-test: the check did not reject the diode joined only on Metal4"; exit 1; \
	fi
	@report=$$($(call diode_joins_case,early)); status=$$?; echo "$$report" | tail -n 1; \
	if [ $$status -ne 0 ] || ! grep -q "^diode_joins: 1 gates on input nets, 0 with their diode joined above" <<<"$$report"; then \
	  echo "diode-joins-test: the check did not pass the diode joined on Metal2"; exit 1; \
	fi
	@report=$$($(call diode_joins_case,pin)); status=$$?; echo "$$report" | tail -n 1; \
	if [ $$status -ne 0 ] || ! grep -q "^diode_joins: 1 gates on input nets, 0 with .*, 1 open to the pin's own layer only: gate/A$$" <<<"$$report"; then \
	  echo "diode-joins-test: the check did not pass and list the diode joined on Metal3"; exit 1; \
	fi

views-cor_chan: final-cor_chan
	$(MAKE) diode-joins
	$(call orfs,cor_chan,generate_abstract CORNERS=fast)
	ODB=$(call results,cor_chan)/6_final.odb LEF=$(call results,cor_chan)/cor_chan.lef $(PINNED) \
	  openroad -no_init -no_splash -threads 1 -python -exit $(ROOT)/scripts/views/chan_antennas.py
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

ci: audit-test model-test lags-test xcheck rc-fit-test grt-fit-test views-test
	signoff run signoff/cor_top.toml --only lock,design,bench,coverage,mutants
	$(MAKE) early
	$(MAKE) floorplan-cor_chan-check
	$(MAKE) check-test
	$(MAKE) floorplan-check-test
	$(MAKE) spare-pins-test
	$(MAKE) antenna-strict-test
	$(MAKE) diode-joins-test
	$(MAKE) own-checks-quick-test

clean:
	rm -rf $(BUILD)/cells $(BUILD)/cor_chan $(BUILD)/cor_top $(BUILD)/signoff/cor_chan* $(BUILD)/signoff/cor_top*
	rm -rf $(BUILD)/check $(BUILD)/xcheck $(BUILD)/scan_shift $(BUILD)/ir_map $(BUILD)/formal
	rm -rf $(BUILD)/views $(BUILD)/views_test $(BUILD)/integration $(BUILD)/eco $(BUILD)/gds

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
# scan port. It needs the placed and the routed top, so it runs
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
TOP_SIGNOFF ?= $(BUILD)/signoff/cor_top
flat-timing:
	LEVEL=cor_chan tclsh $(ROOT)/scripts/flat_timing.tcl
	LEVEL=cor_top tclsh $(ROOT)/scripts/flat_timing.tcl

hold-share:
	LEVEL=cor_chan openroad -no_init -no_splash -exit $(ROOT)/scripts/hold_share.tcl
	LEVEL=cor_top openroad -no_init -no_splash -exit $(ROOT)/scripts/hold_share.tcl

ir-map:
	python3 $(ROOT)/scripts/ir_map.py map --level cor_chan
	python3 $(ROOT)/scripts/ir_map.py map --level cor_top
	python3 $(ROOT)/scripts/ir_map.py sum

scan-shift:
	python3 $(ROOT)/scripts/scan_shift/scan_shift.py --top cor_chan --out $(BUILD)/scan_shift/cor_chan $(BUILD)/signoff/cor_chan/layout/final.v
	python3 $(ROOT)/scripts/scan_shift/scan_shift.py --top cor_top --out $(BUILD)/scan_shift/cor_top \
	  $(TOP_SIGNOFF)/layout/final.v $(BUILD)/signoff/cor_chan/layout/final.v

xcheck:
	python3 $(ROOT)/scripts/xcheck/xcheck.py

own-checks: flat-timing hold-share ir-map scan-shift xcheck audit

# Each check must reject its bad input with its own message.
own-checks-quick-test:
	@out=$$(NETLIST=$(ROOT)/tests/cases/hold_share_heavy.v TOP=hold_share_heavy openroad -no_init -no_splash -exit $(ROOT)/scripts/hold_share.tcl 2>&1); s=$$?; echo "$$out" | grep -v ODB-0227; [ $$s -eq 1 ] && grep -q "FAIL: hold buffers take" <<<"$$out"
	@out=$$(NETLIST=$(ROOT)/tests/cases/hold_share_sram.v TOP=hold_share_sram openroad -no_init -no_splash -exit $(ROOT)/scripts/hold_share.tcl 2>&1); s=$$?; echo "$$out" | grep -v ODB-0227; [ $$s -eq 1 ] && grep -q "(0 hold repair, 4 SRAM input hold).*FAIL: hold buffers take" <<<"$$(tr '\n' ' ' <<<"$$out")"
	@out=$$(python3 $(ROOT)/scripts/ir_map.py map --ir $(ROOT)/tests/cases/ir_unparsed --png $(BUILD)/ir_map/unparsed.png); s=$$?; echo "$$out"; [ $$s -eq 1 ] && grep -q "not a number" <<<"$$out"
	@out=$$(python3 $(ROOT)/scripts/ir_map.py sum --top $(ROOT)/tests/cases/ir_over_budget/top --partition $(ROOT)/tests/cases/ir_over_budget/partition); s=$$?; echo "$$out"; [ $$s -eq 1 ] && grep -q "VDD drops 3.200%" <<<"$$out"
	@out=$$(python3 $(ROOT)/scripts/scan_shift/scan_shift.py --top scan_shift_unstitched --out $(BUILD)/scan_shift/unstitched $(ROOT)/tests/cases/scan_shift_unstitched.v); s=$$?; echo "$$out"; [ $$s -eq 1 ] && grep -q "scan_out\[1\] is tied" <<<"$$out"
	@out=$$(python3 $(ROOT)/scripts/scan_shift/scan_shift.py --top scan_shift_spare --out $(BUILD)/scan_shift/spare $(ROOT)/tests/cases/scan_shift_spare.v); s=$$?; echo "$$out"; [ $$s -eq 1 ] && grep -q "3 of 4 scan flops, 1 spare flops left out" <<<"$$out" && grep -q "1 scan flops are on no chain" <<<"$$out"
	@out=$$(python3 $(ROOT)/scripts/xcheck/xcheck.py --top xcheck_unreset --files tests/cases/xcheck_unreset.sv --out $(BUILD)/xcheck/unreset); s=$$?; echo "$$out"; [ $$s -eq 1 ] && grep -q "pkt_ready is unknown" <<<"$$out"
	@out=$$(python3 $(ROOT)/scripts/eco_nets.py $(ROOT)/tests/cases/eco_nets/base.def $(ROOT)/tests/cases/eco_nets/eco.def --changed $(ROOT)/tests/cases/eco_nets/changed.txt); s=$$?; echo "$$out"; [ $$s -eq 1 ] && grep -q "did not reconnect have other wires: held$$" <<<"$$out"
	@out=$$(ENDPOINTS=$(ROOT)/tests/cases/correlation_unparsed.rpt openroad -no_init -no_splash -exit $(ROOT)/scripts/correlation.tcl 2>&1); s=$$?; echo "$$out"; [ $$s -eq 1 ] && grep -q "unparsed line" <<<"$$out"
	@out=$$(CHECK=removal openroad -no_init -no_splash -exit $(ROOT)/scripts/correlation.tcl 2>&1); s=$$?; echo "$$out"; [ $$s -eq 1 ] && grep -q "CHECK must be setup or hold" <<<"$$out"
	@out=$$(python3 $(ROOT)/scripts/sram_leads.py --clocks $(ROOT)/tests/cases/sram_leads_short); s=$$?; echo "$$out"; [ $$s -eq 1 ] && grep -q "FAIL: cor_top u_result/g_bank\[1\].u_ram/u_sram leads by 0.884 ns" <<<"$$out"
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

# HAND-OFF VIEWS

# Each level's views come from its sign-off run: the layout of the database that the run read, and the run's own
# netlist and parasitics, so that names in the netlist and the SPEF agree.
VIEWS_DIR ?= $(BUILD)/views
TOP_RESULTS ?= $(call results,cor_top)
CHAN_SIGNOFF ?= $(BUILD)/signoff/cor_chan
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
# It starts from the routed database, which it does not rebuild. Each round times one mode on sign-off's extraction
# of its own input: shift mode's hold first, then func mode's hold and SRAM input hold, and a last round judges the
# SRAM inputs' hold again, since the func round judges its new buffers' wires by estimate.
ECO_RESULTS := $(BUILD)/cor_top/results/ihp-sg13g2/cor_top/eco
ECO_REPORTS := $(BUILD)/cor_top/reports/ihp-sg13g2/cor_top/eco
ECO_PARASITICS_RUN := $(BUILD)/cor_top/eco_parasitics
ECO_FUNC_INPUT := $(BUILD)/cor_top/eco_func_input
ECO_FUNC_PARASITICS_RUN := $(BUILD)/cor_top/eco_func_parasitics
ECO_SRAM_INPUT := $(BUILD)/cor_top/eco_sram_input
ECO_SRAM_PARASITICS_RUN := $(BUILD)/cor_top/eco_sram_parasitics
# One ECO round: $(call eco_round,STEM,INPUT,PARASITICS RUN,MODE,REPAIRS). The func round repairs the level's
# ECO_REPAIRS.
eco_round = $(call orfs,cor_top,run FLOW_VARIANT=eco RUN_SCRIPT=$(ROOT)/flow/cor_top/eco.tcl RUN_LOG_NAME_STEM=$(1) \
  ECO_INPUT=$(2) ECO_PARASITICS=$(3)/parasitics ECO_MODE=$(4) ECO_REPAIRS="$(5)")
# The next round's input and sign-off's extraction of it: $(call eco_next,INPUT FOLDER,PARASITICS RUN,INPUT)
eco_next = test -s $(ECO_RESULTS)/6_1_fill.odb && rm -rf $(1) && mkdir -p $(1) && \
  cp $(ECO_RESULTS)/6_1_fill.odb $(1)/6_final.odb && \
  $(PINNED) signoff run signoff/cor_top.toml --only parasitics --out $(2) -D top_results=$(1) && \
  for ext in odb sdc; do mv $(ECO_RESULTS)/6_1_fill.$$ext $(ECO_RESULTS)/$(3).$$ext; done
.PHONY: eco-cor_top eco-agreement
TOP_FINAL_FILES := odb sdc def v spef gds
eco-cor_top: cells
	test -s $(call results,cor_top)/6_final.odb
	if [ ! -s $(call results,cor_top)/6_routed.odb ]; then \
	  for ext in $(TOP_FINAL_FILES); do cp $(call results,cor_top)/6_final.$$ext $(call results,cor_top)/6_routed.$$ext; done; \
	fi
	for ext in $(TOP_FINAL_FILES); do cp $(call results,cor_top)/6_routed.$$ext $(call results,cor_top)/6_final.$$ext; done
	rm -rf $(ECO_RESULTS) $(BUILD)/cor_top/logs/ihp-sg13g2/cor_top/eco $(ECO_REPORTS)
	mkdir -p $(ECO_RESULTS) $(BUILD)/cor_top/logs/ihp-sg13g2/cor_top/eco $(ECO_REPORTS)
	for ext in odb sdc; do cp $(call results,cor_top)/6_routed.$$ext $(ECO_RESULTS)/5_eco_in.$$ext; done
	$(PINNED) signoff run signoff/cor_top.toml --only parasitics --out $(ECO_PARASITICS_RUN)
	$(call eco_round,7_eco_shift,5_eco_in,$(ECO_PARASITICS_RUN),shift,hold)
	$(call eco_next,$(ECO_FUNC_INPUT),$(ECO_FUNC_PARASITICS_RUN),5_eco_func_in)
	$(call eco_round,7_eco,5_eco_func_in,$(ECO_FUNC_PARASITICS_RUN),func,$(call orfs_value,cor_top,ECO_REPAIRS))
	$(call eco_next,$(ECO_SRAM_INPUT),$(ECO_SRAM_PARASITICS_RUN),5_eco_sram_in)
	$(call eco_round,7_eco_sram,5_eco_sram_in,$(ECO_SRAM_PARASITICS_RUN),func,sram_hold)
	test -s $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(call orfs,cor_top,do-6_report do-gds FLOW_VARIANT=eco)
	for ext in $(TOP_FINAL_FILES); do cp $(ECO_RESULTS)/6_final.$$ext $(call results,cor_top)/6_final.$$ext; done

# Each ECO round's worst hundred hold endpoints at fast, and the func rounds' setup endpoints at slow, against a
# one-corner session on the extraction that the round read, within 0.01 ns: $(call eco_agreement,STEM,RUN,SDC,CHECK,CORNER)
eco_agreement = CHECK=$(4) CORNER=$(5) ENDPOINTS=$(ECO_REPORTS)/$(1)_$(4)_$(firstword $(subst _, ,$(5))).rpt \
  DATABASE=$(2)/layout/final.odb SPEF=$(2)/parasitics/$(5).spef SDC=flow/cor_top/$(3).sdc LIMIT=0.01 \
  $(PINNED) openroad -no_init -no_splash -exit $(ROOT)/scripts/correlation.tcl > $(ECO_REPORTS)/agreement_$(1)_$(4).txt 2>&1 \
  || { tail -n 3 $(ECO_REPORTS)/agreement_$(1)_$(4).txt; status=1; }; tail -n 1 $(ECO_REPORTS)/agreement_$(1)_$(4).txt
eco-agreement:
	@status=0; \
	$(call eco_agreement,7_eco_shift,$(ECO_PARASITICS_RUN),shift,hold,fast_1p32V_m40C); \
	$(call eco_agreement,7_eco,$(ECO_FUNC_PARASITICS_RUN),func,hold,fast_1p32V_m40C); \
	$(call eco_agreement,7_eco,$(ECO_FUNC_PARASITICS_RUN),func,setup,slow_1p08V_125C); \
	$(call eco_agreement,7_eco_sram,$(ECO_SRAM_PARASITICS_RUN),func,hold,fast_1p32V_m40C); \
	$(call eco_agreement,7_eco_sram,$(ECO_SRAM_PARASITICS_RUN),func,setup,slow_1p08V_125C); \
	exit $$status

# METAL-ONLY CHANGES

# A change list (ECO_CHANGES) gives spare cells of the routed top their functions in the metal layers alone, in the
# variant metal. The specification's section Metal-only changes gives the targets.
METAL_RESULTS := $(BUILD)/cor_top/results/ihp-sg13g2/cor_top/metal
METAL_REPORTS := $(BUILD)/cor_top/reports/ihp-sg13g2/cor_top/metal

# Metal-only ECO of the list LIST into variant VARIANT: $(call metal_eco,LIST,VARIANT)
metal_eco = $(call orfs,cor_top,run FLOW_VARIANT=$(2) RUN_SCRIPT=$(ROOT)/eco/metal_eco.tcl RUN_LOG_NAME_STEM=8_metal \
  ECO_CHANGES=$(1) SPARES_FILE=$(call results,cor_top)/spares.txt)
metal_eco_inputs = rm -rf $(1) && mkdir -p $(1) && \
  for ext in odb sdc; do cp $(call results,cor_top)/6_final.$$ext $(1)/5_metal_in.$$ext; done

.PHONY: metal-eco-cor_top metal-eco-test eco-nets
metal-eco-cor_top: cells
	@test -n "$(ECO_CHANGES)" || { echo "metal-eco-cor_top: ECO_CHANGES must name a change list"; exit 1; }
	test -s $(call results,cor_top)/6_final.odb
	rm -rf $(BUILD)/cor_top/logs/ihp-sg13g2/cor_top/metal $(METAL_REPORTS)
	mkdir -p $(BUILD)/cor_top/logs/ihp-sg13g2/cor_top/metal $(METAL_REPORTS)
	$(call metal_eco_inputs,$(METAL_RESULTS))
	$(call metal_eco,$(ECO_CHANGES),metal)
	test -s $(METAL_RESULTS)/6_1_fill.odb
	cp $(METAL_RESULTS)/6_1_fill.sdc $(METAL_RESULTS)/6_final.sdc
	$(call orfs,cor_top,do-6_report do-gds FLOW_VARIANT=metal)
	cp $(call results,cor_top)/spares.txt $(METAL_RESULTS)/spares.txt
	$(MAKE) eco-nets

# Every net that the ECO did not reconnect keeps its wires, and the reconnected ones' wire length.
eco-nets:
	python3 $(ROOT)/scripts/eco_nets.py $(call results,cor_top)/6_final.def $(METAL_RESULTS)/6_final.def \
	  --changed $(METAL_REPORTS)/8_metal_nets.txt --report $(METAL_REPORTS)/8_metal_wires.txt

# The ECO must refuse a change list that gives a function to a cell that is not a spare.
metal-eco-test: cells
	$(call metal_eco_inputs,$(METAL_RESULTS)_test)
	@report=$$($(call metal_eco,$(ROOT)/tests/cases/eco_not_spare.eco,metal_test) 2>&1); status=$$?; \
	echo "$$report" | grep "FLW-09"; \
	if [ $$status -eq 0 ] || ! grep -q "FLW-0960.*u_replica/_1129_ is not a spare cell" <<<"$$report"; then \
	  echo "metal-eco-test: the ECO took a cell that is not a spare"; exit 1; \
	fi

# LAYER DIGESTS AND XOR

# base-xor shows that a metal-only change left every base layer of the routed top as it was, and where the metals
# and vias changed.
PYTHON_EXE ?= python3
GDS_SCRIPTS := $(PINNED) $(PYTHON_EXE) $(ROOT)/scripts/gds
LAYER_PROPERTIES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
BASE_GDS := $(call results,cor_top)/6_final.gds
CHAN_GDS := $(call results,cor_chan)/6_final.gds
GDS_DIR := $(BUILD)/gds

.PHONY: base-xor gds-test
base-xor:
	$(GDS_SCRIPTS)/xor.py --gds $(METAL_RESULTS)/6_final.gds --base $(BASE_GDS) --top cor_top --lyp $(LAYER_PROPERTIES) \
	  --threads 4 --report $(GDS_DIR)/xor_cor_top.txt

# Both checks must reject the partition with one logic cell moved by a site and a box on a layer that the kit
# does not have: the digest names the changed and the added layer, and the XOR fails on Activ and the new layer.
MOVED_GDS := $(GDS_DIR)/test/moved_cell.gds
CHAN_DIGEST := $(GDS_DIR)/test/cor_chan.digest
gds-test:
	mkdir -p $(dir $(MOVED_GDS))
	$(GDS_SCRIPTS)/digest.py digest --gds $(CHAN_GDS) --top cor_chan --source "build of $(COMMIT)" --out $(CHAN_DIGEST) \
	  --views $(addprefix $(dir $(CHAN_GDS))cor_chan,.lef _fast.lib _slow.lib _typ.lib)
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

# STRICT ANTENNA CHECK

# The kit's antenna deck, with no credit for a diode that only a higher metal joins to a gate's net, on the routed
# top. A cumulative ratio up to 220 may stand against the deck's limit of 200. klayout runs single-threaded for
# about 25 minutes on ANTENNA_CPUS, beside the top's sign-off.
ANTENNA_CPUS ?= $(SIDE_CPUS)
ANTENNA_DIR ?= $(BUILD)/antenna_strict
antenna_strict = $(PYTHON_EXE) $(ROOT)/scripts/antenna_strict.py

.PHONY: antenna-strict antenna-strict-test
antenna-strict:
	taskset -c $(ANTENNA_CPUS) $(antenna_strict) --out $(ANTENNA_DIR) --gds $(call results,cor_top)/6_final.gds \
	  --top-cell cor_top --top-odb $(call results,cor_top)/6_final.odb \
	  --partition cor_chan=$(call results,cor_chan)/6_final.odb --threads 1 --timeout 90

# The check must reject a gate over 220, a truncated report, a deck that is not the kit's and a gate outside every
# cell, and pass a gate of 210 on the west SRAM's A_DIN[49] in the placed partition, named so.
ANTENNA_TEST_DIR ?= $(BUILD)/antenna_strict/test
antenna_strict_case = $(PINNED) $(antenna_strict) --out $(ANTENNA_TEST_DIR)/$(1) \
  --report $(ROOT)/tests/cases/antenna_strict_$(1).lyrdb $(2) 2>&1
PLACED_CHAN := --top-odb $(call results,cor_chan)/3_place.odb

antenna-strict-test:
	@report=$$($(call antenna_strict_case,over)); status=$$?; echo "$$report" | tail -n 3; \
	if [ $$status -ne 1 ] || ! grep -q "^antenna-strict FAIL: 1 gates over 220$$" <<<"$$report" || \
	  ! grep -q "231.4  Ant.b_Metal3 (cumulative Metal3)" <<<"$$report"; then \
	  echo "antenna-strict-test: the check did not reject the gate over 220"; exit 1; \
	fi
	@report=$$($(call antenna_strict_case,truncated)); status=$$?; echo "$$report" | tail -n 1; \
	if [ $$status -ne 1 ] || ! grep -q "^antenna-strict ERROR: report .* is unreadable" <<<"$$report"; then \
	  echo "antenna-strict-test: the check did not reject the truncated report"; exit 1; \
	fi
	@report=$$($(call antenna_strict_case,within,--deck $(ROOT)/tests/cases/antenna_strict_over.lyrdb)); \
	status=$$?; echo "$$report" | tail -n 1; \
	if [ $$status -ne 1 ] || ! grep -q "^antenna-strict ERROR: kit antenna deck .* has changed" <<<"$$report"; then \
	  echo "antenna-strict-test: the check did not reject a deck that is not the kit's"; exit 1; \
	fi
	@report=$$($(call antenna_strict_case,outside,$(PLACED_CHAN))); status=$$?; echo "$$report" | tail -n 2; \
	if [ $$status -ne 1 ] || ! grep -q "^antenna-strict ERROR: 1 gate shapes cannot be mapped" <<<"$$report"; then \
	  echo "antenna-strict-test: the check did not reject the gate outside every cell"; exit 1; \
	fi
	@report=$$($(call antenna_strict_case,within,$(PLACED_CHAN))); status=$$?; echo "$$report" | tail -n 2; \
	if [ $$status -ne 0 ] || ! grep -q "^antenna-strict PASS: no gate over 220, 1 over 200$$" <<<"$$report" || \
	  ! grep -qF "u_bank0/u_sram (RM_IHPSG13_1P_512x64_c2_bm_bist) pin A_DIN[49]" <<<"$$report"; then \
	  echo "antenna-strict-test: the check did not pass and name the SRAM gate of 210"; exit 1; \
	fi

# Every step runs even when an earlier one fails, so that one run shows every miss; the target fails at the end
# if any step failed, and STEPS_FILE lists each step's status and wall time. The partition's sign-off runs on
# SIDE_CPUS beside the top's flow, which needs only the partition's views, and the top's sign-off reads the
# partition's verdict. Each sign-off run writes its figures to runs/signoff.csv.
SIDE_CPUS ?= 8-14
COMMIT := $(shell git -C $(ROOT) rev-parse --short HEAD 2>/dev/null)
# A run repeats exactly only at the same thread counts.
HOLD_ECO_CORES ?= 14
HOLD_ECO_CPUS ?= 0-13
SIGNOFF_FLOW_STEPS := "$(MAKE) final-cor_top" "$(MAKE) eco-cor_top NUM_CORES=$(HOLD_ECO_CORES) CPUS=$(HOLD_ECO_CPUS)"
SIGNOFF_CHECK_STEPS := wait-cor_chan side-antenna-strict run-cor_top join-antenna-strict "$(MAKE) correlation" "$(MAKE) eco-agreement" "$(MAKE) flat-timing" "$(MAKE) hold-share" \
  "$(MAKE) ir-map" "$(MAKE) scan-shift" "$(MAKE) xcheck" "$(MAKE) audit" "$(MAKE) floorplan-final-check" \
  "$(MAKE) spare-pins" "$(MAKE) sram-paths" "$(MAKE) views" "$(MAKE) integration-tables RUN=make-signoff-$(COMMIT)" \
  "$(MAKE) sram-leads" "$(MAKE) metal-eco-test" "$(MAKE) gds-test"

# A level's sign-off, whose log is build/signoff_LEVEL.log: $(call signoff_level,LEVEL)
signoff_level = signoff run signoff/$(1).toml --record > $(BUILD)/signoff_$(1).log 2>&1

# Steps with their status and wall time in STEPS_FILE: $(call signoff_steps,STEPS). start-LEVEL starts a level's
# sign-off in the background, wait-LEVEL waits for it, and run-LEVEL runs it. Each passes only on SIGNOFF PASS, the
# last line of its log; without a run started here, wait-LEVEL reads the log of the one that ran before. side-TARGET
# starts a make target on SIDE_CPUS in the background, with its log in build/TARGET.log, and join-TARGET waits for it.
signoff_steps = failed=0; begin=$$(date +%s); : > $(STEPS_FILE); \
	for step in $(1); do \
	  start=$$(date +%s); level=$${step\#*-}; echo "== $$step"; \
	  case "$$step" in \
	    start-*) $(call signoff_level,$$level) & eval "job_$$level=$$!"; status=started ;; \
	    side-*) taskset -c $(SIDE_CPUS) $(MAKE) $$level CPUS=$(SIDE_CPUS) > $(BUILD)/$$level.log 2>&1 & \
	      eval "side_$${level//-/_}=$$!"; status=started ;; \
	    join-*) eval "job=\$${side_$${level//-/_}:-}"; tail -40 $(BUILD)/$$level.log; \
	      if [ -n "$$job" ] && wait $$job; then status=pass; else status=FAIL; failed=1; fi ;; \
	    wait-*|run-*) \
	      if [ "$${step%%-*}" = run ]; then $(call signoff_level,$$level); \
	      else eval "job=\$${job_$$level:-}"; [ -z "$$job" ] || wait $$job; fi; \
	      tail -60 $(BUILD)/signoff_$$level.log; \
	      if tail -1 $(BUILD)/signoff_$$level.log | grep -q "^SIGNOFF PASS"; then status=pass; else status=FAIL; failed=1; fi ;; \
	    *) if $$step; then status=pass; else status=FAIL; failed=1; fi ;; \
	  esac; \
	  echo "$$status  $$(( $$(date +%s) - start )) s  $$step" >> $(STEPS_FILE); \
	done; echo "total  $$(( $$(date +%s) - begin )) s" >> $(STEPS_FILE); \
	cat $(STEPS_FILE); exit $$failed

.PHONY: signoff signoff-checks
signoff: STEPS_FILE = $(BUILD)/signoff_steps.txt
signoff: views-cor_chan
	@taskset -c $(SIDE_CPUS) $(call signoff_level,cor_chan) & job_cor_chan=$$!; \
	$(call signoff_steps,$(SIGNOFF_FLOW_STEPS) $(SIGNOFF_CHECK_STEPS))

# The sign-off runs and checks again, on a build whose flow steps have ended. SIGNOFF_RESUME_STEPS=start-cor_chan
# signs the partition off again.
SIGNOFF_RESUME_STEPS ?=
signoff-checks: STEPS_FILE = $(BUILD)/signoff_steps_checks.txt
signoff-checks:
	@$(call signoff_steps,$(SIGNOFF_RESUME_STEPS) $(SIGNOFF_CHECK_STEPS))

# The flow's global-route slack at its worst hundred endpoints against sign-off's, within 0.2 ns.
.PHONY: correlation floorplan-final-check
correlation:
	@status=0; for level in cor_top cor_chan; do \
	  LEVEL=$$level $(PINNED) openroad -no_init -no_splash -exit $(ROOT)/scripts/correlation.tcl || status=1; \
	done; exit $$status

# An SRAM's own setup and hold paths on sign-off's extraction of the top, at slow and fast: the east FIFO bank
# unless SRAM names another instance.
.PHONY: sram-paths
sram-paths:
	@status=0; for corner in slow_1p08V_125C fast_1p32V_m40C; do \
	  CORNER=$$corner $(PINNED) sta -no_init -no_splash -threads 1 -exit $(ROOT)/scripts/sram_paths.tcl || status=1; \
	done; exit $$status

# Every SRAM's clock lead at slow on the routed views, from the integration tables' clock reports.
.PHONY: sram-leads
sram-leads:
	python3 $(ROOT)/scripts/sram_leads.py --clocks $(INTEGRATION_DIR)

# No wire or via of another net may cover a spare cell's pin at either routed level. Both levels are checked even
# when the first fails.
spare_pins = ODB=$(1) REPORT=$(2) $(PINNED) openroad -no_init -exit $(ROOT)/scripts/spare_pins.tcl
COVERED := $(BUILD)/check/covered_spare_pin.odb

.PHONY: spare-pins spare-pins-test
spare-pins:
	@status=0; \
	$(call spare_pins,$(call results,cor_chan)/6_final.odb,$(call reports,cor_chan)/spare_pins.txt) || status=1; \
	$(call spare_pins,$(call results,cor_top)/6_final.odb,$(call reports,cor_top)/spare_pins.txt) || status=1; \
	exit $$status

# The check must pass the placed partition, which has no signal wires, and reject a copy of it with a Metal2 wire
# of a logic net across one spare inverter's output.
spare-pins-test:
	@report=$$($(call spare_pins,$(call results,cor_chan)/3_place.odb) 2>&1); status=$$?; echo "$$report" | grep "^spare_pins"; \
	if [ $$status -ne 0 ] || ! grep -q "^spare_pins PASS: [0-9]* spare pins checked in cor_chan, none covered$$" <<<"$$report"; then \
	  echo "spare-pins-test: the check did not pass the placed partition"; exit 1; \
	fi
	mkdir -p $(dir $(COVERED))
	ODB=$(call results,cor_chan)/3_place.odb OUT=$(COVERED) $(PINNED) openroad -no_init -exit $(ROOT)/tests/cases/cover_spare_pin.tcl
	@report=$$($(call spare_pins,$(COVERED)) 2>&1); status=$$?; echo "$$report" | grep "^covered\|^spare_pins"; \
	if [ $$status -ne 1 ] || ! grep -q "^spare_pins FAIL: 1 of [0-9]* spare pins covered in cor_chan$$" <<<"$$report"; then \
	  echo "spare-pins-test: the check did not reject the covered pin"; exit 1; \
	fi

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

# The global-route estimate fitted to sign-off's extraction: scripts/grt_fit.tcl writes each level's estimate from
# its 5_1_grt.odb, one SPEF a layer, and scripts/grt_fit.py writes flow/common/grt_fit.tcl.
GRT_FIT_RUN ?= release 1.1 run, make signoff at 92ecb50 resumed at c996596
GRT_FIT := python3 $(ROOT)/scripts/grt_fit.py --layer-rc $(ROOT)/flow/common/layer_rc.tcl
grt_estimate = $(call orfs,$(1),run RUN_SCRIPT=$(ROOT)/scripts/grt_fit.tcl RUN_LOG_NAME_STEM=5_grt_fit \
  GRT_FIT_DIR=$(BUILD)/grt_fit/$(1))
.PHONY: grt-fit grt-fit-test
grt-fit:
	$(call grt_estimate,cor_chan)
	$(call grt_estimate,cor_top)
	$(PINNED) $(GRT_FIT) --run "$(GRT_FIT_RUN)" --tcl $(ROOT)/flow/common/grt_fit.tcl \
	  --level cor_top $(BUILD)/grt_fit/cor_top $(BUILD)/signoff/cor_top/parasitics/slow_1p08V_125C.spef \
	  --level cor_chan $(BUILD)/grt_fit/cor_chan $(BUILD)/signoff/cor_chan/parasitics/slow_1p08V_125C.spef

# The fit must stop on a SPEF line that it cannot read.
grt-fit-test:
	@report=$$($(GRT_FIT) --run test --level cor_chan $(BUILD)/grt_fit/none $(ROOT)/tests/cases/rc_fit_bad.spef 2>&1); \
	status=$$?; echo "$$report"; \
	if [ $$status -ne 1 ] || ! grep -q "rc_fit_bad.spef:33: unparsed line" <<<"$$report"; then \
	  echo "grt-fit-test: the fit did not reject the bad SPEF"; exit 1; \
	fi
