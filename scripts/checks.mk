# Project's own measurement and floorplan checks

checks := build/checks
check_threads ?= 4
check_openroad := QT_QPA_PLATFORM=offscreen timeout 1800 openroad -exit -no_init -threads $(check_threads)
check_sta := timeout 3600 sta -exit -threads $(check_threads)

# Inputs. No target here builds one, so that a check never starts the flow:
# each script fails on a missing input, and the root Makefile orders the builds.
check_levels := pnt_partition kagera_pnt
check_partition_netlist := build/pnt_partition/final.v
check_top_netlist := build/kagera_pnt/final.v
check_partition_spef := build/pnt_partition/final.spef
check_top_spef := build/kagera_pnt/final.spef
check_partition_chains := build/pnt_partition/reports/chains.txt
check_top_chains := build/kagera_pnt/reports/chains.txt
check_flat := PARTITION_NETLIST=$(check_partition_netlist) PARTITION_SPEF=$(check_partition_spef) \
  TOP_NETLIST=$(check_top_netlist) TOP_SPEF=$(checks)/flat/kagera_pnt_stitched.spef

check_placed := $(addprefix check-floorplan-,$(check_levels))
check_final := $(addprefix check-final-floorplan-,$(check_levels))
check_mix := $(addprefix check-cell-mix-,$(check_levels))
.PHONY: check-floorplan check-cases signoff-scripts $(check_placed) $(check_final) $(check_mix)
.PHONY: check-final-floorplan check-flat-timing check-clock-figures check-cell-mix check-scan-shift check-flat-spef
.PHONY: check-ir-drop

# placed floorplans
check-floorplan: $(check_placed)
$(check_placed): check-floorplan-%:
	@mkdir -p $(checks)
	CHECK_ODB=build/$*/place.odb $(check_openroad) scripts/check_floorplan.tcl 2>&1 | \
	  tee $(checks)/floorplan_$*.log; exit $${PIPESTATUS[0]}

# sign-off measurements
signoff-scripts: check-flat-timing check-clock-figures check-cell-mix check-scan-shift check-final-floorplan check-gating \
  check-ir-drop

check-final-floorplan: $(check_final)
$(check_final): check-final-floorplan-%:
	@mkdir -p $(checks)
	CHECK_CHAINS=stitched CHECK_ODB=build/$*/final.odb $(check_openroad) scripts/check_floorplan.tcl 2>&1 | \
	  tee $(checks)/final_floorplan_$*.log; exit $${PIPESTATUS[0]}

check-flat-spef:
	@mkdir -p $(checks)/flat
	python3 scripts/stitch_spef.py $(check_top_spef) $(check_partition_spef) $(checks)/flat/kagera_pnt_stitched.spef

check_flat_runs := $(foreach mode,func shift,$(foreach corner,SS TT FF,flat-timing-$(mode)-$(corner)))
check-flat-timing: $(check_flat_runs)
.PHONY: $(check_flat_runs)
$(check_flat_runs): flat-timing-%: check-flat-spef
	$(check_flat) MODE=$(word 1,$(subst -, ,$*)) CORNER=$(word 2,$(subst -, ,$*)) REPORTS=$(checks)/flat \
	  $(check_sta) scripts/flat_timing.tcl 2>&1 | tee $(checks)/flat/$*.log | grep -v '^Warning'; exit $${PIPESTATUS[0]}

check-clock-figures: check-flat-spef
	$(check_flat) $(check_sta) scripts/clock_figures.tcl 2>&1 | tee $(checks)/flat/clock_figures.log | \
	  grep -v '^Warning'; exit $${PIPESTATUS[0]}

check-cell-mix: $(check_mix)
$(check_mix): check-cell-mix-%:
	@mkdir -p $(checks)
	CHECK_ODB=build/$*/final.odb $(check_openroad) scripts/cell_mix.tcl 2>&1 | \
	  tee $(checks)/cell_mix_$*.log; exit $${PIPESTATUS[0]}

