Kagera-PNT interface
====================

Kagera-PNT tracks the pedestal and noise of the pixels of a sensor tile.
Each clock cycle it takes 24 samples, subtracts the pedestal that it keeps for
the pixel and storage cell, flags hits and bad pixels, and on dark frames
updates the pedestal and variance of the pixel.
This document gives everything that is seen at the ports and registers of the
top ``kagera_pnt``, fully enough to verify the design from it.
The hardened partition ``pnt_partition`` is described at the end for
integration.

All figures are for ``PIPES`` = 3, the size that is built, which serves 768
pixels of the tile with 48 SRAMs.
Every data width scales with ``PIPES``: the planned ``PIPES`` = 4 serves all
1,024 pixels of the tile at 32 samples per cycle.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 1.125 GHz
   * - ``rst_core_n``
     - in
     - 1
     - asynchronous
     - core reset, active low
   * - ``in_valid``
     - in
     - 1
     - ``clk_core``
     - a sample word is present
   * - ``in_cell``
     - in
     - 4
     - ``clk_core``
     - storage cell of the frame
   * - ``in_dark``
     - in
     - 1
     - ``clk_core``
     - the frame is dark and updates the state
   * - ``in_data``
     - in
     - 384
     - ``clk_core``
     - 24 samples, lane ``i`` in bits ``16*i+15:16*i``
   * - ``out_valid``
     - out
     - 1
     - ``clk_core``
     - a result word is present
   * - ``out_data``
     - out
     - 432
     - ``clk_core``
     - 24 results, lane ``i`` in bits ``18*i+17:18*i``
   * - ``clk_cfg``
     - in
     - 1
     -
     - register port clock, 100 MHz, asynchronous to ``clk_core``
   * - ``rst_cfg_n``
     - in
     - 1
     - asynchronous
     - register port reset, active low
   * - ``cfg_req``
     - in
     - 1
     - ``clk_cfg``
     - access request
   * - ``cfg_we``
     - in
     - 1
     - ``clk_cfg``
     - 1 for a write, 0 for a read
   * - ``cfg_addr``
     - in
     - 16
     - ``clk_cfg``
     - register address
   * - ``cfg_wdata``
     - in
     - 32
     - ``clk_cfg``
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - ``clk_cfg``
     - access acknowledge
   * - ``cfg_rdata``
     - out
     - 32
     - ``clk_cfg``
     - read data
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 18
     - both
     - scan chain inputs
   * - ``scan_out``
     - out
     - 18
     - both
     - scan chain outputs

Every input is sampled on the rising edge of its clock, and every output
changes only after a rising edge of its clock.

Sample stream
-------------

Frames
~~~~~~

A frame is 32 consecutive valid cycles, one word per cycle, carrying the 768
pixels of the tile for one storage cell.
The word index ``w`` of a valid cycle is 0 for the first valid cycle after a
cycle with ``in_valid`` low or after word 31, and one more than that of the
previous valid cycle otherwise.
Lane ``i`` of word ``w`` carries pixel ``24*w + i`` (``8*PIPES*w + i``).
A sample is ``{gain[1:0], adc[13:0]}``, an unsigned ADC code in ADU and a gain
code of 0, 1 or 2 (3 is invalid).

``in_cell`` and ``in_dark`` are read in the cycle of word 0 and apply to the
whole frame; their values in the other cycles are ignored.
There is no backpressure.
Frames may follow each other with no gap, and every gap between frames must
have an even length (0, 2, 4 and so on).
A 16-frame burst with no gaps therefore passes in 512 cycles.

Results
~~~~~~~

The result of the word presented in cycle ``c`` appears on ``out_data`` with
``out_valid`` high in cycle ``c + 11``, and result words keep the order and
spacing of the sample words.
A result lane is ``{bad, hit, value[15:0]}``.
``value`` is the pedestal-subtracted sample in signed two's complement with one
fraction bit (units of 0.5 ADU).
While ``out_valid`` is low, ``out_data`` holds the last result word.
Until the first result after a core reset ``out_data`` is undefined.

Arithmetic
----------

