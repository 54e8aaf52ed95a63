Kagera-PNT design plan
======================

Kagera-PNT is the pedestal and noise tracker of a sensor tile in an XFEL
detector back-end ASIC, and the chip carries 16 of them.
Built with three sample pipes per partition, it serves 768 pixels of the
tile.
It takes 24 samples a cycle at 1.125 GHz, keeps a pedestal, a variance and a
reject count for every pixel, storage cell and gain in SRAM, and returns 24
pedestal-subtracted values a cycle with a hit and a bad-pixel bit.
It is built in ASAP7 as two levels: the top ``kagera_pnt``, which holds the
spine logic, and eight copies of the hardened partition ``pnt_partition``,
placed as four mirrored pairs on either side of a vertical spine.
What is seen at the ports and registers is specified in the Kagera-PNT
interface document; this plan covers how it is built.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Level
     - Job
   * - ``pnt_input``
     - top
     - input register, frame tag and word counter, arming after reset, gap
       and short-frame checks, settings copy per frame, lane split
   * - ``pnt_output``
     - top
     - output register, merging the partitions' results
   * - ``pnt_cfg_bridge``
     - top
     - register port handshake from ``clk_cfg`` into ``clk_core``
   * - ``pnt_regbank``
     - top
     - register map, all in ``clk_core``
   * - ``pnt_reject_count``
     - top
     - per-gain counters of rejected dark samples
   * - ``pnt_state_engine``
     - top
     - loads, fills and reads back state rows between bursts
   * - ``pnt_return``
     - top
     - read return register of one row's pair of partitions, and the OR
       that chains the rows down the spine to the state engine
   * - ``pnt_reset``
     - top
     - reset synchronizers and the registered reset tree
   * - ``pnt_lanes``
     - partition
     - boundary registers on the spine edge, fan-out to the pipes
   * - ``pnt_pipe``
     - partition
     - one sample pipe and its two SRAMs
   * - ``pnt_sram``, ``pnt_clock_gate``, ``pnt_sync``
     - both
     - wrappers of ``fakeram_256x128``, the ICG cell and the two-flop
       synchronizer

``PIPES`` sets the number of sample pipes per partition.
The plan had 4 (1,024 pixels, 32 samples a cycle and 64 SRAMs), and the
architects accept 3 (768 pixels, 24 samples a cycle and 48 SRAMs).
The first synthesis chose between them by the estimate of 24,000 cells a
partition: four pipes gave 30,963 cells and three 23,433 (run records
"Trial netlist" and "Three pipes"), so ``PIPES`` is 3.
A partition then serves 3 lanes with 6 SRAMs.

Sample pipe
-----------

Each pipe serves one lane, 32 pixels of the tile, one in each word.
It owns two 256x128 single-port SRAMs, one for even and one for odd words, so
that a write-back, which comes 7 cycles after its read, always falls in the
other bank's read slot.
The row address is ``{cell, w[4:1]}``, so 16 cells of 16 words fill the 256
rows.
The SRAM has no bit mask, so the row travels down the pipe and is written back
whole with the one updated gain state in it.

Edges are counted from ``E1``, the edge that loads the top's input register
with the sample presented on the ports in cycle 0.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Work before the edge
   * - E1
     - top input register
     - word counter, tag, arming (about 460 ps after the port budget)
   * - E2
     - partition boundary register
     - spine transit, up to about 730 um to the far top row
   * - E3
     - pipe input register
     - fan-out from the port strip to the pipe
   * - E4
     - SRAM address captured
     - bank select, write-back and engine priority, collision detect
   * - E5
     - read register, 128 bits, with the sample's pedestal and variance
     - SRAM clock-to-output, 218 ps or 240 ps with its 10% derate, and the
       gain select of 40 bits
   * - E6
     - deviation
     - ``16A - P`` and ``P - 16A`` side by side, ``|d|`` and its saturation
       flag, ``Ve = max(V, 1)``, ``Ve << s`` and the dither mask
   * - E7
     - compressed rows of ``|d|^2`` and ``k2*Ve``, and ``d + rp``
     - partial products and carry-save compression, with the dither and
       ``16*Ve*(2^s - 1)`` added as extra rows; LFSR step
   * - E8
     - ``hit``, split sums, and the shifted pedestal step
     - the sign of ``t - q`` from the four rows, and each sum formed as a
       low half and two high halves (carry-in 0 and 1)
   * - E9
     - updated gain state and result lane
     - carry select, clip select and the shift, with the variance limits
       decided beside the shift; reject count, result case
   * - E10
     - write register, and partition result register
     - row assembly; result to the port strip
   * - E11
     - SRAM write, and top output register
     - write-back 7 edges after the read; spine transit to the top band

Input to output is therefore 11 cycles against the limit of 12, and the
write-back offset is 7, odd and within the limit of 7.
The spare cycle is kept for one spine repeater stage if flat timing of the far
rows needs it; it would be added to every row, so that all lanes keep one
latency.

