Kagera-PNT integration notes
============================

Kagera-PNT is delivered to the chip as one hard block, ``kagera_pnt``, of
419.040 x 530.280 um in ASAP7, and the chip places 16 of them.
Each block holds the spine logic and eight copies of the hardened partition
``pnt_partition`` with 48 SRAMs in all.
Its core runs on ``clk_core`` at 1.125 GHz, its register port on ``clk_cfg``
at 100 MHz, and it takes its supply from bumps placed straight over it on
M9.
These notes give what the chip team needs to place, connect, clock, power
and test the block.
What the ports and registers do is specified in the Kagera-PNT interface
document, and how the block is built is in the Kagera-PNT design plan.

The figures that need the routed and signed-off block are left open here and
marked *run of record*.
The run of record is ``make signoff signoff_flags=--record`` on a clean clone
of the release commit, which builds both levels, signs them off and writes
the hand-off.
The latest three-pipe build of both levels is rec32's partition with
top-32's top (commit 03ca391), and ``make handoff`` on it was part of run
flat-32; handoff-16d was the same on release-16d's build (commit 4b46c15).
Section `Figures to fill`_ lists where it writes each figure.
Figures that are quoted from an earlier run name that run.

Hand-off
--------

``make handoff`` collects the files of both levels into ``build/handoff``.
It depends on the final targets of both levels, so in a clean clone it
builds whatever the committed files call for first.
Every file that a stage of the flow has already written is copied as it
stands.
Only the top's own timing models and abstract are written here, by
``flow/handoff/views.tcl``, one corner an OpenROAD session, from the top's
final database and the partition's routed views.
``build/handoff/manifest.txt`` lists every file with its level, kind, corner
or mode, size and SHA-256, and names the commit and whether the working tree
was clean.
The copy stops with nothing written when a source is missing, or does not
declare its own level (the GDS top cell, the LEF macro, the Liberty library
and cell, the netlist module and the SPEF design).

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Written by
   * - ``kagera_pnt.gds``
     - the block with the eight partitions and the standard cells merged
     - the top's GDS stage
   * - ``kagera_pnt.lef``
     - abstract, pins and an obstruction over the outline on every layer
       used
     - ``flow/handoff/views.tcl`` (TT session)
   * - ``kagera_pnt_ss.lib``, ``_tt``, ``_ff``
     - timing model of the block at SS, TT and FF
     - ``flow/handoff/views.tcl``
   * - ``kagera_pnt.v``
     - final netlist, without fill, taps and other cells that have no
       timing view
     - the top's final stage
   * - ``kagera_pnt_ss.spef``, ``_tt``, ``_ff``
     - parasitics of the top's own nets
     - the top's final stage
   * - ``kagera_pnt_ss_clock.txt``, ``_tt``, ``_ff``
     - mean arrival of each clock at the top's registers, against which its
       port budgets count
     - ``flow/handoff/views.tcl``
   * - ``kagera_pnt.func.sdc``, ``kagera_pnt.shift.sdc``
     - the constraints of the two modes as signed off
     - committed
   * - ``kagera_pnt_bumps.toml``
     - the supply feed points under every bump, as the sign-off reads them
     - ``make kagera_pnt-bumps``
   * - ``pnt_partition.*``
     - the same set for the partition, with its Liberty, SPEF and mean
       register clock as its views stage writes them
     - the partition's GDS and views stages

Please note the following before using the files.

* The kit has no layout of the SRAM ``fakeram_256x128``, so both GDS files
  hold it as an empty cell. The memory's own layout must be merged into the
  48 instances before the chip is streamed out.
* ASAP7 has one set of extraction rules, so the three SPEF files of a level
  hold the same extraction. The partition's differ only in their date line,
  and the top's are copies of one file.