Number formats
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Quantity
     - Bits
     - Format
     - Unit
   * - ADC code ``A``
     - 14
     - unsigned integer
     - ADU
   * - pedestal ``P``
     - 18
     - unsigned, 4 fraction bits
     - ADU
   * - variance ``V``
     - 16
     - unsigned, 4 fraction bits
     - ADU squared
   * - reject count ``N``
     - 6
     - unsigned integer
     -
   * - ``k2`` (register ``K2``)
     - 8
     - unsigned, 4 fraction bits
     -
   * - shift ``s`` (register ``SHIFT``, one per gain)
     - 4
     - unsigned integer, 0 to 15
     -
   * - ``value``
     - 16
     - signed, 1 fraction bit
     - ADU

State
~~~~~

The design keeps one 128-bit state row for every pixel and storage cell.
A row holds three gain states and a flag byte.

.. list-table::
   :header-rows: 1

   * - Row bits
     - Field
   * - ``40*g+17 : 40*g``
     - pedestal ``P`` of gain ``g`` (``g`` = 0, 1, 2)
   * - ``40*g+33 : 40*g+18``
     - variance ``V`` of gain ``g``
   * - ``40*g+39 : 40*g+34``
     - reject count ``N`` of gain ``g``
   * - ``120``
     - bad-pixel flag
   * - ``127 : 121``
     - spare flags, kept and read back, with no effect

The state lives in SRAM.
It keeps its contents through either reset and through a scan shift, has no
defined value at power-up, and is loaded and read through the state engine
(see State access).

Per-sample computation
~~~~~~~~~~~~~~~~~~~~~~

For a sample with ADC code ``A`` and gain code ``g`` of 0 to 2, the gain state
``(P, V, N)`` of its row is selected and the following is computed.
All operations are on exact integers of the codes; ``>>>`` is an arithmetic
shift right, so it rounds towards minus infinity.

1. ``d = 16*A - P``, the deviation with 4 fraction bits (-262143 to 262128).
2. ``value = d >>> 3``. Every ``d`` fits, so ``value`` never saturates.
3. ``Ve = max(V, 1)``. A stored variance of 0 is used as code 1.
4. ``m = |d|``. The sample is saturated when ``m >= 4096`` (256 ADU or more).
5. ``q = m*m`` and ``t = k2*Ve``, both with 8 fraction bits (ADU squared).
   ``t`` is below 2^24, so a saturated sample is always above it.
6. ``hit = saturated or q > t``.

On a dark frame the sample also updates its gain state, and the row is written
back with the other two gain states and the flag byte unchanged:

7. ``r`` is the 32-bit state of the pipe's dither LFSR for this sample (see
   below), ``rp = (r >> 17) mod 2^s`` and ``rv = r mod 2^(s+4)``, with ``s``
   the shift of gain ``g``.
8. If ``hit`` is 0, ``P' = P + ((d + rp) >>> s)``; else ``P' = P``.
   ``P'`` always lies between ``P`` and ``16*A``, so the pedestal never leaves
   its range.
9. ``c = t`` if ``hit``, else ``c = q`` (the squared deviation clipped at
   ``k2`` times the variance).
10. ``e = c - 16*Ve``, the variance error with 8 fraction bits.
11. ``V' = Ve + ((e + rv) >>> (s + 4))``, then limited to 1 to 65535.
12. ``N' = min(N + 1, 63)`` if ``hit``, else ``N' = N``.

Adding ``rv`` and ``rp`` before the shifts makes the rounding of both steps
unbiased, so a small variance does not decay.
The variance step shifts by ``s + 4`` because ``e`` has four more fraction bits
than ``V``.
The lower limit of 1 keeps the clip level above zero, so a variance that has
fallen to its smallest code grows again on clipped samples whenever ``k2`` is
above 1.

The clip biases the variance low.
It settles where the mean of ``c`` is ``16*Ve``, which for Gaussian noise is
0.99, 0.90 and 0.54 of the true variance at ``k2`` = 9, 4 and 2.
At ``k2`` = 1 ``e`` is never positive and the variance falls to code 1.
A step of the mean well beyond the clip level makes every sample a hit, and the
pedestal holds until the variance, which then grows by ``(k2 - 1)/2^s`` of
itself per dark frame, lets samples through again.