The review found that ``|d|`` followed by the squarer, and the clip followed by
the shift and add, each needed about 1,150 ps in one cycle.
A first split as in the review (``|d|`` at E6, ``-16Ve`` folded into the E8
adders) still missed by 420 ps at E8 and 320 ps at E9 after synthesis and
repair at SS in RVT.
The stages above move the gain select into E5, fold the dither and the
variance offset into the compressor trees so that the new variance is the
shifted sum with no add after the shift, and split the 36-bit sums at E8 into
halves that E9 selects by the carry.
Every stage then holds at most one carry chain.

Settings travel with each sample from the pipe input register onwards.
The top copies them once per frame as word 0 enters the input register, and
the partition's boundary register pairs each sample with the copy of its own
frame, so the tail of a frame keeps its settings when the next frame follows
with no gap.
Carrying ``k2`` and the sample's shift costs 56 flip-flops per pipe, about as
many as per-stage latches, and stays right after a short frame, where
latching at word 0 would not.

Numeric formats
~~~~~~~~~~~~~~~

The formats and the per-sample arithmetic are given in the interface
document, section Arithmetic.
Their sizes follow from the sample:
a 14-bit ADC code with 4 fraction bits gives the 18-bit pedestal, and the
deviation ``d`` needs 19 bits signed.
Shifting ``d`` by 3 gives a signed 16-bit value with one fraction bit, which
holds every ``d``, so full-scale hits leave unclipped.
``k2`` (at most 15.94) times the largest variance (4095.94 ADU squared) stays
below 2^16 ADU squared, so any ``|d|`` of 256 ADU or more is a hit, and the
squarer needs only 12 bits of ``|d|``.
Its 24-bit result and ``k2*Ve`` both carry 8 fraction bits, four more than the
variance, so the variance step shifts by ``s + 4`` and takes ``s + 4`` dither
bits.

Dithered rounding
~~~~~~~~~~~~~~~~~

With a plain shift, each step loses its low bits, so the pedestal stops short
of the truth and a small variance decays to zero.
We add uniform random bits from a per-pipe LFSR below the shifted point
before each shift, which makes the expected step exact.
For example, at ``s`` = 8 and a variance held where ``e`` averages to zero,
each step is ``floor((e + rv) / 4096)`` with ``rv`` uniform in 0 to 4095, so
its mean is zero as well.
The dither removes only the rounding bias.
The clip at ``k2`` times the variance still holds the variance below the true
one, by the factors that the interface document gives in section Per-sample
computation.
The LFSR is 32 bits wide and advances once per dark sample, so a pixel sees a
fresh word every frame.
The variance is kept at code 1 or more, so a quiet pixel whose variance falls
to the floor still has a clip level above zero and grows again on the next
clipped sample.

Memories
--------

There are 48 ``fakeram_256x128`` macros of 16.72 x 84.0 um, 6 per partition,
with every signal pin on the left edge on M4 and supplies on M4.
Their Liberty view is typical only, so the constraints derate them by 10% and
every SRAM figure here is an estimate.
The SRAM wrapper holds ``ce_in`` low while ``scan_en`` is high, so a shift
never writes a row, and the state is lost across a scan test.

Sizes
-----

The first estimate, at about 0.12 um^2 a cell, is 24,000 cells (about
3,000 um^2) per partition and 12,000 at the top.
The table derives the sizes for three pipes from the first synthesis at
that size, 3,234 um^2 of logic in the partition.

.. list-table::
   :header-rows: 1

   * - Item
     - Derivation
     - Figure
   * - SRAM area per partition
     - 6 x 16.72 x 84.0 um
     - 8,427 um^2
   * - partition core at 53%
     - (8,427 + 3,234) / 0.53
     - 22,002 um^2
   * - partition outline at 1.6 : 1
     - height sqrt(22,002 / 1.6), width 1.6 times that, snapped
     - 187.920 x 118.800 um
   * - pipe column, at least
     - 16.72 + 16 (channel) + 16.72 um
     - 49.4 um
   * - partition width from the columns, at least
     - 12.7 (port strip) + 3 x 49.4 um
     - 161.0 um
   * - partition height from the columns, at least
     - 84 (SRAM) + 34 (lane band) um, with the core margins
     - 118.5 um
   * - die width
     - 2 x 187.92 + 43.2 (spine) um
     - 419.040 um
   * - die height
     - 4 x 118.8 + 3 x 5 (channels) + 2 x 20 (bands) um, with margins
     - 530.280 um

The floorplan script derives the partition outline from the synthesized
area in the same way, keeping the aspect ratio and the starting utilization.
The outline is wider than the columns need, so each column is 58.32 um
wide and its channel 24.9 um, and the port strip takes the remaining
12.7 um.
With the planned four pipes the outline was 216.432 x 136.080 um and the die
476.064 x 599.400 um.

