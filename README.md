# Kagera-PNT

Kagera-PNT is the pedestal and noise tracker of one 1,024-pixel sensor tile in
an XFEL detector back-end ASIC, built in ASAP7 for 1.125 GHz.
Every cycle it takes 32 14-bit samples with their gain codes, subtracts the
pedestal kept in SRAM for the pixel, storage cell and gain, flags hits and bad
pixels, and on dark frames updates the pedestal and variance with dithered,
exponentially weighted steps.
It is built as two levels: the top `kagera_pnt` with the spine logic, and
eight copies of the hardened partition `pnt_partition` (four sample pipes and
eight 256x128 SRAMs each), placed as four mirrored pairs on a vertical spine.

![Routed top, run top-full-4](runs/pictures/kagera_pnt_route.png)

**Status: the partition that the committed flow builds from an empty
build folder is signed off (run release-10 at b218902: `SIGNOFF PASS
pnt_partition`, 27 checks); the top built on it is not yet signed off.**
The route stage now lays an M3 keep-out beside each SRAM pin edge, which
takes away the two M3 tracks whose vias reached too near the macro (the
last two violations of release-9).
With it, release-10 routed the partition clean after 14 passes, its eco's
two rounds routed clean and met setup (+37.9 ps), hold (+7.8 ps at FF) and
every slew limit, and the cleanup had nothing left to do (run record
"Release 10").
The partition's views keep the block's own derates, and its spine inputs
take a hold budget of 20 ps (run record "Release 7").
The clock figures met flat in flat-6 (insertion 540.1 ps against 595,
skew 97.6 ps against 100, tap spread 11.8 ps against 15), on release-6's
partition and the top of top-8099c87; the top on release-10's partition
was still being built when these records were written.
The top's last sign-off run on a layout that the records call clean stays
signoff-top-8 on top-full-4 (`SIGNOFF OPEN kagera_pnt`: 27 checks pass,
and the two that fail are on the pending list).
See [What is closed and what is open](#what-is-closed-and-what-is-open).

## Targets and measured results

Figures come from the runs named in the last column; [runs/runs.rst](runs/runs.rst)
has their records.

- full-5d85fa3: the partition built by the flow of commit 5d85fa3 to
  detailed routing.
- eco-f49e549: the eco stage of commit f49e549 on the routed block of
  full-5d85fa3, then its GDS and views by the flow's own commands.
- signoff-part-f49e549: `signoff run signoff/pnt_partition.toml --record`
  on eco-f49e549; signoff-part-7a671c7: the same run again on the same files
  once the top's RTL, which the partition's bench reads, had changed.
- mutants-7a671c7: `signoff run --only lock,design,bench,mutants,coverage`
  on the top's configuration at commit 7a671c7 (the RTL of top-full-4).
- top-full-4: the top built on the partition views of eco-f49e549 by the
  stage scripts of commit 1d797ae on the RTL of 7a671c7, run one by one (the
  make stamps were not used), to detailed route, eco, final files and GDS.
- signoff-top-8: `signoff run signoff/kagera_pnt.toml --record` on
  top-full-4.
- flat-3: the project's own scripts (`make -k signoff-scripts`) on
  eco-f49e549 and top-full-4.
- ir-d4d29e2: the project's drop check (`make check-ir-drop`, commit
  d4d29e2) on top-full-4, at the powers of signoff-top-8 and
  signoff-part-7a671c7.
- top-full-5: the top rebuilt from the H-tree on by the stage scripts of
  commit c068921 (two trunk buffers) on the partition views of eco-f49e549,
  to GDS; flat-4: the project's own scripts on eco-f49e549 and top-full-5.
- top-full-1, signoff-top-1, top-full-2, top-full-3, flat-1, flat-2: the
  earlier passes of the top, kept in the records.
