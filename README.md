# Kagera-PNT

Kagera-PNT is the pedestal and noise tracker of a sensor tile in an XFEL
detector back-end ASIC, built in ASAP7 for 1.125 GHz.
Every cycle it takes 24 14-bit samples with their gain codes, subtracts the
pedestal kept in SRAM for the pixel, storage cell and gain, flags hits and bad
pixels, and on dark frames updates the pedestal and variance with dithered,
exponentially weighted steps.
It is built as two levels: the top `kagera_pnt` with the spine logic, and
eight copies of the hardened partition `pnt_partition` (three sample pipes
and six 256x128 SRAMs each), placed as four mirrored pairs on a vertical
spine, so it serves 768 pixels of the tile with 48 SRAMs.

![Placed top at three pipes, run top-abstract-15](runs/pictures/kagera_pnt_place_top-abstract-15.png)

**Status: `PIPES` is 3 since commit 4f8f33e, the count nearest the
planned 24,000 cells a partition (23,433 cells at synthesis, against
30,963 with four pipes), and both levels are placed at that size with
setup met at SS: the partition by +147.9 ps (release-15) and the top by
+47.2 ps on abstract views of that placement (top-abstract-15).
The testbench and the reference model follow `PIPES`, and the bench,
mutants and coverage pass on the three-pipe RTL (mutants-p3).
Nothing at three pipes is routed or signed off yet: the partition's first
detailed route (release-15) ended with 94 violations after 30 passes,
most beside the input pins, and hold -43.1 ps at FF, and its lane band,
34.5 um tall at 53% and 1.6 : 1, holds the logic at about 62% of its
area; on abstract views of that partition the top routes clean through
its eco and resize stages, with setup met but on the scan ports
(top-abstract-15b).**
The routed and signed-off results in the second table are those of the
four-pipe build, up to commit 863221f: the partition signed off
(release-10: `SIGNOFF PASS pnt_partition`, 27 checks), and the top
(release-14) open only on its two pending rows, the scan ports' func
budget, a limit that misstates the requirements, and the drop analysis, a
`tool:` row.
They show what the flow did at that size and do not stand for the current
RTL.
See [What is closed and what is open](#what-is-closed-and-what-is-open).

## Targets and measured results

Figures come from the runs named in the last column; [runs/runs.rst](runs/runs.rst)
has their records.

### Three pipes, the current RTL

- release-15: `make pnt_partition` from a fresh clone at 4f8f33e with the
  flow files of 2933a4d, and the global route of f41f8e8 (run record
  "Three pipes"); floorplan-15: `make check-floorplan-pnt_partition` and
  `make check-floorplan-kagera_pnt` on release-15's and
  top-abstract-15's placements.
- top-abstract-15: `make kagera_pnt-place KAGERA_PNT_VIEWS_SOURCE=abstract`
  at the same commit, on abstract views of release-15's placed partition.
- top-abstract-15b: `make kagera_pnt-grt`, then `kagera_pnt-route`,
  `kagera_pnt-resize` and `kagera_pnt-final`, at ef1bc88 on abstract views
  of release-15's partition after its clock tree.
- mutants-p3: `signoff run --only lock,design,bench,mutants,coverage` on
  the top's configuration with the three-pipe RTL, model and bench
  (working tree, with the model and bench of 5279788); ci-ef1bc88:
  `.ci/run` from a fresh clone at ef1bc88, passed in 10 min 13 s.

| Target | Limit | Measured | Run |
|---|---|---|---|
| cells a partition at synthesis, `PIPES` nearest the estimate | nearest 24,000 | 23,433 with three pipes (22,302 without buffers and macros), 30,963 with four | release-15, trial-ae22e42 |
| cells at the top at synthesis | estimate 12,000 | 8,073 (7,465 without buffers and partitions) | top-abstract-15 |
| throughput, gapless 16-frame burst | 512 cycles | 512 cycles | mutants-p3, bench |
| input to output latency | 12 cycles | 11 cycles | mutants-p3, bench |
| bench runs on RTL | all pass | all eleven | mutants-p3 |
| mutants caught | 85% of 30, 70% of 20 in control | 96.7%, 100% | mutants-p3 |
| RTL coverage (lines, branches) | 90%, 90% | 100%, 100% | mutants-p3 |
| partition starting utilization, aspect | 53%, 1.6 | 52.6%, 1.585 | floorplan-15 |
| placed setup at SS, within 5% of the period | WNS -44 ps or better | partition +147.9 ps, top +47.2 ps (abstract views) | release-15, top-abstract-15 |
| partition after its clock tree | setup and hold met, tap share 280 ps | setup +95.1 ps at SS, hold +7.9 ps at FF, tap to latest flop 272.6 ps before derate | release-15 |
| top at global route, abstract views after the partition's clock tree | no overflow, timing met | no overflow; setup at SS +10.2 ps but on the scan ports (-120.6 ps, the pending budget); hold +6.8 ps at FF; hold buffers 8.0%; H-tree taps at 164 ps, spread 0.3 ps, before derate | top-abstract-15b |
| partition at global route | no overflow, timing met | no overflow with 15% reserve on M4; setup +37.4 ps at SS, hold -46.4 ps at FF after the repair; tap to latest flop 384.3 ps before derate | release-15 |
| top routed, eco, resize, final files, on those abstract views | no violation, timing met | no router violation; setup at SS +5.4 ps but on the scan ports (-88.8 ps); hold +9.9 ps at FF; hold buffers 8.2%; taps within 2.3 ps | top-abstract-15b |
| partition detailed route | no violation | 94 violations after 30 passes, 66 of them beside the input pins (release-10: none after 14); on its parasitics setup +68.6 ps at SS, hold -43.1 ps at FF | release-15 |
| routed and signed off | SIGNOFF PASS at both levels | not yet at three pipes | release-15 |

### Four pipes, to commit 863221f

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
- release-10 (top): the top stages of the same `make kagera_pnt` on
  release-10's partition views, then its eco and final stages again at
  9b81094 (the eco buffers far clock leaves); signoff-top-10: `signoff run
  signoff/kagera_pnt.toml --record -j 8` on it, with the partition's
  sign-off report in the tree; flat-10: the project's own scripts on
  release-10's partition and top; ci-ed78fac: `.ci/run` from a fresh
  clone at ed78fac (run record "Top on release-10's partition").
- ir-retry-11: the sign-off's drop item again (`--only ir`) on release-10's
  top; ci-3f90636, ci-c228053, ci-f148f5f: `.ci/run` from fresh clones at
  those commits, each passed.
- release-11: `make kagera_pnt` in a fresh clone holding release-10's
  build, at 3f90636 and again at 7254eaf (the partition's views stage,
  and the top from its floorplan on), stopped in the top's route and eco.
- release-12: `make kagera_pnt` at 4361840 in a fresh clone holding
  release-11's build through the H-tree, then its eco and later stages
  again at 9406ebd, on the partition views of release-11 (release-10's
  partition); signoff-top-12: `signoff run signoff/kagera_pnt.toml
  --record -j 8` on it, with release-10's partition sign-off report in the
  tree; flat-12: the project's own scripts on release-10's partition and
  release-12's top (run record "Views at the top's slew and the block's
  derates"); release-12b: the eco and later stages again at b6af877 on
  release-12's route.
- release-13: `make kagera_pnt` in a fresh clone holding release-12's
  build, its eco, resize, final and GDS stages at 3fb3f50 and the resize
  and later stages again at bc124c5; signoff-top-13: `signoff run
  signoff/kagera_pnt.toml --record -j 8` on it, with release-10's
  partition sign-off report in the tree; flat-13: the project's own
  scripts on release-10's partition and release-13's top (run record
  "Setup sizing on the eco's route"); ci-9ab965b: `.ci/run` from a fresh
  clone at 9ab965b, passed.
- release-14: `make kagera_pnt` at accfd14 in a fresh clone holding
  release-13's build, from the chains stage on; signoff-top-14 and
  flat-14: the sign-off and the project's own scripts on it, as for
  release-13 (run record "Clock tree hold buffers kept in the bottom
  band"); ci-48118ad: `.ci/run` from a fresh clone at 48118ad, passed.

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
| clk_core setup at SS, top | WNS 0 | release-14: +5.2 ps on the partition views (`sta_wdata[35]` of partition 3; release-13: +5.4 ps), besides the scan ports, which miss by up to 184.0 ps in func (a limit that misstates the requirements); release-12: -8.4 ps on 25 pins of partitions 3 and 4, which the eco's reroute had left short; release-10: +0.4 ps on views that were 42.2 ps optimistic | signoff-top-14, release-14, signoff-top-13, signoff-top-12, release-10 |
| hold at SS and FF, top | met | release-14: +10.1 ps at FF in the flow's report and in the sign-off; release-13: +9.5 ps; top-8099c87: -1.7 ps at FF in the sign-off on one endpoint (`in_data[325]`) | release-14, signoff-top-14, signoff-top-13, signoff-top-9 |
| router violations, top | none | release-14: none after detailed routing (nine passes), after the eco (six) and after the resize stage (two); release-13: none after the eco and the resize stage; release-12: 1 after detailed routing (an M2 wire 13 nm from partition 5's edge at the foot of the spine), none after the eco; top-full-5 12 | release-14, release-13, release-12, top-full-5 |
| slew, capacitance, clock slew and port register skew, top | met | met, with the partition views' 100 ps limit on every data pin (signoff-top-14, signoff-top-13); before the eco of 9b81094, nine clk_cfg clock pins read 116 ps of slew at TT against 60 | signoff-top-14, signoff-top-10 |
| flat timing, both levels, SS, TT, FF, func and shift | met | flat-14: func setup at SS -169.7 ps and at TT -27.2 ps, on the scan ports alone; without them func at SS +17.3 ps (flat-13: +16.6 ps, flat-12: +3.9 ps); func at FF met (setup +53.3 ps, hold +7.6 ps); shift met at SS, TT and FF; flat-10: -42.2 ps without the scan ports, on the state data into partitions 3 and 4 | flat-14, flat-13, flat-12, flat-10 |
| spine-to-partition and partition-to-spine hold, flat | met | met in every corner and mode run (flat-14: +24.3 ps and +34.8 ps at FF, +127.0 ps and +49.9 ps at SS) | flat-14, flat-10 |
| insertion delay, clock port to any flop or SRAM, SS derated | at most 595 ps | 503.7 ps (504.1 ps in flat-13, 604.7 ps with LVT clock buffers in flat-5) | flat-14, flat-13, flat-5 |
| skew over every flop and SRAM, flat | at most 100 ps | 89.7 ps (414.0 to 503.7 ps; 90.7 ps in flat-13, 109.8 ps in flat-5) | flat-14, flat-13, flat-5 |
| H-tree tap spread, extracted | at most 15 ps | 4.2 ps flat (4.0 ps in the top's own report; 5.1 ps in flat-13, 11.8 ps in flat-6) | flat-14, release-14, flat-13, flat-6 |
| clock port to partition tap, before derate | budget 260 ps | 198.9 ps (205.3 ps in flat-10, 258.0 ps with LVT buffers in flat-4) | flat-14, flat-10 |
| partition tap to any flop or SRAM, before derate | budget 280 ps | 280.2 to 280.8 ps (295.1 ps in flat-6); the total meets the cap | flat-14, flat-6 |
| hold buffer area | at most 10% of cell area | partition 6.8%, top 9.4% (9.1% in flat-13; 9.96% in eco-f49e549, 11.4% in release-4 and release-5) | flat-14, flat-13 |
| SLVT share of cells | at most 25% | 13.7% partition, 16.6% top, with SLVT clock buffers (12.3% and 11.9% with LVT) | flat-14, flat-5 |
| static IR drop | 1% partition, 2% top | partition 0.40% VDD, 0.50% VSS (its own supply pins ideal); top 0.35% VDD and 0.34% VSS at the partitions, 0.89% and 0.84% at its own cells, with each partition's current drawn along its supply straps (the sign-off, which draws it at one point of each strap, reads 4.1% and 4.4% at the partitions, retried with version 1.6d in signoff-top-14: a `tool:` row) | signoff-part-release-10, flat-14, signoff-top-14 |
| DRC and LVS | no error beyond a stock block's | partition passed (release-10, on the 62 of 308 windows that the sign-off draws); top passed (on 576 of 2,880 windows), LVS passed (LVS traces metal to the cells' pins: the kit has no LVS deck) | signoff-part-release-10, signoff-top-14 |
| scan shift through every chain | every bit | 18 chains, no wrong bit | flat-14, flat-10 |
| sign-off (`signoff run`) | SIGNOFF PASS at both levels | partition PASS (27 passed) on release-10, the committed flow's clean build (and on eco-f49e549 before); top OPEN on release-14 (27 passed; open only on its pending rows: slack on the scan ports and ir as a `tool:` row; hold slack +10.1 ps, levels passed on the partition's PASS), as on release-13 | signoff-part-release-10, signoff-top-14, signoff-top-13 |

The misses stand in [signoff/pending](signoff/pending), a row each with its
figure: the sign-off's under their check's key, and the project's own
scripts' (flat timing, insertion delay, skew) under keys of their own.
The project's own scripts fail `make signoff` on those, as listed above.

## What is closed and what is open

Closed at three pipes, the current RTL:

- the specification, the design plan with its sizes derived for three
  pipes, and the review table with every finding of the plan's reviews;
- `PIPES` set by the first synthesis to the count nearest the planned
  24,000 cells a partition: 3 (23,433 cells; 30,963 with four), which the
  architects accept, with 768 pixels, 24 samples a cycle and 48 SRAMs;
- the bit-exact reference model and the self-checking testbench, which
  follow `PIPES` from one constant, passing all eleven runs on the RTL with
  100% line and branch coverage and mutants above their bars (mutants-p3);
- the RTL of both levels at full size, frozen at commit 5b71b24 with three
  changes since, each from a timing report or a finding (design plan, RTL
  freeze): the clock gate's model, and the read return from the partitions
  registered beside each row and again beside `read_data`; at 4f8f33e the
  same RTL at `PIPES` = 3;
- both levels placed at three pipes with setup met at SS, the partition's
  outline at 52.6% and 1.585 : 1 and every floorplan item of the project's
  check passing at both levels (release-15, top-abstract-15, floorplan-15);
- CI: the bench, mutants and coverage checks, the four-state simulation, the
  partition's flow through placement with its gate and floorplan check, the
  bad inputs of the project's own checks, and the early checks of both
  levels.

Closed at four pipes, to commit 863221f, and not yet repeated at three:

- the partition as the committed flow builds it from an empty build folder
  (release-10 at b218902), signed off: netlist to GDS and views with scan
  chains by location, clock tree, M3 keep-outs beside the SRAM pin edges,
  routing on M1 to M5 with no overflow and no router violation, a repair of
  slew, clock slew and hold on the extracted route
  (`flow/pnt_partition/eco.tcl`), views written one corner a session;
  `signoff run` passes all its 27 checks (signoff-part-release-10, as
  eco-f49e549's build did before);
- the top as the current flow builds it on release-10's partition
  (release-14, at accfd14 from the chains stage on): the scripted H-tree
  (`flow/kagera_pnt/htree.tcl`), spine trees by stretch with far clock
  loads moved to a nearer leaf net, repeated spine nets, scan, repairs at
  global route with margins, every legalization with the cells that repair
  put below the core moved onto it first (`flow/kagera_pnt/bands.tcl`),
  routing on M1 to M7 with no overflow, a repair on the extracted route
  that also buffers far clock leaves and routes any leftover violations
  again (`flow/kagera_pnt/eco.tcl`), a setup repair on the extraction of
  the eco's own route (`flow/kagera_pnt/resize.tcl`), the M8 and M9 mesh
  on bumps at a 30 um pitch, and GDS with the partitions merged; no router
  violation after detailed route, the eco and the resize stage; setup met
  at SS on every endpoint but the scan ports (+5.2 ps), hold met at SS and
  FF (+10.1 ps); the sign-off's clocks, electrical, parasitics, routing,
  DRC, LVS and levels checks pass and only its two pending rows stay open
  (signoff-top-14, as signoff-top-13 on release-13); flat timing is met
  everywhere but on the scan ports, and the clock figures meet their caps
  flat: insertion 503.7 ps against 595, skew 89.7 ps against 100, tap
  spread 4.2 ps against 15 (flat-14);
- the partition's timing views: one corner a session, the late arcs at
  100 ps of input slew with that slew as each data pin's limit, and every
  setup and hold arc raised to the block's derated figure
  (`flow/scripts/model_arcs.tcl`);
- the top's static drop with the partitions' current drawn along their
  supply straps: 0.35% on VDD and 0.34% on VSS at the partitions and at most
  0.89% at the top's own cells, against 2% (flat-14), standing in for the
  sign-off's ir item, which is a `tool:` row;
- the project's own scripts run by `make signoff`: flat timing across both
  levels at SS, TT and FF in both modes with spine-to-partition hold, clock
  insertion, skew and tap spread, hold buffer area, SLVT share, utilization
  and aspect, the scan shift simulation through all 18 chains, the clock
  gating run, and the top's static drop with the partitions' current drawn
  along their supply straps; each script is rejected on a bad input (`make
  check-cases`).

Open:

- the three-pipe build past placement: at 53% and 1.6 : 1 the partition's
  lane band is 34.5 um tall (52 um at four pipes) and holds the logic at
  about 62% of its area; its global route needed M4 to keep only 15% in
  reserve (0 overflow), the clock root's net went down to M2 and M3 when
  the stage routed the whole block again after the hold repair (run
  record "Three pipes", run clk15), and the tap to the latest flop read
  384.3 ps before derate on the global route against a share of 280 ps,
  which raises the hold needs at the inputs (406 hold buffers within 10 um
  of the input pins' corner), and hold read -46.4 ps at FF after
  the repair; the first detailed route ended with 94 violations after 30
  passes, 66 of them within 10 um of the input pins' corner (release-15),
  where release-10 had none after 14, and hold read -43.1 ps at FF on its
  parasitics; the eco then inserted 1,374 hold buffers and its reroute,
  still at 1,809 violations after 13 passes, was stopped;
- the lane band's height at three pipes: a scratch global route with a
  45 um band (1.45 : 1 at 48%, outside the requirements' outline, not
  kept) met hold with the tap at 277.7 ps and 4.0% hold buffers, and one
  on release-15's clock tree with M2 at 15% (no full reroute) met hold but
  with the tap at 349.6 ps and 10.4% hold buffers (runs band45 and grt15);
  the arrangement inside the 53% and 1.6 : 1 outline is the next thing to
  change;
- the partition's pins stand 1.5 to 2 tracks apart at three pipes (419 pins
  in 33.5 um of edge), where four pipes had two or more;
- every routed, extracted and signed-off figure in the second table is of
  the four-pipe build; the partition's sign-off, the top's flow past
  placement and the project's own sign-off scripts have not run at three
  pipes;
- the func-mode budget of the scan ports: the locked limits time them at 40%
  of the 888.8 ps core period, which leaves the far partitions' chain links
  too little time (`scan_in[13]` -184.0 ps, `scan_out[14]` -73.8 ps at SS
  in signoff-top-14; `scan_out[13]` -239.6 ps in top-full-4), while the
  requirements shift scan at 100 MHz; listed under `kagera_pnt:slack` in
  signoff/pending; flat timing too misses only on these ports (flat-14:
  -169.7 ps at SS, -27.2 ps at TT; `flat_timing` in signoff/pending);
- the top's static IR drop in the sign-off (`kagera_pnt:ir`, a `tool:`
  row): its analysis draws each partition's current at one point of each
  0.12 um M5 supply strap, at the partition's mid-height, and reads 4.1% on
  VDD and 4.4% on VSS at the partitions against 2% (signoff-top-10, retried
  with version 1.6d and the partition's own sign-off report in the tree,
  and again in ir-retry-11, signoff-top-12, signoff-top-13 and
  signoff-top-14; 4.0% and 4.3% in signoff-top-8); with the straps cut
  into 1.08 um pieces, so that the current is drawn along them as the
  partition draws it, the project's check reads 0.35% and 0.34% (flat-14; run record "Top IR drop at the
  partitions"); `scripts/ir_drop.tcl` stands in for the sign-off's
  item, and `make signoff` fails if it reads over 2%;
- at four pipes, the partition's tap to its latest flop took 280.2 to 280.8 ps before
  derate against its planned share of 280 ps (flat-14), which the top's
  port to tap (198.9 ps against 260) more than makes up: the insertion cap
  is met;
- at four pipes, the top's eco inserted 279 hold buffers under its 10 ps margin at FF,
  most on `in_data` nets (release-14; 288 in release-12 and release-13);
  hold buffers are 9.4% of the top's cell area against the 10% cap (9.1%
  in release-13, before the clock tree stage's hold buffers stayed in the
  bottom band);
- at four pipes, the partition views' 100 ps limit on each data pin made the top's
  placement buffer the spine more (18,258 spine cells in release-11
  against 17,515 in release-10); a lower limit would make the views less
  pessimistic and cost more buffers;
- a clean `make` from an empty build folder at the current commit: at
  three pipes the partition has run from synthesis into its detailed route
  (release-15) and the top to placement on abstract views
  (top-abstract-15); at four pipes the partition's stages from detailed
  route to GDS last ran in release-10 and the top's from its chains on in
  release-14, in fresh clones holding the build before them;
- the partition's cleanup stage, which sizes up the driver of a net over
  its slew limit and routes its nets again, failed on release-8b's eco
  (37 router violations after the router stopped twice on scan enable pins
  without access point, DRT-1231); more targeted retries (c315e8a) and new
  global routes for the nets taken out (f379e39) did not cure it on that
  database; in release-10 the eco left no slew to repair, so the step was
  not exercised (run record "Release 8");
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
- repeated code: the top's eco and resize stages take their steps from
  `flow/kagera_pnt/eco_steps.tcl` (opening, extraction in a child
  session, snapshot, locked legalization, reroute, detailed route and
  cleanup), but the partition's eco still repeats the snapshot, the
  locked legalization, the wire removal and the extraction without a
  common procedure (`flow/scripts/eco_route.tcl` holds the router's retry
  on a pin without access point for both levels); the partition's cleanup
  stage repeats the loop of the top's cleanup
  (`flow/kagera_pnt/eco_cleanup.tcl`); every stage script opens with the
  same few lines (the eco and resize stages with the same eight); the
  partition's route and eco stages repeat the fill and final-file steps
  that `flow/scripts/finish.tcl` holds for the top; and the top's scan
  enable tree repeats the partition's fanout tree procedure.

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
A clean `make` went through both levels at four pipes (release-10); it
failed, as it should, on the flat timing that is still open (see above).
It takes hours at eight threads: at four pipes, in release-10, the partition from its
detailed route to its views took 1 h 34 min (its stages before that some
40 minutes), the top 1 h 39 min, the partition's sign-off 21 minutes and
the top's about an hour, most of it in DRC.
Stages rebuild when the content of their inputs changes, so `build/` may be
a link to a cache that outlives the checkout.