A dark sample that updates (gain code 0 to 2, bad-pixel flag clear, no
collision) and has ``hit`` set is rejected: its pedestal is left alone, its
reject count rises, and it is counted in the reject counter of its gain.
No other sample is rejected.

Example: ``A`` = 1000, ``P`` = 15920 (995.0 ADU), ``V`` = 64 (4.0 ADU
squared), ``k2`` = 144 (9.0), ``s`` = 4 and ``r`` = 0.
Then ``d`` = 80 (5.0 ADU), ``value`` = 10, ``m`` = 80, ``q`` = 6400 (25.0),
``t`` = 9216 (36.0) and ``hit`` = 0.
On a dark frame ``P'`` = 15920 + 5 = 15925, ``c`` = 6400, ``e`` = 5376 and
``V'`` = 64 + 21 = 85.

Result lane
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case, in order of priority
     - ``bad``
     - ``hit``
     - ``value``
     - state update
   * - collision with a write-back (see Hazards)
     - 1
     - 0
     - 0
     - none
   * - gain code 3
     - 1
     - 0
     - ``2*A``
     - none
   * - bad-pixel flag set in the row
     - 1
     - 0
     - ``d >>> 3``
     - none
   * - otherwise, light frame
     - 0
     - ``hit``
     - ``d >>> 3``
     - none
   * - otherwise, dark frame
     - 0
     - ``hit``
     - ``d >>> 3``
     - as above

Dither LFSR
~~~~~~~~~~~

Each sample pipe has its own 32-bit Fibonacci LFSR with the polynomial
x^32 + x^22 + x^2 + x + 1.
Its next state is ``{r[30:0], r[31] ^ r[21] ^ r[1] ^ r[0]}``.
A core reset loads pipe ``j`` of every partition with ``1 << (8*j)``.
Pipe ``j`` of partition ``p`` serves lane ``3*p + j`` (``PIPES*p + j``).

The LFSR advances once for every dark-frame sample that its lane carries,
whatever the sample's gain code, flags or collision, and for no other sample.
The ``r`` of a sample is the state before its own advance, so the first dark
sample after a reset uses the seed.

Settings per frame
~~~~~~~~~~~~~~~~~~

A frame uses the values of ``K2`` and ``SHIFT`` that were in force in the
cycle in which its word 0 was presented.
A write whose ``cfg_ack`` rose before that cycle is in force for the frame, a
write whose ``cfg_req`` rose after it is not, and for a write in between either
outcome is allowed.
A change never reaches a frame whose word 0 was presented earlier, even when
the frames follow with no gap.

Hazards
-------

Read against write-back
~~~~~~~~~~~~~~~~~~~~~~~

Each lane keeps the rows of even words and of odd words in two single-port
memories.
The sample presented in cycle ``c`` reads its row at the end of cycle
``c + 3`` and, if it updates, writes the row back at the end of cycle
``c + 10``.
A read and a write-back therefore meet in one memory when a sample of the same
word parity is presented exactly 7 cycles after an updating sample (a dark
sample of gain code 0 to 2 with its bad-pixel flag clear and no collision of
its own, rejected or not).
With frames of 32 words and even gaps this never happens.
After an odd gap of 1, 3 or 5 cycles behind a dark frame, the first 6, 4 or 2
words of the next frame meet the write-backs of the last words of the dark
frame.

When they meet, the write-back is done, and the later sample is the colliding
one: its result lane reads ``bad`` = 1, ``hit`` = 0 and ``value`` = 0, it
updates nothing (its own write-back is cancelled, so its row stays as it was),
it is not counted as rejected, and ``STATUS.COLLISION`` is set.
Collisions are decided lane by lane, since a lane whose earlier sample did not
update has no write-back.

A sample whose row was written back by an earlier sample reads the updated row
when it is presented at least 8 cycles after that sample.
Only a malformed stream (a short frame followed by a frame of the same cell)
can bring a read of a row closer to its update; the read then returns the row
as it was before the update, and the later write-back overwrites the earlier.