* The SDC files source the sign-off's SDC procedures
  (``/opt/signoff/sdc.tcl``), which set every port budget against the
  register clock pin nearest the mean clock arrival. Read elsewhere,
  ``at_mean_arrival`` must be supplied, or the reference pin dropped with
  the mean arrival of the matching ``_clock.txt`` file added to every input
  delay and taken off every output delay.
* A flat timing run of the chip reads each level's netlist, links the top,
  and reads each level's SPEF, the partition's once for every instance
  (``gen_partition[p].u_partition``).

``make handoff handoff_levels=pnt_partition`` collects the partition alone.
The top is handed off only when it is built on the routed partition's views
(``KAGERA_PNT_VIEWS_SOURCE=routed``, the default).

Outline and pins
----------------

The outline is 419.040 x 530.280 um, derived from the partition outline of
187.920 x 118.800 um in the Kagera-PNT design plan, section Sizes (floorplan
of release-16d).
Samples enter at the bottom edge and results leave at the top edge, and the
register port and the scan ports are on the left edge.
The right edge has no pins.
Every pin is 0.192 um deep at the die edge and stands on a track of its
layer.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - Stretch (um)
     - Pitch
   * - bottom
     - ``clk_core``
     - M5
     - x 209.520 to 209.544, the die centre
     -
   * - bottom
     - ``in_data[191:0]``, left of the clock, bit 0 at the far end
     - M5 and M7 alternating
     - x 124.992 to 207.528
     - 0.432 um
   * - bottom
     - ``rst_core_n``, ``in_valid``, ``in_cell``, ``in_dark`` and
       ``in_data[383:192]``, right of the clock
     - M5 and M7 alternating
     - x 211.488 to 297.048
     - 0.432 um
   * - top
     - ``out_valid`` at the centre, ``out_data[215:0]`` left of it and
       ``out_data[431:216]`` right of it, bit 0 at the far left
     - M5 and M7 alternating
     - x 114.624 to 304.416
     - 0.432 um
   * - left, bottom band
     - ``clk_cfg``, ``rst_cfg_n``, ``cfg_*``, ``scan_en``, the scan ports of
       chains 16 and 17 and of the partitions in rows 0 and 1
     - M4
     - y 1.200 to 16.344
     - 0.144 um
   * - left, top band
     - the scan ports of the partitions in rows 2 and 3
     - M4
     - y 526.896 to 529.080
     - 0.144 um

The pin positions above are those of release-16d's floorplan.
The pin script places them from the die and the tracks, so the run of
record will show the same positions unless the partition outline changes.

Clocks
------

``clk_core`` enters at the bottom centre.
A trunk of buffers runs up the spine centre to the root of an H-tree in the
channel between partition rows 1 and 2, and the H-tree branches to row-pair
nodes, to row nodes, and left and right to the clock pins of the eight
partitions at the middle of their spine edges.
Each partition has a tree of its own from its clock pin, and the spine
registers hang from trees of their own off the row nodes, padded until they
are clocked with the partitions' registers.
The chip drives the pin as it would any clock input, and the timing models
carry no driving cell on it.

The insertion delay that the block presents is taken from the pin to every
flop and SRAM clock pin inside, at SS (0.63 V, 100 C) with the 5% late
derate on cells and nets and 10% on the SRAMs.

.. list-table::
   :header-rows: 1

   * - Segment
     - Budget
     - Run of record
   * - pin to partition clock pins, SS before derate
     - 260 ps
     - *run of record*
   * - partition clock pin to any flop or SRAM, SS before derate
     - 280 ps
     - *run of record*
   * - pin to any flop or SRAM, SS with the late derate
     - at most 595 ps
     - *run of record*
   * - skew over every flop and SRAM, flat
     - at most 100 ps
     - *run of record*
   * - spread of the eight partition clock pins, extracted
     - at most 15 ps
     - *run of record*