Pin counts
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Track supply
   * - partition spine edge, bottom 42.5 um (M4 at 48 nm)
     - samples 59, settings 20, state access 143 in and 129 out, results 62,
       scan 5, reset 1
     - 419
     - 885 M4 tracks, one pin in 2.1
   * - partition spine edge, mid-height
     - ``clk_core``
     - 1
     - one M4 track
   * - top bottom edge (419 um, M5 and M7)
     - ``in_*`` 390, ``clk_core``, ``rst_core_n``
     - 392
     - 8,730 M5 tracks
   * - top top edge
     - ``out_*`` 433
     - 433
     - 8,730 M5 tracks
   * - top left edge (530 um, M4 and M6)
     - ``cfg_*`` 83, ``clk_cfg``, ``rst_cfg_n``, ``scan_*`` 37
     - 122
     - 11,000 M4 tracks

Release-15 had all 419 pins in the lane band's 33.5 um, 1.5 to 2 tracks
apart.

Floorplan
---------

Partition
~~~~~~~~~

The master has its spine edge on the left.
Each pipe is a column of its two SRAMs with their pin edges facing each other
(the even bank flipped ``MY``, the odd bank ``R0``) across a 24.9 um channel.
The three columns stand side by side from a 12.7 um port strip outwards,
flush with the top edge, so that a band 34.5 um tall along the bottom, the
lane band, joins the strip to the channels.
The partition routes on M1 to M5.

The SRAMs block M1 to M4, so over them only M5 runs, and it runs vertically.
The channels and the port strip are therefore dead ends that meet only in
the lane band, and every net between two of them runs down into the band and
up again.
Each region holds the logic that talks mostly within it:

.. list-table::
   :header-rows: 1

   * - Region
     - Rows
     - Cells
     - Cell area at placement
   * - port strip
     - 11.5 to 12.5 x 118.3 um (1,400 um^2)
     - boundary registers of every port and the port buffers
     - about 300 um^2
   * - channel of pipe ``j``, one fence each
     - 22.9 x 83.0 um (1,900 um^2)
     - every cell of pipe ``j``, from its input register through its read
       and write registers, with its SRAM wrappers
     - 1,140 um^2, 60%
   * - lane band, beside the strip
     - 175.0 x 33.2 um (5,810 um^2)
     - the rest of the lanes, the buffers at the channels' feet, and clock
       and repair buffers
     - about 250 um^2 before the repairs

The cell areas are those of release-15's placement, sorted by the cells'
module.
Each pipe's fence stands between its two SRAMs' pin edges, a halo short of
each, from the SRAMs' bottom edge to the top of the core.
The SRAM pins' 512 wires a pipe then end in the channel beside them, and the
only nets that leave a channel are the pipe's inputs (sample, tags and
settings, about 50), the state access write data and control (140) and its
read data (129) and results (22), all of them on M3 and M5 down into the
lane band, about 340 nets through a mouth of some 630 M3 and 470 M5 tracks.
The strip's own mouth, some 320 M3 and 240 M5 tracks, carries the nets of
the pins above the lane band down to it, with the strip's part of the clock
tree, the scan enable and the reset.
A net with loads in two of the dead ends gets a buffer at the foot of each,
in the lane band, so that no Steiner tree crosses an SRAM.