# The top's static drop, with each partition drawing its current along its
# supply pins, at the powers of both levels' sign-off runs
check_ir := CHECK_ODB=build/kagera_pnt/final.odb CELL_POWER=build/signoff/kagera_pnt/power/instances.tsv \
  PARTITION_REPORT=build/signoff/pnt_partition/report.json SOURCES=signoff/kagera_pnt.toml
check-ir-drop:
	@mkdir -p $(checks)/ir
	$(check_ir) REPORTS=$(checks)/ir $(check_openroad) scripts/ir_drop.tcl 2>&1 | \
	  tee $(checks)/ir/ir_drop.log | grep -v '^\[INFO'; exit $${PIPESTATUS[0]}

# Clock gating: the bench's gating run, which reaches inside the design, on a
# copy of the bench. It catches a clock gate held open, which no port shows.
.PHONY: check-gating
check-gating:
	THREADS=$(check_threads) scripts/gating.sh $(checks)/gating

check-scan-shift: check-scan-shift-pnt_partition check-scan-shift-kagera_pnt
.PHONY: check-scan-shift-pnt_partition check-scan-shift-kagera_pnt
check-scan-shift-pnt_partition:
	THREADS=$(check_threads) scripts/scan_shift.sh -top pnt_partition -out $(checks)/scan_shift/pnt_partition \
	  -chains $(check_partition_chains) $(check_partition_netlist)

# At the top, chains 2p and 2p + 1 are partition p's own.
check-scan-shift-kagera_pnt:
	THREADS=$(check_threads) scripts/scan_shift.sh -top kagera_pnt -out $(checks)/scan_shift/kagera_pnt \
	  $(foreach offset,0 2 4 6 8 10 12 14,-chains $(check_partition_chains):$(offset)) \
	  -chains $(check_top_chains) $(check_partition_netlist) $(check_top_netlist)

# Bad inputs: a command that must fail, and a line (grep -E) that its log must show
check_cases := sram_turned cell_in_halo partition_unmirrored clock_pin_moved chain_cut \
  flat_late_clock_timing flat_late_clock_clocks flat_unstitched flat_missing_spef spef_truncated \
  cell_mix_heavy scan_inverted scan_report_short gate_stuck ir_whole_pins

check_case_floorplan = $(check_openroad) tests/cases/$(1).tcl && \
  CHECK_ODB=$(checks)/cases/$(1).odb $(check_openroad) scripts/check_floorplan.tcl
check_case_flat := PARTITION_NETLIST=tests/cases/flat_late_clock/pnt_partition.v \
  PARTITION_SPEF=tests/cases/flat_late_clock/pnt_partition.spef TOP_NETLIST=tests/cases/flat_late_clock/kagera_pnt.v \
  SDC=tests/cases/flat_late_clock/func.sdc CORNER=SS MODE=func REPORTS=$(checks)/cases/flat
check_case_stitch := python3 scripts/stitch_spef.py tests/cases/flat_late_clock/kagera_pnt.spef \
  tests/cases/flat_late_clock/pnt_partition.spef $(checks)/cases/flat_late_clock.spef

case_sram_turned := $(call check_case_floorplan,sram_turned)
expect_sram_turned := ^FAIL +pipe 2 odd SRAM orientation
case_cell_in_halo := $(call check_case_floorplan,cell_in_halo)
expect_cell_in_halo := ^FAIL +cells clear of macros
case_partition_unmirrored := $(call check_case_floorplan,partition_unmirrored)
expect_partition_unmirrored := ^FAIL +gen_partition\[1\]\.u_partition orientation
case_clock_pin_moved := $(call check_case_floorplan,clock_pin_moved)
expect_clock_pin_moved := ^FAIL +clock pin off the bottom centre
case_chain_cut := $(call check_case_floorplan,chain_cut)
expect_chain_cut := ^FAIL +scan flops on no chain
case_flat_late_clock_timing := $(check_case_stitch) && $(check_case_flat) TOP_SPEF=$(checks)/cases/flat_late_clock.spef \
  $(check_sta) scripts/flat_timing.tcl
expect_flat_late_clock_timing := ^FAIL +hold spine to partitions, partition 0
case_flat_late_clock_clocks := $(check_case_stitch) && $(check_case_flat) TOP_SPEF=$(checks)/cases/flat_late_clock.spef \
  $(check_sta) scripts/clock_figures.tcl