The port budgets below count from the mean clock arrival at the block's
registers, so a chip register that talks to the block meets them when it is
clocked that much after the chip's clock reaches the block's ``clk_core``
pin.
The mean of each clock is written for each corner in
``kagera_pnt_<corner>_clock.txt``, over the top's own registers, which the
spine trees clock at the partitions' mean.
In flat-32's hand-off the ``clk_core`` means were 477.4 ps at SS, 375.7 ps
at TT and 321.8 ps at FF (503.4, 395.6 and 338.6 ps in flat-27).

Note that the ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs that
``write_timing_model`` gives ``clk_core`` must not be taken as the insertion
delay.
They count the partitions' clock pins and the top's own registers only,
and leave out the tree inside each partition.
In flat-32's hand-off they read 86.1 to 93.4 ps (min) and 149.7 to
162.0 ps (max) at SS, against a mean register clock of 477.4 ps; in
flat-27's 162.8 and 168.9 ps; in handoff-16d 446.8 and 168.4 ps, the wrong
way round, and on release-14's four-pipe top (commit
accfd14) 182 and 471 ps.

``clk_cfg`` enters on the left edge at the bottom, clocks only the register
port's own registers (chain 17) and their reset synchronizer, and is asynchronous to
``clk_core``.
The chip needs no timing relation between the two clocks.

Port timing
-----------

Every port budget counts from the mean clock arrival at the top's registers
of the port's clock, in both modes.
Setup uncertainty is 27 ps and hold uncertainty 8 ps on both clocks.
The figures are external delays in ps, the largest and the smallest that the
block accepts from the chip (inputs) or leaves to it (outputs).

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - ``func`` max / min
     - ``shift`` max / min
   * - ``in_valid``, ``in_cell``, ``in_dark``, ``in_data`` (in)
     - ``clk_core``
     - 400 / 0
     - 4,000 / 0
   * - ``out_valid``, ``out_data`` (out)
     - ``clk_core``
     - 445 / 0
     - 4,000 / 0
   * - ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata`` (in)
     - ``clk_cfg``
     - 4,000 / 0
     - 4,000 / 0
   * - ``cfg_ack``, ``cfg_rdata`` (out)
     - ``clk_cfg``
     - 4,000 / 0
     - 4,000 / 0
   * - ``scan_en`` (in), held at 0 in ``func`` and timed in ``shift``
     - ``clk_core``
     - 355.5 / 0
     - 4,000 / 0
   * - ``scan_in[16:0]`` (in), ``scan_out[16:0]`` (out)
     - ``clk_core``
     - 1 / 0
     - 4,000 / 0
   * - ``scan_in[17]`` (in), ``scan_out[17]`` (out)
     - ``clk_cfg``
     - 1 / 0
     - 4,000 / 0
   * - ``rst_core_n`` (in)
     - ``clk_core``
     - 0, within one period
     - 0, within one period
   * - ``rst_cfg_n`` (in)
     - ``clk_cfg``
     - 0, within one period
     - 0, within one period

The ``func`` clock periods are 888.8 ps for ``clk_core`` and 10 ns for
``clk_cfg``, and both are 10 ns in ``shift``.
The scan data ports carry nothing while ``scan_en`` is 0, so in ``func``
they take 1 ps, and their budget of 40% of the period applies in ``shift``.
``scan_en`` is held at 0 in ``func``, so its ``func`` budget times nothing.
In ``shift`` it is free, and its paths to every scan flop and clock gate,
in the block and in the partitions, are timed at its budget.
A reset is bounded by one period of its clock from the pin to its
synchronizer, with no clock latency counted and no hold check.

The block is signed off with a ``BUFx4f_ASAP7_75t_L`` driving every input
and 4 fF on every output.
The timing models take the late arcs of every data input at an input slew
of 100 ps and give each data input pin a ``max_transition`` of 100 ps, so
the chip must hold its wires into the block to that slew.
Their setup and hold arcs are raised to the block's own derated paths, which
``write_timing_model`` leaves out, measured against each input's own clock.
``scan_en`` reaches the registers of both clocks and keeps the model's own
arcs.

