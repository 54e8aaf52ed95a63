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

![Partition at three pipes after its eco, run rec32](runs/pictures/pnt_partition_eco_rec32.png)

![Top with its eight partitions, routed, run top-32](runs/pictures/kagera_pnt_route_top-32.png)

## Status

`PIPES` is 3 since commit 4f8f33e.
The last finished layout of both levels is rec32's partition with
top-32's top, both laid out at 03ca391.
The partition is signed off: rec32 (stages from the clock tree at
03ca391, on the placement of 00f77df's stages) has `SIGNOFF PASS` with 28
items (signoff-part-32), setup +9.4 ps at SS and hold +7.2 ps at FF, the
static drop at 0.713% (VDD) and 0.642% (VSS), and the register clock slew
at TT at 58.733 ps.
The top, top-32 (`make kagera_pnt` at 03ca391 on rec32's views), routed
with no overflow and no router violation in its route, eco and resize,
setup +5.5 ps at SS and hold +6.7 ps at FF on its extraction.
The project's scripts on both (flat-32) pass: flat timing in both modes at
SS, TT and FF (hold +0.5 ps at FF), the insertion delay at 551.6 ps late
and derated against 595 ps, skew 84.5 ps, the H-tree tap spread 1.7 ps,
the cell mix, the final floorplans, every scan chain and the gating run.
The top's sign-off on top-32 (signoff-top-32) reads `SIGNOFF OPEN` with
28 items passed, open only on the static drop's `tool:` row
(`kagera_pnt:ir`), where the project's own drop check reads 0.456% and
0.466% at the partitions and passes; its levels item passes on the
partition's `SIGNOFF PASS`.
So the top is not signed off: the sign-off's drop analysis cannot serve a
hardened partition's supply pins (signoff/pending).
No run of record (one clean `make signoff` at one commit that passes)
exists at three pipes.

The flow of that layout does not get through the partition's global
route stage on every machine: on this one, its clock tree and global route
stages left 579 to 585 overflow after the block's route again, in the pin
corner at the port strip's foot, under every CPU set and OpenMP team tried
(before-33), as the clean checkout of 00f77df did on two other machines.
Since 9428566 the port buffer of each spine input becomes a delay cell
before each hold repair (design plan, "Clock tree"), so that few input
paths take hold buffers beside the pins.
The same stages then left no overflow under five CPU sets and OpenMP teams
from the same placement (after-33).
A clean `make signoff` from a fresh clone at 251d5e7, on ten CPUs
(clean-251d5e7), then laid the partition out without overflow or router
violation and signed it off: `SIGNOFF PASS` with 27 items, setup +27.2 ps
at SS, hold +5.1 ps at FF, the static drop at 0.729% (VDD) and 0.697%
(VSS), the register clock slew at TT at 41.564 ps.
Its top routed without overflow or router violation but missed setup on
the partitions' views by 12.5 ps at SS (state data into partition 3), so
its sign-off failed on slack and was stopped before its deck ended, and
the build stopped there.
On that layout the project's scripts (flat-clean-251d5e7) read flat setup
met (+17.1 ps at SS), but hold at FF missed by 4.8 ps on `out_data[256]`,
and the skew over every flop and SRAM at 101.2 ps against 100: the new
partition's clock reaches its latest flops 22 ps later than rec32's.
Since dfb4949 the top pads its output registers 24 ps later and trims a
pad from a spine group that launches a setup miss; a top built so on the
same partition met flat hold at FF by 5.1 ps but still missed setup on
the views by 19.4 ps, and the skew stayed at 101.5 ps (topfix-33).
So the present flow has no finished layout of both levels yet, and the
figures below are of 03ca391's layout (rec32 and top-32) unless a row
names clean-251d5e7; its partition clock tree and global route stages,
and its top clock tree and resize stages, differ from the present flow's.

Since the top sign-off before this one (signoff-top-27):

- the bench's `test=extremes` runs dark updates with `Ve << s` from 2^27 to
  2^31, where both trees' carry rows have bit 35 set; dropping that bit
  from any of the four high halves at E8 passed every run before and fails
  it now (8f655d1, carry-mutants-lo);
- the partition is signed off (signoff-part-32), with its clock cells at
  the straps and its long leaf nets split (cccaf23, 03ca391);
- CI passes at e50aa35, whose flow files are those of dfb4949 (ci-e50aa35, 8 min 4 s; ci-0045617 at the flow of 251d5e7).

## Targets and measured results

| Target | Limit | Measured | Run and commit |
|---|---|---|---|
| cells a partition at synthesis, `PIPES` nearest the estimate | nearest 24,000 | 23,433 with three pipes (22,302 without buffers and macros), 30,963 with four | release-15 (4f8f33e), trial-ae22e42 |
| cells at the top at synthesis | estimate 12,000 | 8,073 (7,465 without buffers and partitions) | top-abstract-15 (4f8f33e) |
| throughput, gapless 16-frame burst | 512 cycles | 512 cycles | ci-efabbce (efabbce) |
| input to output latency | 12 cycles | 11 cycles | ci-efabbce |
| bench runs on RTL | all pass | all sixteen | ci-efabbce |
| mutants caught | 85% of 30, 70% of 20 in control | 96.7% (29 of 30, one equivalent), 100% (20 of 20) | ci-efabbce |
| RTL coverage (lines, branches) | 90%, 90% | 100% (474 of 474), 100% (143 of 143) | ci-efabbce |
| valid-bit lost-reset mutants of the partition | proved equal or caught | proved equal by induction under the 2-cycle minimum reset; both fail with a 1-cycle reset | formal-169c92f (`make check-formal`, 169c92f) |
| partition starting utilization, aspect | 53%, 1.6 | 52.6%, 1.585 | floorplan-15 (4f8f33e, flow files of 2933a4d) |
| placed setup at SS, within 5% of the period | WNS -44 ps or better | partition +137.0 ps; top +47.2 ps on abstract views of release-15 | release-16d (11d3349), top-abstract-15 (4f8f33e) |
| partition after its clock tree | setup and hold met, tap share 280 ps | setup +92.5 ps at SS, hold +8.0 ps at FF, tap to latest flop 313.9 ps before derate | rec32 (03ca391) |
| partition at global route | no overflow, timing met | no overflow at 25% reserve, first, after the repairs or after the block's route again; setup +72.6 ps at SS, hold -11.9 ps at FF (left to the eco); hold buffers 4.6%; tap to latest flop 358.9 ps before derate | rec32 (03ca391) |
| partition global route under other CPU sets and OpenMP teams | no overflow | none in the stages of 251d5e7 from one placement under five CPU sets and OpenMP teams, nor in a fresh clone's build on ten CPUs; 579 to 585 after the block's route again with the stages of 886ccd2 (the flow of 03ca391) under four | after-33 and clean-251d5e7 (251d5e7), before-33 (886ccd2) |
| partition detailed route | no violation | none; on its extraction setup +52.8 ps at SS, hold -10.5 ps at FF | rec32 (03ca391) |
| partition eco, cleanup, GDS and views | no violation, timing met, hold buffers at most 10%, tap share 280 ps | no router violation in the eco or the cleanup; extracted setup +9.4 ps at SS, hold +7.2 ps at FF; hold buffers 6.2% of cell area; SLVT 12.3% of cells; tap to latest flop 355.4 ps before derate (over the share) | rec32 (03ca391) |
| top at global route, abstract views of the partition after its clock tree | no overflow, timing met | no overflow; setup +13.3 ps at SS with the scan ports (+220.3 ps in, +52.7 ps out); hold +9.0 ps at FF; hold buffers 7.6%; H-tree taps at 159.9 to 160.3 ps before derate | top-abstract-16d (c5fd658), on release-16d |
| top at global route, abstract views of the partition's global route, input registers at the common target | no overflow, timing met, hold buffers at most 10% | no overflow; setup +11.9 ps at SS; hold +4.4 ps at FF; spine-to-partition hold +23.2 ps (`smp_*`), +28.8 ps (`par_*`), +18.8 ps (`sta_*`) on the views' arcs; hold buffers 8.4%; H-tree taps 159.9 to 160.2 ps | top-abstract-25 (6720a5b), on rec25 |
| top routed, eco, resize and final files, abstract views | no violation, timing met | no router violation; setup +5.4 ps at SS but on the scan ports (-88.8 ps); hold +9.9 ps at FF; hold buffers 8.2%; taps within 2.3 ps | top-abstract-15b (ef1bc88), on release-15 |
| top at global route on the partition's real views | no overflow, timing met | no overflow; setup +7.1 ps at SS; hold +6.0 ps at FF; spine-to-partition hold +25.0 ps (`smp_*`), +28.3 ps (`par_*`), +28.1 ps (`sta_*`); hold buffers 7.7%; H-tree taps 160.1 ps | rec26 (362b821), on signoff-part-26's views |
| top routed on the partition's real views, eco, resize, GDS | no violation, timing met, hold buffers at most 10% | no router violation in the route, eco or resize; setup +5.5 ps at SS with the scan ports; hold +6.7 ps at FF; spine-to-partition hold +17.6 ps (`smp_*`), +20.5 ps (`par_*`), +22.1 ps (`sta_*`), +6.7 ps (partition resets); hold buffers 7.4%; H-tree taps 174.5 to 176.2 ps | top-32 (03ca391), on rec32's views |
| partition sign-off, present flow | `SIGNOFF PASS` | `SIGNOFF PASS`: 27 passed; setup +27.2 ps at SS, hold +5.1 ps at FF; drop 0.729% (VDD) and 0.697% (VSS); register clock slew at TT 41.564 ps; every pin's slew within 320 ps (318 ps at the worst) | clean-251d5e7 (251d5e7) |
| top routed on the present flow's partition views | no violation, timing met | no overflow and no router violation; setup -12.5 ps at SS on the views (`sta_wdata[102]` into partition 3), hold +10.0 ps at FF; hold buffers 7.3% | clean-251d5e7 (251d5e7) |
| flat timing, clock figures on the present flow's layout | met; skew at most 100 ps, insertion at most 595 ps | flat setup +17.1 ps at SS; hold -4.8 ps at FF on `out_data[256]`; spine-to-partition hold +19.1 ps at FF; insertion 574.6 ps; skew 101.2 ps; taps within 1.6 ps | flat-clean-251d5e7 (251d5e7) |
| partition sign-off | `SIGNOFF PASS` | `SIGNOFF PASS`: 28 passed; setup +9.4 ps at SS, hold +7.2 ps at FF in func and shift; every pin's slew within 320 ps; electrical, all gate-level runs, the deck and the mutant draw pass; figures written to the record | signoff-part-32 (03ca391, rec32) |
| partition static drop and register clock slew, sign-off | at most 1% a rail; 60 ps at TT | 0.713% on VDD, 0.642% on VSS (1.244% on VSS in signoff-part-30b); 58.733 ps | signoff-part-32 (03ca391, rec32) |
| top sign-off | `SIGNOFF PASS`, or `SIGNOFF OPEN` on the ir `tool:` row | `SIGNOFF OPEN`: 28 passed; open on ir alone (`tool:` row, 4.21% and 4.50%); levels passes on the partition's `SIGNOFF PASS`; setup +5.5 ps at SS, hold +6.7 ps at FF in both modes; deck 0 violations; figures written to the record | signoff-top-32 (03ca391, on top-32) |
| flat timing, SS, TT and FF, func and shift | met | met: setup +10.4 ps at SS, hold +0.5 ps at FF on `out_data[260]` (-0.8 ps in flat-27); spine-to-partition hold +4.9 ps at FF; `shift` setup +664.2 ps at SS | flat-32 (03ca391, rec32 and top-32) |
| insertion delay, SS derated | at most 595 ps | 551.6 ps (595.5 ps in flat-27) | flat-32 |
| skew over every flop and SRAM | at most 100 ps | 84.5 ps | flat-32 |
| H-tree tap spread, extracted | at most 15 ps | 1.7 ps | flat-32 |
| partition tap to latest flop, before derate | share of 280 ps | 348.1 to 348.7 ps, over its share (port to taps 176.6 ps against 260) | flat-32 |
| hold buffers, top and partition | at most 10% | 7.4% and 6.3% | flat-32 |
| SLVT share, top and partition | at most 25% | 18.3% and 13.6% | flat-32 |
| static drop, project's check | at most 2% | 0.456% (VDD) and 0.466% (VSS) at the partitions, 0.849% and 0.876% at the top's cells | signoff-top-32 (`make check-ir-drop` on its power, 03ca391) |
| scan shift through every chain | all 18 | all 18 at the top, both of the partition | flat-32 |

SRAM figures rest on a typical-only model and are estimates.

## What is closed and what is open

Closed at three pipes:

- the specification, the design plan with its sizes derived for three pipes, and the review table
- `PIPES` = 3, set by the first synthesis as the count nearest 24,000 cells a partition
- the reference model and the self-checking testbench, passing with 100% line and branch coverage and mutants above their bars (ci-6720a5b)
- the register port bundle held through a register port reset, with `test=bundle_reset`, which fails on the bridge before 8d14096 on its assertion `bundle_still` and catches the mutant that reloads the bundle every cycle (6720a5b)
- the valid-bit resets of the partition's pipes, proved by `make check-formal` (formal-169c92f)
- the interface document's statements on the variance's clip bias, the core reset, `cfg_ack` timing, `clk_cfg` stopping, `GAP_ODD` and both resets together, taken from the design (a1fe9fd, ff36c01)
- the partition to GDS and views, every eco round and the cleanup routed clean, timing met on the extracted route (rec32), and signed off with `SIGNOFF PASS` (signoff-part-32)
- the partition's slew within 320 ps at every pin and corner, and its register clock slew at TT within 60 ps (58.733 ps, signoff-part-32)
- the bench's dark updates with the variance offset in the top bits of both trees, which catch a carry row's bit 35 dropped from any high half (8f655d1, carry-mutants-lo)
- the top to GDS on rec32's views with no router violation, timing met with the scan ports, hold buffers 7.4% (top-32)
- the scan ports in func under an honest bound, and `scan_en` timed in `shift`, met at both levels and flat (signoff-part-32, flat-32)
- the bridge assertion armed once the register port has been reset: every gate-level run passes (signoff-part-27), the mutant draw and CI pass with it (ci-49026ac), and on the bridge before its mend `test=bundle_reset` and `test=both_reset` still fail on it (bundle-before-26)
- input port buffers before placement, the global route stage's last incremental route taking the hold repair's buffers, and the cleanup stage's slew repair exercised once (release-16d)
- a hand-off folder by `make handoff` and the integration notes (handoff-16d; written again, 29 files, in flat-32 on rec32 and top-32)
- CI, passing from a fresh clone in 8 min 4 s at the lowest priority (ci-e50aa35)
- the partition's static drop within 1% on both rails, 0.713% on VDD and 0.642% on VSS, with the clock cells at the straps (signoff-part-32; 0.689% and 0.651% in signoff-part-31 on rec31)

- flat timing in both modes at SS, TT and FF on rec32 and top-32, hold +0.5 ps at FF (flat-32)
- the insertion delay at 551.6 ps late and derated against 595 ps, skew 84.5 ps and the H-tree tap spread 1.7 ps on the extracted layout of both levels (flat-32)
- the partition's global route stage without overflow, at every pass, under five CPU sets and OpenMP teams from one placement where the flow of 03ca391 left 579 to 585 under four (after-33, before-33), and in a fresh clone's build on ten CPUs (clean-251d5e7)
- the present flow's partition to GDS and views from a fresh clone, signed off with `SIGNOFF PASS` (clean-251d5e7)

Open, each with its figure and run:

- the partition's register clock slew at TT passes by 1.3 ps (58.733 ps, signoff-part-32) on `clknet_2_2__leaf_gen_pipe[2].u_pipe/clk_e3`, 4 registers and an inverter over 83 um: the clock tree stage's split halves a net by count along its longer side, and this net's 10 loads lie at both ends of 85 um, so its first half still spans 82.6 um (a copy of rec32's clock tree stage with prints, leafsplit-32); the cleanup sized its driver to BUFx24
- the partition's layout does not repeat across CPU sets and OpenMP teams, and the flow pins neither: from one placement the global route stage of 251d5e7 read setup +5.2 to +38.7 ps at SS and hold -26.0 to -3.7 ps at FF under five of them (after-33), each without overflow, and in clean-251d5e7 it read -171.5 ps at SS on one path from a lane band engine register to an SRAM address pin, whose inverter stood in pipe 0's channel and whose hold buffer stood 80 um from its driver; the eco brought that build to +25.9 ps; the worst setup path of every such run ends at an SRAM address pin (cpus-32, after-33, clean-251d5e7)
- the spine inputs' port buffers are chosen on the global route's estimate, which after the electrical repair's incremental route read those inputs' hold 18.8 ps better than a whole route did (inputs-33), so the stage routes the whole block once more for them; the flow of 03ca391, which the last finished layout used, overflows in the pin corner on this machine (before-33)
- the present flow's first layout of both levels (clean-251d5e7) is not finished: its top misses setup on the partitions' views by 12.5 ps at SS on the state data into partition 3, launched from a spine group padded 13 times to the new partition's later mean register clock, where the eco's and the resize stage's repairs stall (RSZ-0062); flat timing reads that path at +17.1 ps; since dfb4949 the resize stage trims the last pad of a spine group whose registers launch a setup miss, which took clean-251d5e7's eco route to +2.4 ps (trim-33) but a whole top built with it to only -19.4 ps (topfix-33)
- on that layout flat hold at FF misses by 4.8 ps on `out_data[256]` and four more bits of lane 4, against a reference register inside a partition that at FF comes some 39 ps after the output registers; the top's own report reads those ports at +28.9 ps (flat-clean-251d5e7); since dfb4949 the output registers' groups are padded 24 ps later, and a top built so on the same partition met flat hold at FF by 5.1 ps (topfix-33), which no finished layout shows yet
- on that layout the skew over every flop and SRAM reads 101.2 ps against 100: the partition's flops reach 377.4 ps at SS before derate, against 354.8 ps in rec32, and its root clock net runs 67.4 um below M4 (clean-251d5e7); its two latest clock pins are the output registers `sta_rdata[124]` and `sta_rvalid`, 18 ps after the next flop (late-33); the partition stages do not bound that spread
- the eco's hold repairs use the kit's delay cells (HB1xp67 to HB4xp67), which the rest of the flow bars with every `*xp*` cell but for the spine inputs' port buffers; the hold repairs of the clock tree and global route stages still use BUFx2 (rec26g, delays-33)
- two spine hold budgets that hold for the early input registers were tried and failed in the partition's global route stage (DPL-0036): 40 ps before the mean on the 80 inputs they launch (rec25a, 5 hold buffers unplaced) and 10 ps after the mean on every spine input (rec25b, 42 unplaced)
- the 20 ps spine hold budget counts on 6 ps or more of spine transit to the partition pins, which only the top's sign-off on the partition's views and flat timing check
- a core reset shorter than the specified 64 cycles, after the register port has taken the acknowledge, can repeat the access and change the read data as `clk_cfg` takes it (found by simulating the bridge alone; outside the specification)
- the bench's sixteen runs take 43 to 53 s (52 s in ci-efabbce) against the 40 s that the sign-off's bench asks for, which slows the gate-level and mutant checks (bench-lo, ci-03ca391, signoff-part-31)
- the flat spine-to-partition hold at FF is met by 4.9 ps (partition 3, flat-32) where flat-27 met it by 17.1 ps
- no run of record at three pipes: rec32 and its sign-off ran stage by stage on a build folder that `make` had filled (synthesis to placement of rec30, at 00f77df), not as one clean `make signoff`
- the sign-off's static drop at the top (`kagera_pnt:ir`, a `tool:` row, tried again with signoff 1.6d in signoff-top-32): 4.21% and 4.50% at the partitions against 2%, where the project's check reads 0.456% and 0.466% (signoff-top-32)
- partition tap to latest flop at 348.1 to 348.7 ps before derate against its 280 ps share, with the top's port to tap at 176.6 ps against 260; the total is within the cap (flat-32)
- partition hold buffers at 6.3% of cell area against the planned 5% (flat-32)
- the partition's global route leaves hold to the eco: -11.9 ps at FF on its estimate, where setup reads +72.6 ps at SS (rec32)
- the detailed route is not repeatable: from the same global route, rec29 and rec30 read setup +48.3 and +46.5 ps and hold -16.4 and -15.0 ps on their extraction, as release-16d and rec17 differed on an earlier machine
- the partition's mutant draw in signoff-part-16d left six survivors within the bars, of which the datapath bit of `product_low_e8` is caught by `test=extremes` since 8621b5b and the valid-bit resets are proved by `make check-formal` (with the memories cut out and the clock gates read as enables), and the top's draw leaves the result clock gate of partition 7 held open, which only the gating check catches
- `test=engine` skips its row check after a scan shift on a netlist with stitched chains, whose first edges after the shift capture shifted contents, and gate-level simulation has not run on the new bench
- the H-tree script reads its database from a fixed path and assumes two columns of four partitions; it has not yet built a second outline
- the partition's cleanup stage failed on release-8b's eco (37 router violations, DRT-1231), and ran clean on its one repair in release-16d
- repeated code in the eco, cleanup and stage scripts of both levels

The detail of each item is in the run records, and the sign-off's misses
are listed in [signoff/pending](signoff/pending).

## Documents

| Document | Contents |
|---|---|
| [Kagera-PNT interface](doc/interface.rst) | the specification: ports, arithmetic, registers, hazards and resets |
| [Kagera-PNT design plan](doc/plan.rst) | units, pipeline, memories, sizes, floorplan, clocks, power and budgets |
| [Kagera-PNT integration notes](doc/integration.rst) | what chip integration receives: hand-off files, outline, pins, clock entry, port budgets, resets, scan, supplies |
| [Design review](doc/design_review.rst) | the review findings, their fixes and the runs that cover them |
| [Runs](runs/runs.rst) | the table of runs and a record of each run that decided something |

## Tools

The build needs the installed tools of this machine and nothing from the
network:

- `signoff`, the project's sign-off command (`signoff help`); only its
  `SIGNOFF PASS` counts as signed off,
- SBY with Yices and ABC for `make check-formal`,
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