expect_flat_late_clock_clocks := ^FAIL +H-tree tap spread
case_flat_unstitched := $(check_case_flat) TOP_SPEF=tests/cases/flat_late_clock/kagera_pnt.spef \
  $(check_sta) scripts/flat_timing.tcl
expect_flat_unstitched := drivers lack parasitics
case_flat_missing_spef := $(check_case_flat) TOP_SPEF=$(checks)/cases/absent.spef $(check_sta) scripts/flat_timing.tcl
expect_flat_missing_spef := missing file .*absent\.spef
case_spef_truncated := python3 scripts/stitch_spef.py tests/cases/flat_late_clock/kagera_pnt.spef \
  tests/cases/spef_truncated.spef $(checks)/cases/spef_truncated.spef
expect_spef_truncated := no complete \*D_NET
case_cell_mix_heavy := CHECK_ODB=tests/cases/cell_mix_heavy.def $(check_openroad) scripts/cell_mix.tcl
expect_cell_mix_heavy := ^cell_mix: FAIL in 2 items
case_scan_inverted := scripts/scan_shift.sh -top pnt_partition -out $(checks)/cases/scan_inverted \
  -chains tests/cases/scan_inverted/chains.txt tests/cases/scan_inverted/pnt_partition.v
expect_scan_inverted := ^chain 1: 2 flops, [0-9]+ bits checked, [1-9][0-9]* wrong
case_scan_report_short := scripts/scan_shift.sh -top pnt_partition -out $(checks)/cases/scan_report_short \
  -chains tests/cases/scan_report_short.txt tests/cases/scan_inverted/pnt_partition.v
expect_scan_report_short := chain 0 lists 2 flops, its header 3
# Whole pins draw each strap's current at one point, as the sign-off's analysis does.
case_ir_whole_pins := $(check_ir) PIECE_UM=1000 REPORTS=$(checks)/cases/ir $(check_openroad) scripts/ir_drop.tcl
expect_ir_whole_pins := ^FAIL +V[DS][DS] drop at the partitions
case_gate_stuck := THREADS=$(check_threads) scripts/gating.sh $(checks)/cases/gate_stuck_copy tests/cases/gate_stuck.patch
expect_gate_stuck := clock pulsed with no valid work in its stage

check-cases: $(addprefix check-case-,$(check_cases))
	@echo "check-cases: all $(words $(check_cases)) bad inputs rejected"

check-case-%:
	@mkdir -p $(checks)/cases
	@if [ -z '$(case_$*)' ]; then echo "$*: no such case"; exit 1; fi
	@if ( $(case_$*) ) > $(checks)/cases/$*.log 2>&1; then \
	  echo "$*: accepted, but it must be rejected (see $(checks)/cases/$*.log)"; exit 1; \
	elif grep -Eq -- '$(expect_$*)' $(checks)/cases/$*.log; then \
	  echo "$*: rejected, $$(grep -Em1 -- '$(expect_$*)' $(checks)/cases/$*.log | tr -s ' ')"; \
	else \
	  tail -5 $(checks)/cases/$*.log; echo "$*: rejected, but not for '$(expect_$*)'"; exit 1; \
	fi

# Register port stress: back-to-back accesses through the bridge, with a core
# clock of 27.7 ns. That ratio is outside the specification (clk_core runs at
# 1.125 GHz) and is used so that the core's acknowledge is still high when the
# next request waits, which makes the wait decide every access. The run at
# 0.889 ns is the specified ratio. A copy with the wait removed must trip the
# bench's assertion.
cfg_wait := $(checks)/cfg_wait
cfg_wait_expect := request forwarded while the old acknowledge is high
cfg_wait_build = mkdir -p $(1)/rtl && cp rtl/pnt_sync.sv rtl/pnt_cfg_bridge.sv $(1)/rtl/ && \
  $(if $(2),patch -s -d $(1) -p1 < $(2) &&) \
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --assert -j 2 \
  --top-module cfg_wait_tb -Mdir $(1)/obj -o bench $(1)/rtl/pnt_sync.sv $(1)/rtl/pnt_cfg_bridge.sv \
  tests/cfg_wait_tb.sv > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
