# Kagera-PNT

Kagera-PNT is the pedestal and noise tracker of a sensor tile in an XFEL
detector back-end ASIC, built in ASAP7 for 1.125 GHz.
Every cycle it takes 24 14-bit samples with their gain codes, subtracts the
pedestal kept in SRAM for the pixel, storage cell and gain, flags hits and bad
pixels, and on dark frames updates the pedestal and variance with dithered,
exponentially weighted steps.

The chip is built in two levels.
The top `kagera_pnt` holds the spine logic and eight copies of the hardened
partition `pnt_partition`, placed as four mirrored pairs on a vertical spine.
Each partition has three sample pipes and six 256x128 SRAMs, so the tile's
768 pixels are served by 48 SRAMs.

Inside a partition each pipe is a column of two SRAMs whose pin edges face
each other across a channel, and the pipe's logic is fenced into that
channel.
A lane band along the bottom joins the channels to the port strip on the
spine edge.
The top's H-tree brings the clock to a tap in every partition.
The plan gives 260 ps from the clock port to the tap and 280 ps from the tap
to the latest flop before derate, under an insertion cap of 595 ps at SS
after derate.

![Partition at three pipes after its eco and cleanup, run release-16d](runs/pictures/pnt_partition_final_release-16d.png)

## Status

`PIPES` is 3 since commit 4f8f33e.
The newest partition build (release-16d) went through detailed route, eco,
cleanup, GDS and views with no router violation and with setup and hold met
on the extracted route.
Its sign-off has not run, and the top has run only on abstract views of
the partition.
Nothing at three pipes is signed off yet.

Every run in the table below came before commit da11e0f, which changed the
state engine (state access kept through a core reset), so none of them used
the RTL as it stands.
The routed and signed-off results of the earlier four-pipe build, up to
commit 863221f, are kept in [Runs](runs/runs.rst), section "Results before
the fences", and every run named here has its record in that document.

## Targets and measured results

| Target | Limit | Measured | Run and commit |
|---|---|---|---|
| cells a partition at synthesis, `PIPES` nearest the estimate | nearest 24,000 | 23,433 with three pipes (22,302 without buffers and macros), 30,963 with four | release-15 (4f8f33e), trial-ae22e42 |
| cells at the top at synthesis | estimate 12,000 | 8,073 (7,465 without buffers and partitions) | top-abstract-15 (4f8f33e) |
| throughput, gapless 16-frame burst | 512 cycles | 512 cycles | mutants-p3 (working tree, model and bench of 5279788) |
| input to output latency | 12 cycles | 11 cycles | mutants-p3 |
| bench runs on RTL | all pass | all eleven | mutants-p3 |
| mutants caught | 85% of 30, 70% of 20 in control | 96.7%, 100% | mutants-p3 |
| RTL coverage (lines, branches) | 90%, 90% | 100%, 100% | mutants-p3 |
| partition starting utilization, aspect | 53%, 1.6 | 52.6%, 1.585 | floorplan-15 (4f8f33e, flow files of 2933a4d) |
| placed setup at SS, within 5% of the period | WNS -44 ps or better | partition +137.0 ps; top +47.2 ps on abstract views of release-15 | release-16d (11d3349), top-abstract-15 (4f8f33e) |
| partition after its clock tree | setup and hold met, tap share 280 ps | setup +19.5 ps at SS, hold +7.7 ps at FF, tap to latest flop 316.2 ps before derate | release-16d (11d3349) |
| partition at global route | no overflow, timing met | no overflow at 25% reserve; setup -24.0 ps at SS, hold +5.5 ps at FF; hold buffers 6.0%; tap to latest flop 395.3 ps before derate | release-16d (stage of 4c36a05, bb096dd, 5a6c416) |
| partition detailed route | no violation | none after 6 passes; on its extraction setup -23.1 ps at SS, hold -18.3 ps at FF | release-16d (11d3349) |
| partition eco, cleanup, GDS and views | no violation, timing met, hold buffers at most 10%, tap share 280 ps | no router violation in three rounds; extracted setup +5.8 ps at SS, hold +8.3 ps at FF; hold buffers 7.5% of cell area; tap to latest flop 384.8 ps before derate | release-16d (eco of 4b46c15) |
| top at global route, abstract views of the partition after its clock tree | no overflow, timing met | no overflow; setup +13.3 ps at SS with the scan ports (+220.3 ps in, +52.7 ps out); hold +9.0 ps at FF; hold buffers 7.6%; H-tree taps at 159.9 to 160.3 ps before derate | top-abstract-16d (c5fd658), on release-16d |
| top routed, eco, resize and final files, abstract views | no violation, timing met | no router violation; setup +5.4 ps at SS but on the scan ports (-88.8 ps); hold +9.9 ps at FF; hold buffers 8.2%; taps within 2.3 ps | top-abstract-15b (ef1bc88), on release-15 |
| routed and signed off | `SIGNOFF PASS` at both levels | not yet at three pipes: release-16d's sign-off and the top on its real views have not run | release-16d |