Partition port budgets
----------------------

Inside the block, every functional port of a partition is given 450 ps of
external delay each way, against the mean clock arrival at the partition's
registers.
The budget comes from the longest spine paths, from the input band to the
boundary registers of the top row and from the bottom row to the output
band (Kagera-PNT design plan, section Spine transit).

.. list-table::
   :header-rows: 1

   * - Spine path at SS in ``func``
     - Figure
   * - launch register clock-to-output
     - about 60 ps
   * - spine wire with repeaters, up to about 730 um
     - about 300 ps
   * - clock arrival difference, top register to partition register
     - up to 90 ps
   * - external delay given to the partition's ports, the sum of the three
       above
     - 450 ps
   * - left to the partition, 888.8 - 450 - 27 ps of setup uncertainty
     - 411.8 ps

For hold, every spine input is launched by a top register that the top's
tree clocks at the partition's mean register clock, to within half a 16 ps
pad, the input registers included.
Its clock-to-output takes at least 22 ps at FF with the early derate, so a
spine input leaves its register no sooner than 14 ps after the mean.
The spine inputs are given 20 ps, which counts on 6 ps or more of the
spine's own transit to the pin.
The top's sign-off times that transit against the partition's hold arcs,
and flat timing across both levels times it again: on rec32's partition and
top-32's top, spine-to-partition hold at FF is met by 6.7 ps at the least
on the views (the partition resets; 17.6 ps on ``smp_*``, top-32) and by
4.9 ps flat (flat-32).
The partition clocks its input boundary registers 15 ps before its other
registers, and the port buffer of each spine input is a delay cell
(BUFx2 or HB1xp67 to HB4xp67) chosen to meet the rest of that hold, so that
the spine inputs' pins see one cell each and few hold buffers stand beside
them.
The outputs keep a hold budget of 0 ps.
The values below are external delays in ps against the partition's mean
register clock.

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
     - ``func`` max / min
     - ``shift`` max / min
   * - samples (in)
     - ``smp_valid``, ``smp_cell``, ``smp_dark``, ``smp_word``,
       ``smp_data``
     - 450 / 20
     - 4,000 / 20
   * - settings (in)
     - ``par_k2``, ``par_shift``
     - 450 / 20
     - 4,000 / 20
   * - state access (in)
     - ``sta_valid``, ``sta_write``, ``sta_select``, ``sta_all``,
       ``sta_pipe``, ``sta_bank``, ``sta_row``, ``sta_wdata``
     - 450 / 20
     - 4,000 / 20
   * - reset (in)
     - ``rst_core_n``, registered in the top
     - 450 / 20
     - 4,000 / 20
   * - results (out)
     - ``res_valid``, ``res_data``, ``res_reject``, ``res_collide``
     - 450 / 0
     - 4,000 / 0
   * - state read-back (out)
     - ``sta_rdata``, ``sta_rvalid``
     - 450 / 0
     - 4,000 / 0
   * - scan (in)
     - ``scan_en``, ``scan_in``
     - 355.5 / 0
     - 4,000 / 0
   * - scan (out)
     - ``scan_out``
     - 355.5 / 0
     - 4,000 / 0

The partition's signal pins are on M4 along the bottom 42.5 um of its spine
edge (inputs from 0.05 to 22.85 um, outputs from 22.99 to 42.43 um), and its
clock pin is at mid-height, 59.388 um.
Its mean register clock after the clock pin was 310.4 ps at SS, 256.6 ps at
TT and 229.4 ps at FF on rec32's routed partition (333.8, 276.1 and
246.8 ps on rec26's).

Resets
------

Both resets are active low, asserted asynchronously and released
synchronously, each through a two-flop synchronizer in its own domain.
Every other flip-flop has a synchronous reset, so the clock of a domain must
run while its reset is held.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Minimum length
     - After release
   * - ``rst_core_n``
     - ``clk_core``
     - 64 cycles
     - the core leaves reset within 6 cycles, then waits for one cycle with
       ``in_valid`` low before it takes a frame
   * - ``rst_cfg_n``
     - ``clk_cfg``
     - 4 cycles
     - a request raised in the first cycle after the release is served two
       cycles later

