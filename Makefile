# Kagera-PNT: both levels through the flow, the project's own checks and the sign-off
#
# Stages rebuild when the content of their inputs changes (stamp files), so a
# checkout laid anew over an old build/ redoes only what changed.

SHELL := /bin/bash
.DEFAULT_GOAL := all

export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR := /tmp

include flow/pnt_partition.mk
include flow/kagera_pnt.mk
include flow/handoff.mk
include scripts/checks.mk

signoff_runs := build/signoff
# extra options of the sign-off runs of 'make signoff', such as --record -j 8
signoff_flags ?=
.PHONY: all ci ci-cases ci-bench ci-gate ci-early xcheck signoff signoff-partition signoff-top

all: signoff

# checks of every landing
ci: ci-bench xcheck pnt_partition-place ci-gate check-floorplan-pnt_partition ci-cases ci-early check-cfg-wait

# the bad inputs that need no more than the placed partition
ci_cases := sram_turned cell_in_halo flat_late_clock_timing flat_late_clock_clocks flat_unstitched \
  flat_missing_spef spef_truncated cell_mix_heavy scan_inverted scan_report_short
ci-cases: pnt_partition-place
	$(MAKE) --no-print-directory $(addprefix check-case-,$(ci_cases))

ci-bench:
	signoff run signoff/kagera_pnt.toml --only lock,design,bench,mutants,coverage --out $(signoff_runs)/ci-bench

xcheck:
	scripts/xcheck.sh

# the placed partition: unconstrained endpoints, unmatched constraints, macros, supplies
ci-gate: pnt_partition-place
	flow/scripts/gate.sh build/pnt_partition/place.odb constraints/pnt_partition.func.sdc \
	  $(signoff_runs)/gate/pnt_partition.log
	! flow/scripts/gate.sh build/pnt_partition/place.odb tests/cases/gate_bad.sdc \
	  $(signoff_runs)/gate/gate_bad.log

ci-early: pnt_partition-place kagera_pnt-synth
	signoff run signoff/pnt_partition.toml --early build/pnt_partition/place.odb \
	  --out $(signoff_runs)/early-pnt_partition
	signoff run signoff/kagera_pnt.toml --early build/kagera_pnt/synth.v \
	  --out $(signoff_runs)/early-kagera_pnt

# every level to GDS, then the sign-off command and the project's own scripts
# The own scripts build nothing, so they start only once both levels and
# their sign-off runs are done, in a make of their own, which goes on past a
# failed script (-k) so that every figure is measured, and still fails.
signoff: signoff-partition signoff-top handoff
	$(MAKE) --no-print-directory -k signoff-scripts check-cases

signoff-partition: pnt_partition
	signoff run signoff/pnt_partition.toml $(signoff_flags) --out $(signoff_runs)/pnt_partition

signoff-top: kagera_pnt signoff-partition
	signoff run signoff/kagera_pnt.toml $(signoff_flags) --out $(signoff_runs)/kagera_pnt