cfg_wait_run = timeout 120 $(1)/obj/bench $(2) > $(1)/$(3).log 2>&1

.PHONY: check-cfg-wait
check-cfg-wait:
	@rm -rf $(cfg_wait)
	@$(call cfg_wait_build,$(cfg_wait)/design)
	@$(call cfg_wait_build,$(cfg_wait)/ack_wait_removed,tests/cases/ack_wait_removed.patch)
	@for run in slow_core:+core_ps=27700 specified:+core_ps=889; do \
	  if $(call cfg_wait_run,$(cfg_wait)/design,$${run#*:},$${run%%:*}); then \
	    grep -h '^cfg_wait: clk_core' $(cfg_wait)/design/$${run%%:*}.log; \
	  else \
	    tail -12 $(cfg_wait)/design/$${run%%:*}.log; echo "check-cfg-wait: FAIL on the design"; exit 1; \
	  fi; \
	done
	@if $(call cfg_wait_run,$(cfg_wait)/ack_wait_removed,+core_ps=27700,slow_core); then \
	  echo "ack_wait_removed: accepted, but it must be rejected (see $(cfg_wait)/ack_wait_removed/slow_core.log)"; exit 1; \
	elif grep -q '$(cfg_wait_expect)' $(cfg_wait)/ack_wait_removed/slow_core.log; then \
	  echo "ack_wait_removed: rejected, $$(grep -m1 '$(cfg_wait_expect)' $(cfg_wait)/ack_wait_removed/slow_core.log)"; \
	else \
	  tail -5 $(cfg_wait)/ack_wait_removed/slow_core.log; echo "ack_wait_removed: rejected, but not for '$(cfg_wait_expect)'"; exit 1; \
	fi
	@echo "check-cfg-wait: PASS"

# Valid-bit resets: the partition against each lost-reset mutant that the
# sign-off's mutant draw leaves (rtl/pnt_pipe.sv line and pipe), proved equal
# at every output under the reset length that pnt_reset guarantees. The
# _short tasks allow a reset of 1 cycle and must fail. A proof takes 8 to 15
# minutes on one core, so make -j 2 is worth it.
formal := $(checks)/formal
formal_mutants := valid_e4:190:0 valid_e3:92:2
formal_proofs := $(foreach mutant,$(formal_mutants),$(word 1,$(subst :, ,$(mutant))))
formal_tasks := $(addprefix formal-,$(formal_proofs) $(addsuffix _short,$(formal_proofs)))
.PHONY: check-formal formal-sources $(formal_tasks)

check-formal: $(formal_tasks)
	@echo "check-formal: $(words $(formal_proofs)) proofs passed, $(words $(formal_proofs)) short-reset cases failed"

formal-sources:
	@rm -rf $(formal) && mkdir -p $(formal)
	@$(foreach mutant,$(formal_mutants),python3 formal/make_mutant.py $(word 2,$(subst :, ,$(mutant))) \
	  $(word 3,$(subst :, ,$(mutant))) $(formal)/src/$(word 1,$(subst :, ,$(mutant))) &&) true

# sby writes its verdict to the task folder's status file; anything but the
# expected one (an undecided proof, a time-out, an error) fails the target.
$(formal_tasks): formal-%: formal-sources
	@FORMAL_SRC=$(formal)/src timeout 5400 sby -f formal/valid_reset.sby $* -d $(formal)/$* > $(formal)/$*.log 2>&1; \
	  verdict=$$(cut -d' ' -f1 $(formal)/$*/status 2>/dev/null); \
	  expected=$(if $(filter %_short,$*),FAIL,PASS); \
	  grep -h 'summary: *failed assertion' $(formal)/$*.log | sed 's/.*summary: */$*: /'; \
	  if [ "$$verdict" = "$$expected" ]; then \
	    echo "$*: $$verdict as expected, $$(grep -o 'Elapsed clock time.*' $(formal)/$*.log | head -1)"; \
	  else \
	    tail -5 $(formal)/$*.log; echo "$*: $${verdict:-no verdict}, expected $$expected"; exit 1; \
	  fi