The two resets may be asserted together and in any order.
In ``shift`` the tester holds both inactive.
A core reset keeps the state rows, ``STA_PIXEL`` and ``STA_WDATA0`` to
``STA_WDATA3``, and what it does to an access in flight is given in the
Kagera-PNT interface document, section Resets.

Register port crossing
----------------------

The register port is a four-phase handshake on ``clk_cfg`` (Kagera-PNT
interface, section Register port).
The host raises ``cfg_req`` with ``cfg_we``, ``cfg_addr`` and ``cfg_wdata``
and holds all four until ``cfg_ack`` is high, and that section gives when
``cfg_ack`` rises and falls.
Inside, the registered request enters ``clk_core`` through a two-flop
synchronizer and qualifies the bundle, which is bounded by one core period
from its ``clk_cfg`` register.
The bundle registers have no reset and load only as a request is
registered, so the bundle has been still for at least the synchronizer's
delay at any capture, through either reset.
The acknowledge returns through two flops and qualifies the read data, which
is loaded with the acknowledge and taken at least two ``clk_cfg`` cycles
later.
That holds for core resets of the specified length; a shorter one after
the acknowledge has been taken can repeat the access and change the read
data as ``clk_cfg`` takes it.
Every path across the crossing lies inside the block, so the chip sees none
of it and needs no exception for it.
The register map is given in the Kagera-PNT interface document, section
Registers.

Scan
----

The block has 18 scan chains, which shift at 100 MHz on both clocks with
``scan_en`` at 1.
The switch of ``scan_en`` between shift and capture is timed in ``shift``
at its budget.
While ``scan_en`` is 1 the SRAMs' chip enables are held low, so a shift
leaves every state row as it was.
A capture cycle (``scan_en`` at 0 between shifts) runs the design from the
shifted register contents and may read or write any row, so after a scan
test with capture cycles the state must be loaded again (Kagera-PNT
interface, section Scan).
The reset synchronizers are not scanned.

.. list-table::
   :header-rows: 1

   * - Chains
     - Location
     - Clock
     - Flops a chain (release-16d, rec32 and top-32)
     - Run of record
   * - ``2*p`` and ``2*p + 1``
     - partition ``p``, 0 to 7
     - ``clk_core``
     - 2,578
     - *run of record*
   * - 16
     - top logic
     - ``clk_core``
     - 2,085
     - *run of record*
   * - 17
     - top logic, the ``clk_cfg`` registers
     - ``clk_cfg``
     - 85
     - *run of record*

Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``.
The lengths come from the chains stages of rec32 (rec30's stage, commit
00f77df) and top-32 (commit 03ca391), and equal those of release-16d
(commit 4b46c15).

Power
-----

The block has one supply, ``VDD`` and ``VSS`` at 0.7 V typical, and is
signed off at 0.63 V for setup.
Its supply pins are the M9 straps, 1.6 um wide at a pitch of 10 um for each
net, running the core's height (y 1.071 to 529.209 um).
The ``VSS`` straps are centred at x = 4 + 10k um and the ``VDD`` straps at
x = 6 + 10k um, for k from 0 to 41.
An M8 mesh runs across them, and M6 and M7 straps take the supply down to
the partitions' M5 straps.

The bumps stand on a square array of 30 um pitch centred on the die,
13 columns by 17 rows, with ``VDD`` and ``VSS`` alternating along rows and
columns.
The bottom left bump is ``VDD`` at (29.52, 25.14) um, which gives 111 ``VDD``
and 110 ``VSS`` bumps.
Each 16 um pad lands on the M9 straps of its own net below it, and the
sign-off draws the supply from points 4 um apart along those straps under
each pad (``kagera_pnt_bumps.toml``).
The chip must place its bumps on this array, or the drop analysis must be
run again on the chip's pattern.