Release-15 kept every cell in the lane band and the strip below the SRAMs.
The band then held the logic at about 62% of its area, its 33.5 um of edge
carried all 419 pins at one M4 track in 1.67, and all 512 SRAM wires of
each pipe ran down the channel to it.
Its global route took the tap 384.3 ps to the latest flop, its hold repair
left -46.4 ps at FF with 4,565 buffers, 406 of them within 10 um of the
input pins, and its detailed route ended at 94 violations (run record
"Three pipes").
Our first four-pipe layout had put cells in the channels too, but without a
fence per channel and with pins beside the SRAMs, and its global route laid
nets between channels straight across the SRAMs (run record "Partition
global route over the SRAMs").
Here no net joins two channels except through the foot buffers.

The signal pins fill the bottom 42.5 um of the spine edge, inputs below
outputs, which leaves each of the 419 pins about 2.1 M4 tracks; some 80 of
them stand beside the first column, and their nets run down the strip to
the band.
With the pins in the bottom 50 um, some 130 nets ran down the strip, and the
first global route at the platform's 25% reserve overflowed by 104 at the
strip's foot (release-16c).
The state access ports (143 in, 129 out), which are used only between
bursts, first took the edge beside the whole first column, with their
registers in the strip next to them.
The strip's vertical tracks could not carry those 272 nets down to the
band, and the global route overflowed by 9,263, in the strip and straight
across the first SRAM (run record "Partition floorplan with a fence per
pipe").
The clock tap stays at mid-height, 25 um above the lane band and 17 um
above the last signal pin, where the H-tree of the top reaches every partition at
the same point, and keeps 1 um of the edge clear on either side (about 20 M4
tracks).

The SRAM's obstruction covers the macro on M1 to M4, and wide M4 needs
72 nm to any other metal, so the SRAM pins' wires leave the pin edges into
the channel between them.
Each column is a whole number of sites and of M5 pitches wide (58.32 um),
so that every SRAM pin edge stands alike to the M5 tracks: at four pipes,
with columns a whole number of sites only, pipes 0 and 3 had an M5 track
over their pins and pipes 1 and 2 none, and the router's last violations stood at the
bottom corners of pipes 1 and 2 (run records "Release 6" and "Release 7").
Routing keep-outs on M4 and M2 along the SRAM edges were tried and
dropped: the router's last violations stood against them (run record
"Release 8").
The M3 tracks nearest a pin edge run 27 to 29 nm and 63 to 65 nm outside
it, and a via on either leaves its M2 pad within 18 nm of the macro or its
M4 pad within 72 nm of it (run record "Release 8", release-9).
The route stage lays an M3 keep-out along each pin edge, 0.1 um past the
macro's top and bottom, that stops 20 nm short of the first track at least
92 nm out (VIA34's M4 pad reaches 20 nm from its track): 70 to 72 nm wide.
The M5 straps, nine pairs to a column at a pitch of 6.48 um, stand 2.55 um
from either pin edge of a column, and four pairs cross each channel.

Top
~~~

The die holds two columns of four partitions on either side of a spine
43 um wide.
With four pipes about 2,000 nets crossed the spine just above the bottom
band, most of them the sample and state buses going up to the partitions.
M3, M5 and M7 give about 57 vertical tracks a micron there after the global
router's derating, so a spine of 30 um, which holds some 1,700, left the
global route with overflow.
With three pipes the sample bus is a quarter narrower and the state buses
are unchanged, and the spine keeps its 43 um.
The right column is placed ``R0`` and the left column ``MY``, so that every
spine edge faces the spine, and each copy is the same master flipped.
Partition rows are 5 um apart.
Bands of 20 um along the bottom and top edges hold the input and output
registers with their pins: samples enter at the bottom and results leave at
the top.
The register port and the scan ports are on the left edge and the clock enters
at the bottom centre.
Pins are on vertical layers along the bottom and top edges and on horizontal
layers along the left edge.
The partition outline is snapped so that its pins fall on the top's tracks in
both orientations.
The top routes M1 to M7, and M8 and M9 carry power.

Spine transit
~~~~~~~~~~~~~

The longest spine paths run from the input band to the boundary registers of
the top row (about 470 um up and 230 um across) and from the bottom row to the
output band.
With repeaters every 100 um or so, an M5 or M6 route of this length takes
about 300 ps at SS.

.. list-table::
   :header-rows: 1

   * - Spine path budget (func, SS)
     - Figure
   * - period
     - 888.8 ps
   * - setup uncertainty
     - 27 ps
   * - launch register clock-to-output
     - about 60 ps
   * - spine wire with repeaters
     - about 300 ps
   * - clock arrival difference, top register to partition register
     - up to 90 ps
   * - external delay given to the partition's ports
     - 450 ps
   * - left to the partition from port to register (or register to port)
     - 888.8 - 450 - 27 = 411 ps

The partition's port budgets are therefore an input delay and an output delay
of 450 ps on every functional port, against the mean clock arrival at the
partition's registers.
For hold, every spine input is launched by a top register that the top
clocks at the partition's mean register clock (Clock tree), to within half a
16 ps pad, and that register's clock-to-output takes 28 ps or more at FF
(22 ps with the early derate, for the smallest scan flop).
A spine input therefore leaves its register no sooner than 14 ps after the
mean.
The partition gives the spine inputs a hold budget of 20 ps, in both modes,
which counts on 6 ps or more of the spine's own transit to the pin.
The top's sign-off times that transit against the partition's hold arcs,
and flat timing times it across both levels.
A budget of 10 ps took 201 more hold buffers in the partition's clock tree
stage, and its global route stage could not legalize the repair's buffers
in the pipe fences (run record "Run of record, attempts").
With a hold budget of 0 ps, the repairs packed 532 hold buffers into the
6 by 9 um at the port strip's bottom corner, beside the input pins, and
the global route after them overflowed there (run record "Release 7").

The top times the partitions on their timing views, written one corner a
session from the routed block.
OpenROAD's model writer leaves the block's derates out of every arc (a
model written with them set to 1 comes out the same to the last digit),
and gives each input's setup and hold arcs as scalars at one input slew,
that of the partition's own input driving cell (some 20 ps at SS).
The top's spine wires brought up to 279 ps of slew to the partitions' data
pins, and flat timing read the spine's state data into the far partitions
42.2 ps worse than the top had on such views: the first hold buffer inside
took 59.6 ps at 105 ps of slew, and the arcs lacked the 5% derates (run
record "Top on release-10's partition").
So the views stage takes each model's late arcs at an input slew of 100 ps
and its early arcs at the driving cell's slew, which gives the larger hold
requirement; gives each data pin of the model a 100 ps slew limit, which
the top's repairs and its sign-off then hold the top's wires to; and
raises every setup and hold arc to the block's derated figure, measured in
the same session with the inputs launched at the clock port's edge and no
clock uncertainty, which the top adds itself.
On release-10's partition the setup arcs at SS rose by a median of 25 ps
for the slew and by up to 28.6 ps more for the derates, and release-10's
top read -45.2 ps on those views where flat timing read -42.2 ps.
On such views the state data into the top row's partitions are the top's
closest paths: release-13's top, after a setup repair on the extraction of
its own eco's route (the resize stage), reads them at +5.4 ps at SS, where
flat timing reads every path but the scan ports' at +16.6 ps or more (run
record "Setup sizing on the eco's route").
The top derates the views' delay arcs, the clock-to-output among them, as
it derates any cell's.
Scan ports, and every port in shift, take 40% of their clock's period as the
top does.

The read return is the one path that crosses the whole spine in one cycle
from a partition's port register: every partition's 128 bits ran down to the
state engine's OR trees, and on the second pass of the flow it missed setup
by 120 ps at SS once routed and extracted (run record "Top second pass").
So each row's pair of partitions returns into a register of its own beside
the row (``pnt_return``), and the four rows' registers form one OR chain down
the spine to the state engine in the bottom band, which registers the chain
once more before ``read_data``.
The run down the spine then starts at a spine register and ends at a
register, the spine carries one return bus of 128 bits instead of eight, the
strobe that enables all 128 bits of ``read_data`` starts beside them (from
the top row it missed setup by 32 ps on the third pass), and a read takes two
cycles more, ``STA_BUSY`` still falling well within its 16 cycles
(Kagera-PNT interface, State access).

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
   * - ``clk_core``
     - 888.8 ps
     - 10 ns
   * - ``clk_cfg``
     - 10 ns, asynchronous to ``clk_core``
     - 10 ns

Setup uncertainty is 27 ps and hold uncertainty 8 ps in both modes.
Setup is signed off at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV on
cells and nets.
In ``func`` ``scan_en`` is held at 0.
In ``shift`` it is left free, so its switch between shift and capture is
timed at 100 MHz to every scan flop and clock gate, at 40% of the period and
a hold budget of 0 ps at the mean register clock; the ICG test enable is
``scan_en``.

The pipe stage registers are on clock gates, and each gated clock pulses at an
edge exactly when its stage takes valid work: a valid sample at E3, E4 and E6
to E9, a valid sample or a state-engine read at E5, and a sample that writes
its row back at E10.
The lanes clock their E3 state access registers only for a valid access and
their E10 result register only for a valid result, and the output register
clocks each partition's lanes only for that partition's valid result.
Every other register, the valid bits and the LFSR included, is on the free
clock, and in ``shift`` every gated clock runs.

Every flip-flop has a synchronous reset or none, because no ASAP7 scan flop
has an asynchronous one.
The only asynchronous-reset flops are the two-flop reset synchronizers, which
are not scanned.
The core reset reaches the partitions through a registered tree so that it is
timed like data.

The register port crossing is a four-phase handshake.
The request is synchronized by two flops, and the address, direction and data
follow as a bundle that the synchronized request qualifies, under a
``set_max_delay`` of one core period.
The acknowledge returns through two flops, and the read data that it qualifies
is held in a core register.

Clock tree
----------

``clk_core`` enters at the bottom centre, and a buffered trunk runs up the
spine centre to the H-tree root between rows 1 and 2.
The H-tree splits to row-pair nodes, then row nodes, then left and right to
the eight partition clock pins at the middle of each spine edge.
Every branch of a level has the same length, buffer and load.
The spine registers hang from trees of their own, one off each row node,
driven by one buffer per row node so that every row node has the same load.
A register in the spine that talks to a partition hangs from that
partition's row node, so that it shares the tree with the partition down to
the row node, which keeps OCV on the short spine-to-partition hold paths to
the last levels.
The bands' registers take the nearest row node instead: hung from a far row
node, they would sit at the end of up to 450 um of feeder, which extraction
puts well after the placement estimate, and the port registers' clocks would
spread past their skew limit.
Each row node's registers are grouped by stretch (120 um of band, 80 um of
spine) and each group takes its own feeder and tree, padded at its root until
it is clocked with the partitions' registers.