Stream errors
~~~~~~~~~~~~~

A gap of odd length sets ``STATUS.GAP_ODD``.
Gaps are checked from the first frame accepted after a core reset, so the gap
in which the core leaves reset, and the gap after a burst dropped by the
arming rule, are not checked.
``in_valid`` falling before word 31 sets ``STATUS.FRAME_SHORT``; the samples of
the short frame are processed as usual and the next valid cycle starts word 0.
Gain code 3 and bad pixels are part of normal traffic and set no status bit.
A status bit is set at most 12 cycles after the cycle that presents its
cause (for ``GAP_ODD``, the first valid cycle after the gap).

Registers
---------

Registers are 32 bits wide and addressed by ``cfg_addr`` in units of one
register.
Addresses not in the table read 0 and ignore writes.
Reads have no side effects.
Bits not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x0000
     - ``ID``
     - R
     - 0x504E5403
     - 31:8 the code 0x504E54, 7:0 ``PIPES``
   * - 0x0002
     - ``K2``
     - RW
     - 0x00000090
     - 7:0 ``k2``, unsigned with 4 fraction bits
   * - 0x0003
     - ``SHIFT``
     - RW
     - 0x00000444
     - 3:0 ``s`` of gain 0, 7:4 of gain 1, 11:8 of gain 2
   * - 0x0004
     - ``STATUS``
     - R, W1C
     - 0x00000000
     - 0 ``GAP_ODD``, 1 ``FRAME_SHORT``, 2 ``COLLISION``, 3 ``STA_OVERRUN``,
       8 ``STA_BUSY`` (read only)
   * - 0x0008, 0x0009, 0x000A
     - ``REJECT0`` to ``REJECT2``
     - R, write clears
     - 0x00000000
     - 31:0 rejected dark samples of gain 0, 1, 2 over the tile
   * - 0x0010
     - ``STA_PIXEL``
     - RW
     - kept by a core reset, undefined at power-up
     - 9:0 pixel (768 to 1023 address pixel ``x`` - 768), 19:16 storage cell
   * - 0x0011
     - ``STA_CTRL``
     - RW
     - 0x00000000
     - 0 ``WRITE`` (1 loads a row, 0 reads one), 1 ``FILL`` (loads every
       row); every write starts an access
   * - 0x0014 to 0x0017
     - ``STA_WDATA0`` to ``STA_WDATA3``
     - RW
     - kept by a core reset, undefined at power-up
     - row bits 31:0, 63:32, 95:64 and 127:96 to load
   * - 0x0018 to 0x001B
     - ``STA_RDATA0`` to ``STA_RDATA3``
     - R
     - undefined
     - row bits 31:0 to 127:96 of the last row read

The sticky ``STATUS`` bits 0 to 3 are cleared by writing 1 to them.
When a bit is set by the design and cleared by a write in the same cycle, it
stays set.

``REJECTg`` counts every rejected dark sample of gain ``g`` in any lane and
stops at 0xFFFFFFFF.
A write of any value clears it.
The counters lag the result stream by 0 to 4 cycles, so a rejected sample
whose result leaves within 4 cycles of the clearing write may or may not be
counted; every later one is.

State access
~~~~~~~~~~~~

The state engine loads or reads one row per access, addressed by pixel and
storage cell.
Pixel ``x`` lies in word ``w = x / 24`` and lane ``i = x mod 24``
(``8*PIPES`` in general); its row is kept by pipe ``i mod 3`` of partition
``i / 3`` (``PIPES``), in the even or odd memory by ``w & 1``, at address
``{cell, w[4:1]}``.
A pixel of 768 or more gives a word of 32 or more, of which only the low five
bits are kept, so it addresses pixel ``x`` - 768.

To load a row, write ``STA_WDATA0`` to ``STA_WDATA3`` and ``STA_PIXEL``, then
write ``STA_CTRL`` with ``WRITE`` = 1.
To read a row, write ``STA_PIXEL``, then ``STA_CTRL`` with ``WRITE`` = 0, wait
until ``STATUS.STA_BUSY`` is 0, and read ``STA_RDATA0`` to ``STA_RDATA3``.
``STA_BUSY`` rises with the write to ``STA_CTRL`` and falls when the row has
been written or read.