- release-1 to release-5: `make` from a fresh clone with an empty `build/`
  (run records "Clean rebuild from an empty build folder", "Clean rebuilds
  of the partition" and "Partition clock balance and chains stitched
  again").
- part-8c4f6d7: the partition's clock tree stage of commit 8c4f6d7 (the
  clock balanced once built, the chains stitched again) on release-4's
  placement and chains, then global and detailed route; eco-7aaf260: the
  eco and cleanup of commit 7aaf260 on that route; flat-5: the project's
  own scripts on eco-7aaf260 with the top of top-full-5.
- ir-retry-1.6d: the sign-off's drop item again, with version 1.6d of the
  command, on top-full-5; signoff-part-eco-7aaf260: `signoff run
  signoff/pnt_partition.toml` on eco-7aaf260.
- eco-c207791: the eco of commit c207791 on part-8c4f6d7's route, its
  first round only.
- full-c207791: the partition's clock tree stage (at commit 7aaf260, whose
  stage differs from c207791's only where nothing changes in that stage),
  global and detailed route at eight threads on release-4's placement and
  chains, then the eco and cleanup of commit c207791.

- cts-slvt, htree-slvt, htree-mean, strip-13: working-tree runs of single
  stages before 8924520 and 8099c87 (run record "Clock buffers in SLVT").
- release-6: `make kagera_pnt` from a fresh clone at 8924520, with 8099c87
  pulled during the partition's route; it stopped in the partition's
  cleanup. cleanup-6: the cleanup of commit 372ef0e (working tree) on
  release-6's eco.
- signoff-top-9: `signoff run signoff/kagera_pnt.toml -j 4` on
  top-8099c87, in a tree with no partition sign-off report.