The static drop limit of 3% per rail is divided as 1% inside each partition
and 2% in the top (7 mV and 14 mV at 0.7 V), counted from the bump pads
down.
The bumps, the package and anything above them are outside that budget.
The plan's estimate of the draw is about 0.68 W a block at TT and an input
activity of 0.2, scaled from a four-pipe power report (Kagera-PNT design
plan, section Power).

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Run of record
   * - static drop in the partition, VDD and VSS
     - 1%
     - *run of record*
   * - static drop in the top, at the partitions and at its own cells
     - 2%
     - *run of record*
   * - power of the block at TT
     - estimate 0.68 W
     - *run of record*

Keep-outs and routing layers
----------------------------

The block routes its signals on M1 to M7 and carries its supply mesh on M8
and M9 over the whole outline.
Its LEF obstructs M1 to M9 and the threshold voltage layers over the whole
outline, so the chip places no cell and routes no wire inside it.
The chip reaches the pins from outside the outline, on M4 along the left
edge and on M5 and M7 along the bottom and top edges, and must keep its own
wires and straps on those layers clear of the pin stretches listed under
`Outline and pins`_.
The right edge has no pins.
Above M9 the chip's bump layer lands on the supply straps.
The LEF also lists the ends of the M1, M2, M6 and M8 straps at the die edge
under the supply pins, as pdngen marks them, but the block is fed through
its bumps alone.

The partitions inside are the block's own concern.
For reference, the top keeps a 1 um halo around each of them, and its own
core stops 1.08 um short of the bottom and top edges, so that its supply
straps keep clear of the pins.

Clock H-tree script
-------------------

``flow/kagera_pnt/htree.tcl`` builds the top's clock distribution from
``clk_core`` to the eight partition clock pins, as the ``htree`` stage of the
top's flow.
It reads the database of the chains stage and takes everything it places
from that database and from ``flow/kagera_pnt/settings.tcl``.

.. list-table::
   :header-rows: 1

   * - Input
     - Taken from
   * - die, core area, rows, sites, fixed cells and the band fences
     - the database
   * - ``clk_core`` pin, the spine centre
     - the database, the pin's position
   * - partition rows and clock pins
     - every block instance with a ``clk_core`` pin, by query
   * - layers, NDR, column offset, trunk segment, buffers, wire estimate
     - ``htree_*`` settings
   * - partition timing views, constraints
     - ``KAGERA_PNT_VIEWS`` and ``KAGERA_PNT_SDC``

It builds the following, and fixes every buffer and net against later
repair.

* A trunk of ``htree_trunk_buffer`` cells from the core's bottom edge to the
  root, one every ``htree_trunk_segment`` (160 um) at most, on a column
  1.5 um left of the spine centre.
* The root, midway between the row-pair nodes, its input pin on the trunk's
  column, and two row-pair nodes midway between rows 0 and 1 and between
  rows 2 and 3, on a column 1.5 um right of the centre.
* Four row nodes at the spine centre, level with the clock pins of their
  row, each output pin exactly midway between the two pins, and a spine
  buffer one row above each row node that feeds the spine registers and
  clock gates hung from that node.
* The nets ``htree_trunk_*``, ``htree_root``, ``htree_pair_*`` and
  ``htree_row_*``, with the clock layers set to M6 and M7 for the stage and
  the ``htree`` NDR (M6 0.032 um wide, M7 0.160 um, both at 0.064 um
  spacing).

On release-16d's routed top the trunk, root and row-pair nets came out on
M7, but the four row nets, which run 44 um across to the partitions' M4
clock pins, came out on M4 for 42 to 43 um each (its final stage's H-tree
report).