.. list-table::
   :header-rows: 1

   * - Segment
     - Budget at SS, before the 5% late derate
   * - port to partition tap (trunk and H-tree, about 505 um of wire)
     - 260 ps
   * - tap to any flop or SRAM inside the partition
     - 280 ps
   * - total
     - 540 ps, or 567 ps derated, against the cap of 595 ps
   * - tap spread, extracted
     - 15 ps
   * - skew over every flop and SRAM, flat
     - 100 ps

Inside the partition, the tree builder makes a tree for each clock gate and
one for the ungated registers, each balanced on its own, from the tap on the
spine edge.
Built that way, the gates of the far pipes are clocked some 35 ps after the
near ones, and the ungated registers of the far pipes some 75 ps after those
in the port strip.
The flow then balances the tree's clock gates, the leaf buffers of the
ungated registers and the SRAM buffers as cells of their own: a late cell
moves to an earlier net of the ungated trunk nearby, late cells close
together share a new buffer on such a net, and the latest register cell left
sets the target, to which the early ones are padded with buffers.
The eco's first round, which routes every net again, repeats the padding
on the extracted route against the latest cell without pads, since the
placement estimate misjudges long clock wires.
It pads in every region: the port strip, which had no room for pads when it
held every boundary register in 10 um below the SRAMs, is now about a fifth
full.
A late cell moves only to a trunk net with a load in the lane band or in its
own channel or strip, since a wire to another channel would run down to the
band and up again.
The tree builder's clusters of 30 registers run along a pipe's fence, so a
leaf net whose registers span more than 50 um of half perimeter is split in
two along its longer side before the balancing, the second half on a copy
of its buffer, which keeps the wire of each leaf net short enough for the
60 ps clock slew limit at TT.
Each SRAM takes its own buffer in its channel beside its clock pin, at the
top of the pin edge, balanced to 40 ps before the registers, which eases
the 50 ps hold of its inputs.
In release-15, with the buffer in the lane band below the pin edge, the
lead came out at about 15 ps (below).