- top-8099c87: the top built by the stage scripts of commit 8099c87, one
  by one at eight threads, on views written from release-6's partition as
  its eco left it, to final files and GDS; flat-6: the project's own
  scripts on that partition and top-8099c87 (run record "Top on release-6's
  partition").

- release-7: `make kagera_pnt` from a fresh clone at 5c69b14, with
  7015905, 1c3f50c and 90d6cfd pulled before the stages that they change;
  top-abstract-7015905: the top to global route on abstract views of
  release-7's partition after its clock tree; ci-90d6cfd: `.ci/run` from a
  fresh clone at 90d6cfd (run record "Release 7").
- release-8 and release-8b: `make kagera_pnt` from fresh clones at
  dcf8ea6, with the routing keep-outs and without them (the content of
  d6ab2fd); release-9: the eco and later stages again at df7b9e1, and the
  cleanup at f31581a, on release-8b's route (run record "Release 8").
- release-10: `make kagera_pnt` from a fresh clone at b218902 (the M3
  keep-outs beside the SRAM pin edges) holding release-9's build, whose
  stages matched through global route, so that the partition's detailed
  route and every later stage ran; signoff-part-release-10: `signoff run
  signoff/pnt_partition.toml --record -j 6` on it; ci-b218902: `.ci/run`
  from a fresh clone at b218902 (run record "Release 10").

Every SRAM figure rests on a typical-only model and is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| throughput, gapless 16-frame burst | 512 cycles | 512 cycles | signoff-top-8, bench |
| input to output latency | 12 cycles | 11 cycles | signoff-top-8, bench |
| write-back offset | odd, at most 7 | 7 | by construction; `test=gaps` |
| bench runs on RTL and netlists | all pass | all items, and gate-level on both final netlists | signoff-part-7a671c7 and signoff-top-8, bench and gatesim |
| mutants caught | 85% of 30, 70% of 20 in control | top draw 96.7%, 100%; partition draw 100%, 80% | mutants-7a671c7, signoff-part-7a671c7 |
| RTL coverage (lines, branches) | 90%, 90% | 100%, 100% | mutants-7a671c7, signoff-part-7a671c7 |
| partition starting utilization, aspect | 53%, 1.6 | 52.9%, 1.594 | flat-3, check-final-floorplan |
| channels between partitions | at most 10 um | 5.04 um | trial-ae22e42 |
| clk_core setup at SS, partition | WNS 0 | +37.9 ps (eco-f49e549: +45.5 ps) | signoff-part-release-10, signoff-part-f49e549 |
| hold at SS and FF, partition | met | met, +7.8 ps at FF (eco-f49e549: +2.5 ps; eco-7aaf260: -4.0 ps at FF on 22 input endpoints) | signoff-part-release-10, signoff-part-f49e549, signoff-part-eco-7aaf260 |
| slew, capacitance and clock slew, partition | met | met at SS, TT and FF (eco-7aaf260: two pins of one net at 397 and 392 ps against 320) | signoff-part-release-10, signoff-part-eco-7aaf260 |
| router violations, partition, clean make | none | release-10: none after detailed routing (14 passes), after each of the eco's two rounds and in the sign-off's drc; release-9: 2 after the eco, 2 after the cleanup's rounds; release-8: 6 (keep-outs on M4 and M2); release-6: 2 after routing, 4 after the cleanup | release-10, signoff-part-release-10, release-9, release-8, release-6 |
| clk_core setup at SS, top | WNS 0 | top-8099c87: +0.1 ps without the scan inputs, which miss by 109.0 ps in func (a limit that misstates the requirements); top-full-4: +1.8 ps without the scan ports (up to -241.6 ps) | top-8099c87, top-full-4, signoff-top-8 |
| hold at SS and FF, top | met | top-8099c87: -1.7 ps at FF in the sign-off on one endpoint (`in_data[325]`, both modes), +3.0 ps at FF in the flow's report; top-full-4 +1.8 ps worst in the sign-off | signoff-top-9, top-8099c87, signoff-top-8 |
| router violations, top | none | top-8099c87 none; top-full-4 none; top-full-5 12, at the foot of the spine | top-8099c87, signoff-top-8, top-full-5 |
| slew, capacitance, clock slew and port register skew, top | met | met | signoff-top-8 |
| flat timing, both levels, SS, TT, FF, func and shift | met | flat-6: func setup at SS -128.3 ps on the scan inputs (`scan_in[13]`), and -38.2 ps without them on the spine's state data into partitions 3 and 4 (`load_data[100]` to `access_wdata[100]`), which the top met on the partition views (+0.1 ps); func at TT -6.0 ps (`scan_in[13]` only); func at FF met (hold +2.5 ps); shift met at SS, TT and FF; earlier: func setup -111.3 ps on `in_data[507]` and hold at FF -8.8 ps on the output ports (flat-5) | flat-6, flat-5 |
| spine-to-partition and partition-to-spine hold, flat | met | met in every corner and mode run (flat-6: +163.7 ps and +46.9 ps at SS) | flat-6, flat-3 |
| insertion delay, clock port to any flop or SRAM, SS derated | at most 595 ps | 540.1 ps with SLVT clock buffers at both levels (604.7 ps with LVT in flat-5) | flat-6, flat-5 |
| skew over every flop and SRAM, flat | at most 100 ps | 97.6 ps (442.4 to 540.1 ps; 109.8 ps in flat-5, 180.9 ps in flat-4) | flat-6, flat-5 |
| H-tree tap spread, extracted | at most 15 ps | 11.8 ps flat (11.4 ps in the top's own report; 12.6 ps in flat-4) | flat-6, top-8099c87 |
| clock port to partition tap, before derate | budget 260 ps | 219.2 ps (258.0 ps with LVT buffers, flat-4) | flat-6 |
| partition tap to any flop or SRAM, before derate | budget 280 ps | 295.1 ps (317.9 ps with LVT buffers, flat-5); the total meets the cap | flat-6 |
| hold buffer area | at most 10% of cell area | partition 6.7% in release-10's cleanup report, 6.2% in flat-6 (6.4% in flat-5, 9.96% in eco-f49e549, 11.4% in release-4 and release-5); top 8.0% (7.7% in flat-3) | release-10, flat-6, flat-5, flat-3 |
| SLVT share of cells | at most 25% | 13.3% partition in release-10's cleanup report (13.9% in flat-6), 14.5% top, with SLVT clock buffers (12.3% and 11.9% with LVT) | release-10, flat-6, flat-5, flat-3 |
| static IR drop | 1% partition, 2% top | partition 0.40% VDD, 0.50% VSS (its own supply pins ideal; 0.39% in signoff-part-f49e549); top 0.35% VDD and 0.34% VSS at the partitions, 0.67% and 0.62% at its own cells, with each partition's current drawn along its supply straps (the sign-off, which draws it at one point of each strap, reads 4.0% and 4.3% at the partitions, with version 1.6d too: a `tool:` row) | signoff-part-release-10, signoff-part-f49e549, ir-d4d29e2, signoff-top-8, ir-retry-1.6d |
| DRC and LVS | no error beyond a stock block's | partition passed (release-10, on the 62 of 308 windows that the sign-off draws); top DRC passed (on the windows that the sign-off draws), LVS passed (LVS traces metal to the cells' pins: the kit has no LVS deck) | signoff-part-release-10, signoff-part-f49e549, signoff-top-8 |
| scan shift through every chain | every bit | 18 chains, no wrong bit | flat-3, flat-4, flat-5 |
| sign-off (`signoff run`) | SIGNOFF PASS at both levels | partition PASS (27 passed) on release-10, the committed flow's clean build, and on eco-f49e549; FAIL (24 passed; slack, electrical, record) on eco-7aaf260; top OPEN (27 passed; slack and ir open on the pending list, ir as a `tool:` row) on top-full-4; on top-8099c87 every check but drc had ended when these records were written, all passed but slack (the scan inputs, and 1.7 ps of hold at FF on `in_data[325]`, which the tool filed under the scan ports' pending row) | signoff-part-release-10, signoff-part-7a671c7, signoff-part-eco-7aaf260, signoff-top-8, signoff-top-9 |