It stops with an error when the block has other than eight partitions in
four rows, when a row's two clock pins are not level or the columns are not
mirrored about one spine centre, when ``clk_core`` is more than a site off
that centre, when the root does not fall between rows 1 and 2, or when the
branches of one level differ by more than 0.5 um.
Its report, ``build/kagera_pnt/reports/htree.txt``, gives each level's buffer
and branch lengths, the node heights and the spine registers per row node.

To run it alone on another outline, we put that outline's chains database at
``build/kagera_pnt/chains.odb`` in a checkout of its own, since the script
reads its input from the top's build folder and has no variable for another
path, and run:

::

   export FLOW_HOME=/opt/orfs/flow
   KAGERA_PNT_VIEWS=build/pnt_partition/views KAGERA_PNT_SDC=constraints/kagera_pnt.func.sdc \
     QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads 8 flow/kagera_pnt/htree.tcl

It writes ``build/kagera_pnt/htree.odb`` and its reports beside it.
In the flow, ``make kagera_pnt-htree`` does the same.
The script holds no coordinate or size of its own beyond three small
tolerances (0.5 um between branches, 3 um from a node's point to its row,
and the trunk's start 0.5 um above the core edge), so it needs no edit for
another outline of two mirrored columns of four partitions with the clock
pin on the spine centre.
A different count of partitions or rows would need one, since the four rows,
the two row pairs and the root between rows 1 and 2 are written into it.

.. list-table::
   :header-rows: 1

   * - H-tree figure
     - Run of record
   * - trunk buffers and wire from the pin to the root
     - *run of record*
   * - branch lengths of each level
     - *run of record*
   * - planned wire from the pin to a partition clock pin
     - *run of record*
   * - routed wire of the H-tree nets by layer
     - *run of record*
   * - arrival at the partition clock pins, and their spread
     - *run of record*

Figures to fill
---------------

Each figure marked *run of record* above is taken from that run's files as
follows.

.. list-table::
   :header-rows: 1

   * - Figures
     - Written by the run of record in
   * - insertion delay, skew, spread of the partition clock pins, pin to
       partition clock pins and clock pin to flops before derate
     - ``build/checks/flat/clock_figures.log`` (``make check-clock-figures``)
   * - mean register clock of each level at each corner
     - ``build/handoff/*_clock.txt``
   * - scan chain lengths
     - ``build/pnt_partition/reports/chains.txt`` and
       ``build/kagera_pnt/reports/chains.txt``
   * - static drop in the partition, and power
     - ``build/signoff/pnt_partition/report.json`` and
       ``build/signoff/kagera_pnt/report.json``
   * - static drop in the top with the partitions' current drawn along their
       straps
     - ``build/checks/ir/ir_drop.log`` (``make check-ir-drop``)
   * - H-tree structure, and its routed wire by layer
     - ``build/kagera_pnt/reports/htree.txt`` and
       ``build/kagera_pnt/reports/final_htree.txt``
   * - outline and pin positions, to be compared with the values above
     - ``build/kagera_pnt/reports/floorplan.txt`` and ``kagera_pnt.lef``
   * - the commit and the files handed off
     - ``build/handoff/manifest.txt``

Open items
----------

What is still open for the block as a whole is listed in the project's
README, section What is closed and what is open, and each miss of the
sign-off and of the project's own checks stands as a row of
``signoff/pending`` with its figure.
The following concern integration in particular.

* Every figure marked *run of record* is open. ``make handoff`` has run on
  copies of release-16d's build (handoff-16d) and of release-14's four-pipe
  build, and not yet from a clean clone.
* The ``clock_tree_path`` arcs of the top's timing models are not the
  insertion delay (see `Clocks`_).
* The H-tree's row nets were routed on M4 rather than M6 in release-16d.
* The SRAM layout must be merged by the chip (see `Hand-off`_).
* The ``scan_en`` arcs of the top's timing models are not raised to the
  block's derated paths.
* The chip-level keep-out beyond the outline has not been derived from a
  chip floorplan. The pin stretches above are what the block itself needs.