Writing ``STA_CTRL`` with ``FILL`` = 1 loads ``STA_WDATA0`` to ``STA_WDATA3``
into every row of every pixel and storage cell, whatever ``WRITE`` and
``STA_PIXEL`` hold.
This is how the state is given a defined value after power-up.
The fill writes the same address of all 48 memories at once and steps through
the 256 addresses, one access each, so it takes at least 256 cycles.

The engine reaches the memory only when it is idle.
It issues a pending access in the first cycle in which ``in_valid`` is low and
has been low in each of the 8 cycles before, so its slot meets neither a read
nor a write-back of the stream.
Low cycles are counted once the engine has left reset, from the cycle that
ends at the fourth ``clk_core`` edge after ``rst_core_n`` rises (the fifth when
the reset synchronizer resolves late), so the first access after a core reset
is issued no sooner than 12 cycles after the rise.
``STA_BUSY`` falls at most 16 cycles after the cycle in which the access (or
the last step of a fill) was issued.
Each step of a fill is such an access, so a fill that meets a burst waits for
its end and then goes on.
A fill issues one step in every cycle that meets this rule.
During a long burst a pending access waits, and ``STA_BUSY`` stays high.
Samples may arrive in any cycle after the access is issued and are processed
as usual; a load issued before a sample of the same row is presented is seen by
that sample.

While ``STA_BUSY`` is high, writes to ``STA_PIXEL``, ``STA_CTRL`` and
``STA_WDATA0`` to ``STA_WDATA3`` are ignored and set ``STATUS.STA_OVERRUN``, so
the pending access keeps the address and data that it was started with.
``STA_RDATA0`` to ``STA_RDATA3`` keep the previous row until a read finishes.

Register port
-------------

Handshake
~~~~~~~~~

The register port is a four-phase handshake on ``clk_cfg``:

1. The host raises ``cfg_req`` with ``cfg_we``, ``cfg_addr`` and ``cfg_wdata``
   and holds all four until ``cfg_ack`` is high.
2. The design performs the access and raises ``cfg_ack``.
   For a read, ``cfg_rdata`` is valid from the cycle in which ``cfg_ack`` is
   high.
3. The host lowers ``cfg_req``.
4. The design lowers ``cfg_ack`` at the first edge that samples ``cfg_req``
   low, and the host may raise the next request once ``cfg_ack`` is low.

Inputs are allowed to change anywhere within the port's budget of 4 ns after
the ``clk_cfg`` edge.
``cfg_rdata`` holds the data of the last read until the next read is
acknowledged; writes leave it as it is.
At the specified clocks the design sets ``cfg_ack`` at the third ``clk_cfg``
edge after the edge that registers the request.
``clk_cfg`` may stop while ``cfg_req`` and ``cfg_ack`` are both low.

The design registers the request and its bundle in ``clk_cfg`` flip-flops,
forwards the registered request to ``clk_core`` through a two-flop
synchronizer, and performs the access in ``clk_core`` with the bundle that it
captures there.
The ``clk_core`` side raises its own acknowledge, which returns through a
synchronizer, and the ``clk_cfg`` side then takes the read data and raises
``cfg_ack``.
A new request is forwarded only after the ``clk_core`` side has lowered its
acknowledge of the previous one.
The bundle flip-flops have no reset and load only when a request is
registered, so a register port reset clears the request but not the bundle,
and the core performs a request that it has seen with the bundle that the
host gave.

Resets
------

Both resets are asserted asynchronously and released synchronously, each in
its own domain, through a two-flop synchronizer.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Keeps
   * - ``rst_core_n``
     - 64 ``clk_core`` cycles
     - the sample pipeline, the LFSRs, the register map except
       ``STA_PIXEL`` and ``STA_WDATA0`` to ``STA_WDATA3``, the reject
       counters, the state engine and the ``clk_core`` side of the register
       port
     - the state rows, ``STA_PIXEL``, ``STA_WDATA0`` to ``STA_WDATA3``, and
       the ``clk_cfg`` side of the register port
   * - ``rst_cfg_n``
     - 4 ``clk_cfg`` cycles
     - the ``clk_cfg`` side of the register port except the request bundle,
       ``cfg_ack`` and ``cfg_rdata`` (to 0)
     - everything in ``clk_core``