The SRAMs of pipe 2's odd bank and the tops of its channel are now the
partition's farthest sinks, some 260 um of wire from the tap against some
190 um when every register stood in the lane band.
The partition keeps its share of 280 ps to them as its target, and does
not meet it yet.
Its tree reaches the latest flop in 313.9 ps before derate on the clock
tree stage's estimate, and in 348.1 to 348.7 ps on the extracted layout of
both levels timed flat (rec32 and top-32, run flat-32), because the
placement estimate that the tree builder and the balancing use lays wires
straight across the SRAMs.
A clock net between two dead ends therefore gets a buffer at the foot of
each, and the global route stage balances the tree once more on the first
route's parasitics, each cell against the register cells' median.
At three pipes the top's H-tree is shorter (about 450 um of wire) and its
share is not used up: flat, it reaches the taps in 176.6 ps before derate,
within 1.7 ps of each other.
The port so reaches the latest flop or SRAM in 551.6 ps late and derated,
within the cap of 595 ps, with skew over every flop and SRAM at 84.5 ps
(flat-32).

The top's input registers form groups of their own in the bottom band,
padded to the same target as the other registers.
They launch the samples, the settings and ``sta_valid`` into the
partitions, whose hold budget counts from the mean register clock, so they
take no lead.
Against the in_* ports' hold budget of 0 ps at the mean register clock they
need hold buffer chains, 759 in top-abstract-16 (7.3% of the top's cell
area).
A lead of 40 ps saved most of those, but then those partition inputs could
change 26 ps before the mean, and a partition closed against that took 418
more hold buffers at its port strip, where its global route stage could not
legalize them (run record "Run of record, attempts").

The output registers' groups, behind the clock gates of ``u_output``'s
lanes, are padded 24 ps later than the rest.
Their ``out_*`` ports' output delay counts, in flat timing, from the
chip's register nearest the mean clock arrival, a partition register.
The groups are aligned to the partitions' mean at SS, and at FF that
register comes some 39 ps after them: without the lag flat hold
at FF missed by 4.8 ps on ``out_data[256]``, and with it met by 5.1 ps
(run record "Delay cells at the spine inputs", flat-clean-251d5e7 and
topfix-33).
After the eco, the resize stage takes the last pad off a spine group whose
registers launch a setup miss while their own inputs keep a pad and the
margin to spare, and its hold repair takes up what the launched paths
lose: about 15 ps at SS for the state data into the far partitions, which
is not enough on every build (topfix-33).

The boundary registers that take a partition input come 15 ps ahead of the
registers' target.
Every spine input changes no sooner than 20 ps after the mean register
clock at the partition's pin (Spine transit).
At FF the 5% late derate puts the clock of a register clocked at the mean
some 9 ps later, and the 8 ps of hold uncertainty and the flop's hold time
come on top, so such a register needs buffers at its input.
Release-15 clocked the input registers with the rest, and its hold repair
put 406 buffers within 10 um of the input pins.
The 15 ps lead moves that margin onto the paths from the boundary registers
to the pipes, which run 20 um or more through the lane band and have room for
any buffers they need.
Flat timing reads these inputs some 7 ps worse than the partition alone,
because the launching spine register's own clock below its row node, about
145 ps at FF, comes early by its 5% derate, which the budgets leave out;
the lead covers that too.
The output registers keep the registers' target, because their hold
against the spine's 0 ps budget would lose what the lead gains.