The misses stand in [signoff/pending](signoff/pending), a row each with its
figure: the sign-off's under their check's key, and the project's own
scripts' (flat timing, insertion delay, skew) under keys of their own.
The project's own scripts fail `make signoff` on those, as listed above.

## What is closed and what is open

Closed:

- the specification, the design plan with its derived sizes, and the review
  table with every finding of the plan's reviews;
- the bit-exact reference model and the self-checking testbench, passing on
  the RTL and on both levels' final netlists, with 100% line and branch
  coverage and mutants above their bars;
- the RTL of both levels at full size (`PIPES` = 4: 64 SRAMs, 32 samples a
  cycle), frozen at commit 5b71b24 with three changes since, each from a
  timing report or a finding (design plan, RTL freeze): the clock gate's
  model, and the read return from the partitions registered beside each
  row and again beside `read_data`;
- the partition as the committed flow builds it from an empty build folder
  (release-10 at b218902), signed off: netlist to GDS and views with scan
  chains by location, clock tree, M3 keep-outs beside the SRAM pin edges,
  routing on M1 to M5 with no overflow and no router violation, a repair of
  slew, clock slew and hold on the extracted route
  (`flow/pnt_partition/eco.tcl`), views written one corner a session;
  `signoff run` passes all its 27 checks (signoff-part-release-10, as
  eco-f49e549's build did before);
- the top's fourth pass from netlist to GDS: the scripted H-tree
  (`flow/kagera_pnt/htree.tcl`), spine trees by stretch, repeated spine
  nets, scan, repairs at global route with margins, routing on M1 to M7
  with no overflow and no router violation, a repair on the extracted route
  (`flow/kagera_pnt/eco.tcl`, which routes any leftover violations again in
  a session of its own), the M8 and M9 mesh on bumps at a 30 um pitch, and
  GDS with the partitions merged; setup is met at every interface but the
  scan ports, hold at SS and FF, and no pin breaks its slew or capacitance
  limit; the sign-off's clocks, electrical, routing and LVS checks pass
  (top-full-4, built by the stage scripts of commit 1d797ae; the fifth
  pass with the committed scripts is not clean, see Open);
- the top's static drop with the partitions' current drawn along their
  supply straps: 0.35% on VDD and 0.34% on VSS at the partitions and at most
  0.67% at the top's own cells, against 2% (run ir-d4d29e2), standing in
  for the sign-off's ir item, which is a `tool:` row;
- the project's own scripts run by `make signoff`: flat timing across both
  levels at SS, TT and FF in both modes with spine-to-partition hold, clock
  insertion, skew and tap spread, hold buffer area, SLVT share, utilization
  and aspect, the scan shift simulation through all 18 chains, the clock
  gating run, and the top's static drop with the partitions' current drawn
  along their supply straps; each script is rejected on a bad input (`make
  check-cases`);
- CI: the bench, mutants and coverage checks, the four-state simulation, the
  partition's flow through placement with its gate and floorplan check, the
  bad inputs of the project's own checks, and the early checks of both
  levels.

Open:

- a hold miss at FF of 1.7 ps on one input (`in_data[325]` to
  `u_input/smp_data[325]`) in the sign-off of top-8099c87 (signoff-top-9),
  where the flow's own report read +3.0 ps; the sign-off filed it under the
  scan ports' pending row of the slack check, whose reason does not cover
  it, so it is listed here as a miss of its own;
- the func-mode budget of the scan ports: the locked limits time them at 40%
  of the 888.8 ps core period, which leaves the far partitions' chain links
  too little time (`scan_out[13]` -239.6 ps, `scan_in[12]` -56.5 ps at SS in
  top-full-4), while the requirements shift scan at 100 MHz; listed under
  `kagera_pnt:slack` in signoff/pending, and the only part of the top's
  slack check that fails;
- the top's static IR drop in the sign-off (`kagera_pnt:ir`, a `tool:`
  row): its analysis draws each partition's current at one point of each
  0.12 um M5 supply strap, at the partition's mid-height, and reads 4.0% on
  VDD and 4.3% on VSS at the partitions against 2%; with the straps cut into
  1.08 um pieces, so that the current is drawn along them as the partition
  draws it, the same analysis reads 0.35% and 0.34% (run ir-d4d29e2, run
  record "Top IR drop at the partitions"); the project's check
  `scripts/ir_drop.tcl` stands in for the sign-off's item, and `make
  signoff` fails if it reads over 2%;
  the sign-off run on top-8099c87 (signoff-top-9) passed the item at
  0.65%, but only because no partition sign-off report stood in that tree,
  so the partitions drew no current (its power check notes that a
  partition's power is only what its views state); that is no retry of
  the tool row, which stays;
- flat timing, which times the port budgets against the mean clock arrival
  over every register, the partitions' included: the top now pads its spine
  registers to the partition's own mean, so the top alone and the flat
  design read the port budgets alike (flat-6: the input and output ports
  and hold met flat at every corner), but the spine's state and sample data
  into partitions 3 and 4 miss setup flat at SS by up to 38.2 ps, where the
  top met them on the partition's views (+0.1 ps): the views carry no
  derate, and flat timing derates the partition's own clock paths, early at
  capture, by some 10% of their 290 ps; the views or the top's margin on
  those interfaces must take that in (not done);
- clock insertion and flat skew are met in flat-6 (540.1 ps against 595,
  97.6 ps against 100, tap spread 11.8 ps), with SLVT clock buffers at both
  levels, but on a partition that is not clean (see the next items) and
  with 2.4 ps of skew to spare; the partition's tap to its latest flop takes
  295 ps against its planned share of 280, the top's port to tap 219 ps
  against 260;
- the top built on release-6's partition (top-8099c87) has no router
  violation and meets setup at every interface but the scan inputs on the
  partition's views, and hold (+3.0 ps at FF); it was built by the stage
  scripts one by one, not by a clean make, on a partition with router
  violations, so it is a measurement, not a result that the flow rebuilds;
  top-full-5, the fifth pass, had left 12 router violations at the foot of
  the spine;
- a clean `make` from an empty build folder: the partition now goes
  through (release-10; the stages up to global route were taken from
  release-9's build, whose inputs matched), after release-6 to release-9
  stopped in its detailed route or cleanup (run records "Release 6" to
  "Release 8"); the top and the project's own scripts on it had not ended
  when these records were written;
- `PIPES`: the partition synthesizes to 29,430 logic cells with four pipes
  against the planned 24,000, and to about 22,300 with three (run
  pipes3-synth), which is nearer; three pipes would give 48 SRAMs, 768 pixels
  and 24 samples a cycle, so four is kept until that choice is confirmed;
- a `STA_CTRL` access that a core reset makes run again uses the reset values
  of `STA_PIXEL` and `STA_WDATA`, so a repeated fill writes zeros into every
  row (design review A3);
- the register port's wait for the old acknowledge cannot be shown by any
  test at the specified clock ratio, because the acknowledge always falls
  before a new request arrives; a bench fault that removes the wait was not
  caught;
- mutants: the top's draw leaves one survivor, a clock gate held open,
  which changes no port value; the sign-off's bench may not reach inside the
  design, so the project's own gating check (`make check-gating`) stands in
  and fails on that fault. The partition's draw leaves four in control
  logic: the reset of two valid bits, which no port shows because the reset
  tree holds each pipe in reset for at least two cycles (reasoned, not
  proved), and the SRAM wrapper's guard of the chip enable in shift
  (twice), which no test can show while the interface document leaves the
  rows undefined after a shift;
- the partition's global route stage starts its last incremental route after
  the timing repair, so the global router never routes the repair's hold
  buffers (the detailed router then routes them clean);
- the input port buffer that the sign-off asks for is added by the top's eco
  stage, on the routed block, rather than before placement;
- repeated code: the two levels' eco stages share the same steps (snapshot,
  locked legalization, wire removal, extraction in a child session, the
  router's retry on a pin without access point, which
  `flow/scripts/eco_route.tcl` now holds for the top's eco and the
  partition's cleanup stage while the partition's eco still repeats it)
  without a common procedure, the partition's cleanup stage repeats the
  loop of the top's eco cleanup (`flow/kagera_pnt/eco_cleanup.tcl`), every
  stage script opens with the same few lines, the partition's route and eco
  stages repeat the fill and final-file steps that
  `flow/scripts/finish.tcl` holds for the top, and the top's scan enable
  tree repeats the partition's fanout tree procedure.

## Documents

| Document | Contents |
|---|---|
| [doc/interface.rst](doc/interface.rst) | ports, arithmetic, registers, hazards and resets: the specification that the testbench is written from |
| [doc/plan.rst](doc/plan.rst) | units, pipeline, memories, sizes, floorplan, clocks, clock tree, power and budgets |
| [doc/design_review.rst](doc/design_review.rst) | the review findings, their fixes and the runs that cover them |
| [runs/runs.rst](runs/runs.rst) | the table of runs and a record of each run that decided something |

## Tools

The build needs the installed tools of this machine and nothing from the
network:

- `signoff`, the project's sign-off command (`signoff help`); only its
  `SIGNOFF PASS` counts as signed off,
- OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), OpenROAD,
  OpenSTA and Yosys with `read_slang`,
- Verilator and Icarus Verilog, KLayout, Python 3 and Tcl.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off's lock, design, bench, mutant and coverage checks, the four-state
Icarus simulation, the partition's flow through placement with its placement
gate and floorplan check, the bad inputs of the project's own checks, and the
sign-off's early check of both levels.

`make` (or `make signoff`) builds every level from a clean checkout to GDS,
runs `signoff run` on the partition and on the top, and runs the project's
own scripts: flat timing across both levels, clock insertion, skew and H-tree
tap spread, hold buffer area, SLVT share, utilization, the scan shift
simulation, the clock gating run and the top's drop with each partition's
current drawn along its supply straps; `make check-cases` shows each of them
rejecting its bad input.
A clean `make` has gone through the partition (release-10) but not yet
through the top and the own scripts (see above).
It takes hours: the partition from its detailed route to its views took
1 h 34 min at eight threads in release-10, its stages before that some 40
minutes, and the top's stages, run one by one, 66 minutes in top-8099c87.
Stages rebuild when the content of their inputs changes, so `build/` may be
a link to a cache that outlives the checkout.