The core reset is long enough for the reset to reach every partition and for
the ``clk_cfg`` side to see the core's acknowledge fall.
A shorter core reset, after the ``clk_cfg`` side has taken the acknowledge,
can let the core perform the access again while the request is still high.
The register port reset is long enough for the core to see the forwarded
request fall.
Both may be asserted together and in any order.

Core reset
~~~~~~~~~~

While the core is in reset, samples are ignored, ``out_valid`` is 0, and no
register access that reaches the core in reset is performed or acknowledged.
The flip-flops have synchronous resets, so ``out_valid`` falls at the second
``clk_core`` edge after ``rst_core_n`` falls.
After ``rst_core_n`` rises the core needs up to 6 cycles to leave reset.
It then ignores ``in_valid`` until it has seen one cycle with ``in_valid`` low,
and the next valid cycle is word 0 of a frame.
A burst that runs through the end of the reset is therefore dropped up to its
next gap, so a partial frame never updates a row of another pixel.

A write-back of a sample presented more than 16 cycles before ``rst_core_n``
falls is always done; one of a later sample may or may not be done.
An engine access issued more than 16 cycles before the reset is done, and a
later one may or may not be done.

For a register access, by the phase that the reset meets:

.. list-table::
   :header-rows: 1

   * - Phase
     - Outcome
   * - request not yet forwarded, or forwarded but not performed
     - the access is performed once after the core leaves reset, and
       acknowledged then
   * - performed, acknowledge not yet seen by the ``clk_cfg`` side
     - the access is performed once more after the core leaves reset, and
       acknowledged; a read returns the value of either access
   * - acknowledge seen by the ``clk_cfg`` side, which includes one that its
       synchronizer took before the core reset cleared it (``cfg_ack`` may
       then rise while the core is in reset)
     - the transfer ends normally

A write that is performed again re-applies its value to the register that the
reset has just cleared, so its outcome is the written value.
A ``STA_CTRL`` write performed again starts its access again with the
``STA_PIXEL`` and ``STA_WDATA0`` to ``STA_WDATA3`` that the core reset kept,
so it repeats the access that was asked for.

A core reset ends a state access in flight, and ``STA_BUSY`` reads 0 after it.
Each step of the access follows the rule for engine accesses above: a load,
a read or a fill step issued more than 16 cycles before ``rst_core_n`` falls
is done, and a later one may or may not be done.
A fill that the reset cuts short has therefore loaded every row at the
addresses from 0 up to some address, and the rows above it keep their old
contents.
When the ``clk_cfg`` side had already seen the acknowledge of the
``STA_CTRL`` write, the access is not repeated.
Software that resets the core while a state access may be in flight writes
``STA_CTRL`` again after the reset, which repeats the same access.

Register port reset
~~~~~~~~~~~~~~~~~~~

While the ``clk_cfg`` side is in reset, ``cfg_ack`` and ``cfg_rdata`` are 0
(from the first ``clk_cfg`` edge after ``rst_cfg_n`` falls) and requests are
ignored.
A host raising ``cfg_req`` in the first cycle after ``rst_cfg_n`` rises is
served once the synchronizer has released the ``clk_cfg`` side, two cycles
later.

.. list-table::
   :header-rows: 1

   * - Phase
     - Outcome
   * - request not yet registered
     - nothing is performed in reset; a request that the host still holds
       after the release is served then as a new one. A request raised in
       the two cycles after the previous ``cfg_ack`` fell may still wait for
       the core's acknowledge to fall, so a reset in those cycles may find it
       registered or not
   * - request forwarded, acknowledge not yet seen
     - the core performs the access once; no ``cfg_ack`` is given
   * - ``cfg_ack`` high
     - ``cfg_ack`` falls; the access was performed once