The lead does not cover the whole of that margin once the block is routed:
the input paths still need some 10 to 40 ps at FF between the pin and the
boundary register, and as one to three BUFx2 hold buffers an input they
filled the pin corner at the port strip's foot, whose first 4.5 by 9 um
held 243 of them, and the global route overflowed there (run record "Delay
cells at the spine inputs", before-33).
So before each hold repair, at the clock tree and again on the rebalanced
global route, the port buffer of every spine input becomes the first of
BUFx2 and HB1xp67 to HB4xp67, in LVT or RVT, that meets the repair's 8 ps
hold margin at FF while the input keeps 100 ps of setup slack at SS; the
hold repair adds only what is still short.
The delay cells give about as much delay at SS for each picosecond at FF
as BUFx2 does (1.7 to 2.0 times), so the inputs' setup pays about what it
paid for the buffers, and the corner keeps 4 to 6 hold buffers (after-33).
Only a whole global route reads these paths as the detailed route will,
so the stage routes the block whole once more after the swaps.

The tree's nets that drive no register are routed with the global
router's clock layer range, M4 and M5, which it applies to every clock net
that drives buffers and gates only.
The router does not hold all of them to it: in the final layout of run
rec29, 3 of these 304 nets run more than 3 um a pin below M4, the root
net ``clknet_0_clk_core`` for 20.2 um, ``clknet_1_0_0_clk_core`` for
80.7 um and ``clknet_1_1_0_clk_core_regs`` for 99.7 um, mostly on M2
(run record "Partition rec29").
The global route stage lists such nets from its guides and goes on, and
the cleanup stage lists them again from the final wires
(``cleanup_clock_layers.txt``), so their delay and slew are timed on the
wires they have.
The global route stage ends with the incremental route of the hold
repair's buffers and then routes the whole block again with the first
route's 30 congestion passes; overflow after that stops the stage.
A clock net with a pin over the 320 ps slew limit after the eco takes a
wide rule in the cleanup stage, twice the minimum width on M3, three times
on M4 and M5 (the deck forbids an even multiple there) and twice the
spacing on M2 to M5, and is routed again; in rec29 no clock pin was over
the limit, so no net took it.

LVT is the first threshold voltage, so flops and clock gates are LVT, and RVT
and SLVT are the others; SLVT stays at or below 25% of the cells.
The clock buffers of both levels are SLVT.
With LVT buffers the partition's latest flops, behind the far pipe's clock
gates, came 318 ps after the tap in the flat extracted design, 38 ps over
the partition's share, and the flat insertion delay read 604.7 ps against
the cap (run flat-5).
At the clock tree stage, on the same placement, the SLVT tree clocks the
partition's flops at 231 to 274 ps at SS before derate, against 265 to
311 ps with LVT, with 7% fewer hold buffers, for some 590 more SLVT cells
in each partition (14.1% of its cells against 12.4%).
Extraction added about 6 ps to the latest flop with LVT buffers, which
would leave the SLVT tree at the partition's share of 280 ps with no margin.
Measured flat on the rebuilt partition and top (run flat-6), the port reaches
the taps in 219 ps and the partition's tap its latest sink in 295 ps before
derate, 15 ps over the partition's share, and the insertion delay reads
540.1 ps against the cap, with a skew of 97.6 ps over every flop and SRAM.
On release-10's partition and top (run flat-10) the port reaches the taps
in 205 ps and each partition's tap its latest sink in 280 to 281 ps, and
the insertion delay reads 510.6 ps with a skew of 88.5 ps.
At the top, a clock load that stands over 50 um from its net's driver is
far.
The clock tree stage, once it has moved the cells left between the
partitions' rows into the spine, moves each far load to the nearest leaf
net of its branch (group root, clock gate or clock port) whose driver
stands within 50 um, and gives the rest a buffer beside them; the eco
buffers the far loads again on the routed block, after the later moves.
Measured before the move into the spine, one clk_cfg leaf buffer moved that
way left nine clock pins at 116 ps of slew at TT (release-10, before the
eco of 9b81094); a flop buffered on its own was clocked 46 ps after its
group's mean (release-11), where moved to a nearer leaf net it is clocked
with its group (release-12).
The SRAM buffers are balanced to 40 ps before the registers' target, but
their clock wire up the pin edge does not get faster with the buffers: at
that stage the SRAMs came at 218 to 259 ps, so the latest leads the latest
flop by 15 ps only, and the hold repair of the SRAM inputs makes up the
rest of their 50 ps hold.
The H-tree is routed on M6 and M7 at double spacing, the partition trees on M4
and M5.
ASAP7 allows no even multiple of the minimum width on M6 and M7, so the
H-tree's long M7 runs take five times the minimum width (0.16 um), the next
width its rules allow, and M6 keeps the minimum.

Power
-----

The partition grid has M1 and M2 rails and M5 straps across the whole block,
over the SRAMs too, where they meet the SRAMs' M4 supply stripes.
The port strip's rows end 1 um short of the first column's SRAM, whose
first VDD strap stands over the macro, so the strip has a pair of its own
near its right end, 10.5 um from the edge; it ends at the SRAMs' bottom,
so that its via stacks stay out of the pin corner below.
The strip's left part lies up to 5.9 um from its nearest strap, over M1 and
M2 rails 18 nm wide, so no clock buffer or clock gate stays there: the
clock tree stage moves any whose centre lies further than half the strap
pitch from either rail's strap across to the nearest strap pair at the same
height, the clock roots beside the clock pin among them.
Its supply pins are the M5 straps.
The top has rails in the spine and bands, M6 and M7 straps that land on the
partition pins, and an M8 and M9 mesh fed from bumps.
The static drop limit of 3% per rail is shared as 1% inside the partition and
2% at the top, because drops at the two levels add; each SRAM is taken at
6 mW.

The bump pitch follows from the top's 2% (14 mV at 0.7 V).
At the typical corner and an input activity of 0.2, OpenROAD's power report
gave a four-pipe partition about 62 mW of logic and clock, to which its
eight SRAMs added 48 mW, and the top logic about 24 mW, so the die of
0.29 mm^2 drew about 0.90 W, or 3.2 W/mm^2.
With three pipes the die is 0.22 mm^2 and its draw, scaled by the pipes,
about 0.68 W, or 3.0 W/mm^2, so the pitch below still holds.
Each rail's M8 and M9 straps (1.6 um at a 10 um pitch, 0.4 ohm a square)
act as a sheet of Rs = 0.4 x 10 / 1.6 = 2.5 ohm a square.
With VDD and VSS bumps alternating on a square array of pitch p, a bump
feeds A = 2 p^2 through a pad of radius r0 = 8 um and drops about
dV = (I Rs / 2 pi) (ln(R / r0) + 0.9), where I is the current drawn from A,
R = sqrt(A / pi), and 0.9 allows for the vias and the M6 and M7 straps below.

.. list-table::
   :header-rows: 1

   * - Pitch p
     - Current per bump
     - Drop
   * - 25 um
     - 5.7 mA
     - 0.6%
   * - 30 um
     - 8.1 mA
     - 0.9%
   * - 35 um
     - 11.1 mA
     - 1.4%
   * - 40 um
     - 14.5 mA
     - 1.9%

We take 30 um, which leaves half the budget for the error of the activity
estimate.
A partition draws its current along its M5 supply straps, through the vias
of every M6 strap that crosses them, and the estimate assumes that.
The sign-off's analysis draws it at one point of each strap instead, at the
partition's mid-height, and reads about 4% there, so the project's own drop
check, which draws it along the straps, stands in for that item (run record
"Top IR drop at the partitions").
The array is centred on the die, 13 columns by 17 rows (111 VDD and 110 VSS
bumps), and each bump feeds its rail's M9 straps under its 16 um pad at
points 4 um apart, which the sign-off configuration lists as the supply
sources.
The table above takes the die's area over 2 p^2, or 158 bumps a rail; with
the 143 VDD bumps of the array each draws 9.0 mA, for a drop of about 1.0%,
still half the top's 2%.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
   * - ``clk_core``
     - 888.8 ps, setup uncertainty 27 ps, hold 8 ps
   * - ``clk_cfg`` and shift
     - 10 ns
   * - samples and results at the top
     - input delay 400 ps, output delay 445 ps, against the mean clock arrival
   * - register port
     - 4 ns each way
   * - partition functional ports
     - 450 ps each way (Spine transit); the spine inputs' hold budget
       20 ps after the mean register clock
   * - cells
     - planned 24,000 per partition and 12,000 at the top; the sign-off
       limits set twice each, and allow 1.5 times that after synthesis
   * - latency
     - 11 cycles, write-back offset 7
   * - SLVT
     - at most 25% of cells
   * - hold buffers
     - at most 10% of cell area
   * - static IR drop
     - 1% in the partition, 2% at the top

Scan
----

The design has 18 scan chains: two in each partition and two in the top logic.
Synthesis maps flops to ``DFFHQNx*``, and a flow stage swaps them for the scan
flop ``SDFH*`` of the same drive by script, since the stock scan replacement
fails on ASAP7.
Chains are first stitched by location after placement.
Once the clock tree is built, they are stitched again from the scan input,
each step to the nearest flop, counting 4 um for each picosecond by which
that flop is clocked after the current one, because such a link needs hold
buffers.
No chain ends on a synchronizer's first stage.
Scan shift runs at 100 MHz.

RTL freeze
----------

The RTL is frozen as it stands at commit 5b71b24, the first commit of the
full design.
The placed, clock-tree and global-route runs since then asked for no change
to it: the partition meets setup and hold after its clock tree and global
route, and the top's misses lie in the spine wiring, the clock trees and the
scan links, which the flow owns.
From here on an RTL change needs a reason from a timing or sign-off report, a
review finding or a failing test, and that reason goes in the commit message
and the run record.
Line and branch coverage of the testbench on the frozen RTL is 100% (run
coverage-ae22e42), and CI repeats the coverage check on every change.

Three such changes have been made since.
At commit 9654b86 the clock gate's model came to hold its enable in a latch,
as the gating cell does.
At commit babbaab, at the top only, the read return from the partitions to
the state engine, which crossed the whole spine in one cycle from a
partition's port register and missed setup by 120 ps once the top's second
pass was routed and extracted (run record "Top second pass"), came to be
registered beside each row (``pnt_return``, Spine transit); the next change
to the state engine registers it once more before ``read_data``, whose
enable missed setup by 32 ps from the top row on the third pass (run record
"Top third pass").
The partition's logic is otherwise unchanged since the freeze.