SRAM figures rest on a typical-only model and are estimates.

## What is closed and what is open

Closed at three pipes:

- the specification, the design plan with its sizes derived for three pipes, and the review table
- `PIPES` = 3, set by the first synthesis as the count nearest 24,000 cells a partition
- the reference model and the self-checking testbench, passing with 100% line and branch coverage and mutants above their bars (mutants-p3)
- the partition to GDS and views with a fence per pipe, timing met on the extracted route (release-16d)
- the top to global route on abstract views of that partition, timing met with the scan ports (top-abstract-16d)
- CI, passing from a fresh clone (ci-ef1bc88)

Open, each with its figure and run:

- partition tap to latest flop at 384.8 ps before derate against its 280 ps share (release-16d)
- partition hold buffers at 7.5% of cell area against the planned 5% (release-16d)
- partition global route below its own targets: setup -24.0 ps against +30 ps, left to the eco (release-16d)
- sign-off at three pipes: neither level has run `signoff run`, nor have the project's own scripts
- a clean `make` from an empty build folder at the current commit (release-16d ran `make pnt_partition` from a fresh clone at 11d3349, with three later global route commits)
- scan ports' func budget (`kagera_pnt:slack` in signoff/pending): -184.0 ps at SS at four pipes (signoff-top-14), met on abstract views at three (top-abstract-16d)
- flat timing (`flat_timing` in signoff/pending): -169.7 ps at SS, on the scan ports alone, at four pipes (flat-14)
- the sign-off's static drop (`kagera_pnt:ir`, a `tool:` row): 4.1% and 4.4% at the partitions against 2%, where the project's check reads 0.35% and 0.34% (signoff-top-14, flat-14, four pipes)
- a `STA_CTRL` access repeated after a core reset (design review A3): the RTL changed at da11e0f, and no bench has run on it
- the register port's wait for the old acknowledge cannot be shown by a test at the specified clock ratio, and a bench fault that removes it was not caught
- mutants: one survivor at the top, a clock gate held open that only `make check-gating` catches (mutants-p3), and four in the partition's control logic (80%, signoff-part-7a671c7)
- the partition's global route stage starts its last incremental route after the timing repair, so the global router may never route the repair's hold buffers (the detailed router routes them clean)
- at four pipes, the partition's tap to latest flop took 280.2 to 280.8 ps against 280, made up by the top's 198.9 ps port to tap (flat-14)
- at four pipes, the top's eco inserted 279 hold buffers, 9.4% of the top's cell area against 10% (release-14)
- at four pipes, the views' 100 ps limit on each data pin cost the spine 743 cells (18,258 in release-11 against 17,515 in release-10)
- the partition's cleanup stage failed on release-8b's eco (37 router violations, DRT-1231), and ran clean on its one repair in release-16d
- repeated code in the eco, cleanup and stage scripts of both levels

The detail of each item is in the run records, and the sign-off's misses
are listed in [signoff/pending](signoff/pending).

## Documents

| Document | Contents |
|---|---|
| [Kagera-PNT interface](doc/interface.rst) | the specification: ports, arithmetic, registers, hazards and resets |
| [Kagera-PNT design plan](doc/plan.rst) | units, pipeline, memories, sizes, floorplan, clocks, power and budgets |
| [Design review](doc/design_review.rst) | the review findings, their fixes and the runs that cover them |
| [Runs](runs/runs.rst) | the table of runs and a record of each run that decided something |

## Tools

The build needs the installed tools of this machine and nothing from the
network:

- `signoff`, the project's sign-off command (`signoff help`); only its
  `SIGNOFF PASS` counts as signed off,
- OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), OpenROAD,
  OpenSTA and Yosys with `read_slang`,
- Verilator, Icarus Verilog, KLayout, Python 3, Tcl, make and git.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off's lock, design, bench, mutant and coverage checks, the
four-state Icarus simulation, the partition's flow through placement with
its gate and floorplan check, the bad inputs of the project's own checks,
and the sign-off's early check of both levels.

`make` (or `make signoff`) builds both levels from a clean checkout to GDS,
runs `signoff run` on the partition and on the top, and then the project's
own scripts (flat timing, clock figures, cell mix, utilization, scan shift,
clock gating and static drop), each of which `make check-cases` shows
rejecting a bad input.
Options for both sign-off runs go in `signoff_flags` (for example
`make signoff signoff_flags='--record -j 8'`).
A full build takes hours at eight threads.
Stages rebuild when the content of their inputs changes, so `build/` may be
a link to a cache that outlives the checkout.