If the core is also in reset, a forwarded request is performed once when the
core leaves reset before it sees the request fall, and otherwise not at all.

After the reset, the ``clk_cfg`` side forwards a new request only once the
core's acknowledge of any earlier one has fallen, so an old acknowledge can
never complete a new request.

Scan
----

In scan shift (``scan_en`` = 1) ``clk_core`` and ``clk_cfg`` run at 100 MHz,
every flip-flop except the reset synchronizers shifts, and the memories are
neither read nor written.
There are 18 chains: chains ``2*p`` and ``2*p + 1`` lie in partition ``p``, and
chains 16 and 17 in the top logic.
While ``scan_en`` is 1 the memories' chip enables are held low, so a shift
leaves every state row as it was.
A capture cycle (``scan_en`` = 0 between shifts) runs the design from the
shifted register contents and may read or write any row, so after a scan
test with capture cycles the state must be loaded again.
In functional mode ``scan_en`` must be 0 and ``scan_in`` is ignored.

Partition interface
-------------------

``pnt_partition`` serves lanes ``3*p`` to ``3*p + 2`` for its position ``p``.
Every input is captured by a boundary register on the spine edge at the first
rising edge, and every output comes from a register.
A sample word at the partition ports in cycle ``k`` gives its result at the
partition ports in cycle ``k + 9``.

.. list-table::
   :header-rows: 1

   * - Group
     - Port
     - Dir
     - Width
     - Function
   * - clock, reset
     - ``clk_core``
     - in
     - 1
     - the H-tree tap
   * -
     - ``rst_core_n``
     - in
     - 1
     - synchronous core reset, active low, registered in the top
   * - samples
     - ``smp_valid``
     - in
     - 1
     - a word is present
   * -
     - ``smp_cell``, ``smp_dark``
     - in
     - 4, 1
     - frame tag, held for the whole frame
   * -
     - ``smp_word``
     - in
     - 5
     - word index
   * -
     - ``smp_data``
     - in
     - 48
     - three samples, pipe ``j`` in bits ``16*j+15:16*j``
   * - results
     - ``res_valid``
     - out
     - 1
     - a result word is present
   * -
     - ``res_data``
     - out
     - 54
     - three result lanes, pipe ``j`` in bits ``18*j+17:18*j``
   * -
     - ``res_reject``
     - out
     - 6
     - pipe ``j`` in bits ``2*j+1:2*j``: gain plus one of a rejected sample,
       else 0
   * -
     - ``res_collide``
     - out
     - 1
     - some pipe had a collision
   * - settings
     - ``par_k2``, ``par_shift``
     - in
     - 8, 12
     - settings of the frame whose word 0 was last presented, held
   * - state access
     - ``sta_valid``, ``sta_write``
     - in
     - 1, 1
     - one-cycle access strobe and its direction
   * -
     - ``sta_select``
     - in
     - 1
     - this partition is addressed
   * -
     - ``sta_all``
     - in
     - 1
     - the write goes to every pipe and memory (fill)
   * -
     - ``sta_pipe``, ``sta_bank``, ``sta_row``
     - in
     - 2, 1, 8
     - pipe, memory (even or odd word) and row
   * -
     - ``sta_wdata``
     - in
     - 128
     - row to load
   * -
     - ``sta_rdata``, ``sta_rvalid``
     - out
     - 128, 1
     - row read, and its one-cycle strobe; 0 unless this partition was
       addressed
   * - scan
     - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 2, 2
     - two chains

An access on ``sta_*`` reaches the memory two edges after the boundary
register, as a sample does, so the engine's idle rule holds at the memory.
A read returns on ``sta_rdata`` with ``sta_rvalid`` five cycles after
``sta_valid`` is at the ports.
With ``sta_all`` high a write goes to the row ``sta_row`` of both memories of
every pipe, and ``sta_select``, ``sta_pipe`` and ``sta_bank`` are ignored.
``sta_all`` is only used with ``sta_write`` high.
While ``res_valid`` is low, ``res_reject`` and ``res_collide`` are 0 and
``res_data`` holds its last value.
