Design review
=============

The plan was reviewed against the requirements before design work began, by
working concrete cases through it: ordinary operation, limits and mode
changes, and the budgets.
A second reading of the plan added the cases R1 to R5, and the changes made
since (A1 to A3, and the SLVT clock buffers in A4 to A6) were reviewed the
same way.
The move to three pipes and the partition floorplan that fences each pipe
into its own channel (P1 to P7) were reviewed before the first run of that
floorplan.
Each row gives the failing case, its severity, the fix now in the design (or
the reason for none) and the test or run that covers it.
Bench runs are named by their plusargs (``test=...``).

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - With 4 fraction bits and a plain shift, a gain-0 pixel with a true
       variance of 4 ADU squared, ``k2`` = 9 and ``s`` = 8 loses 1 LSB on
       every small step; its variance decays to 0 over 20,000 dark frames and
       99% of dark samples are then rejected. Round-to-nearest leaves the
       pedestal 1.8 ADU off.
     - high
     - Both steps add uniform bits from a per-pipe LFSR before the shift; the
       LFSR's polynomial, seed and advance rule are specified, so the model is
       bit-exact.
     - ``test=converge``
   * - O2
     - A signed 12.4 output saturates at 2048 ADU, so ``adc`` = 9000 over a
       pedestal of 1500 leaves as 0x7FFF.
     - high
     - The output is ``d`` in signed 15.1, which holds every ``d``.
     - ``test=extremes``
   * - O3
     - In a gapless burst, a ``k2`` or shift change applied at the start of
       frame n+1 is used by words 25 to 31 of frame n, still in the pipe.
     - medium
     - A frame uses the settings in force when its word 0 entered, and each
       stage latches them as word 0 passes.
     - ``test=settings``
   * - O4
     - ``32*w + PIPES*p + j`` maps word 1, lane 0 to pixel 32 when ``PIPES``
       is 3, which carries pixel 24.
     - low
     - Pixel ``8*PIPES*w + PIPES*p + j``; the state engine decodes pixels by
       this rule.
     - ``test=engine`` (loads addressed by pixel)
   * - L1
     - With ``cfg_req`` at 0.5 ns and ``cfg_addr`` at 3.9 ns after the
       ``clk_cfg`` edge, the synchronized request reaches the core about
       2.3 ns after the edge and a write takes a half-changed address.
     - high
     - The request inputs are registered in ``clk_cfg`` flops; the registered
       request is synchronized, and the bundle has a ``set_max_delay`` of one
       core period.
     - ``test=skew``; the sign-off's crossings and timing checks
   * - L2
     - A request during a ``clk_cfg`` reset was acted on and acknowledged
       after the release; a core reset after a read's acknowledge still let
       ``cfg_ack`` rise during the reset, and a request still high after it
       was done twice.
     - high
     - The ``clk_cfg`` side owns the handshake and its flops are cleared by
       ``rst_cfg_n``; the core neither performs nor acknowledges an access in
       reset; the outcome of each reset at each phase is specified.
     - ``test=core_reset``, ``test=cfg_reset``, ``test=both_reset``
   * - L3
     - Variance 3000 ADU squared, ``k2`` = 9, ``s`` = 4 and ``d`` = 150 ADU
       give a step to 4218.75, which wraps to 122.75.
     - medium
     - The new variance saturates at its largest code.
     - ``test=extremes``
   * - L4
     - After a gap of 1, frame B's words 0 to 5 collide with frame A's
       write-backs; the write wins, but B's samples still write back rows
       built from A's data.
     - medium
     - The collision flag travels to the write register and cancels that
       sample's write-back; the sample leaves with the bad bit.
     - ``test=gaps`` (gaps of 1, 3 and 5, state read back)
   * - L5
     - The engine's idle rule holds only if its access reaches the SRAM as
       many edges after the tested ``in_valid`` as a sample does.
     - low
     - Both paths have the same number of registers.
     - ``test=engine`` (a burst starting 0 to 10 cycles after an access)
   * - B1
     - 330 plus 240 ps of insertion reads 598.5 ps with the 5% late derate,
       over the 595 ps cap.
     - high
     - 260 ps to the tap and 280 ps inside, 567 ps derated, with LVT flops
       and clock buffers; with LVT buffers the flat design read 604.7 ps, so
       the clock buffers are now SLVT (A4 to A6).
     - the project's insertion script on the flat extracted design: 540.1 ps
       (run flat-6; 604.7 ps with LVT buffers in flat-5)
   * - B2
     - In RVT at SS, ``|d|`` then the squarer takes about 1,160 ps, and
       ``clip - var`` then shift and add about 1,140 ps.
     - medium
     - ``|d|`` moves to E6, ``-var`` is folded into the E8 compressors, and E9
       keeps one shift, one add and the saturation.
     - placed timing of the partition at SS
   * - B3
     - With the columns filling the full 208 um, pipe 0's even bank covers
       the spine edge from y = 46 to 130 um, and the clock tap at mid-height
       lands inside it.
     - medium
     - A 10 um port strip along the spine edge holds the boundary registers,
       the pins and the tap.
     - the floorplan check (pin sides and keep-outs)
   * - B4
     - The finding read ``cells`` as the ceiling on synthesized cells.
     - none
     - ``cells`` is the planned size, set to twice each estimate; the
       sign-off allows 1.5 times that. The limits stand.
     -
   * - R1
     - A quiet pixel at ``s`` = 4 and variance code 1 steps to 0 after about
       16 dark frames; the clip level is then 0, every later sample is a hit,
       and the variance can never grow again.
     - high
     - The variance is limited to code 1 or more, and a loaded 0 is used as
       code 1, so clipped samples raise it again whenever ``k2`` is above 1.
     - ``test=converge`` (variance floor pixel)
   * - R2
     - ``d*d`` and ``k2*var`` have 8 fraction bits and the variance has 4, so
       a shift by ``s`` with ``s`` dither bits drifts by about -0.6 code per
       frame at ``s`` = 8 and a true variance of 4 ADU squared.
     - high
     - The variance error is shifted by ``s + 4`` with ``s + 4`` dither bits;
       the pedestal keeps ``s``.
     - ``test=converge`` (stationary pixel at ``s`` = 8)
   * - R3
     - A core reset that ends inside a gapless burst makes the first accepted
       word word 0; every later frame of the burst is shifted and good
       pedestals are overwritten with other pixels' updates.
     - high
     - After a core reset the input ignores ``in_valid`` until it has seen one
       low cycle, and the next valid cycle is word 0.
     - ``test=core_reset`` (burst through the end of reset)
   * - R4
     - Stages that latch the held register value as word 0 passes take a
       ``k2`` written a few cycles after the frame entered, and can pair an
       old ``k2`` with a new weight.
     - medium
     - All settings are copied in one register set in the top as word 0
       loads the input register; ``par_*`` come from that copy.
     - ``test=settings`` (write while a frame is in flight)
   * - R5
     - After a ``clk_cfg`` reset, the core's late acknowledge of an old state
       access, which waited for an idle input, completes a new request.
     - medium
     - The core acknowledges every access at once and the engine runs behind
       ``STA_BUSY``; the ``clk_cfg`` side forwards a new request only once
       the core's acknowledge of the old one has fallen.
     - ``test=cfg_reset``
   * - A1
     - After power-up or a scan shift every state row is undefined, and
       loading the 12,288 rows one by one through the register port takes
       about 6 accesses of 4 ``clk_cfg`` cycles each per row, about 3 ms.
     - medium
     - A ``FILL`` command of the state engine writes one row address of all
       48 memories per access, 256 accesses in all, each under the engine's
       idle rule; the partition gains the port ``sta_all``.
     - ``test=engine`` (fill, and a fill that meets a burst); every run
       starts with a fill
   * - A2
     - The plan latched each setting as word 0 passes the stage that uses
       it. After a short frame and a short gap, word 0 of the next frame
       reaches a stage while the tail of the short frame is still behind it,
       so the tail takes the new settings.
     - low
     - Settings travel with each sample from the pipe input register, paired
       with its own frame's copy at the partition boundary.
     - ``test=settings``, ``test=stream_errors``
   * - A3
     - A core reset that meets a ``STA_CTRL`` transfer after the core has
       performed it makes the access run again after the reset, with the
       reset values of ``STA_PIXEL`` and ``STA_WDATA``, so a repeated fill
       writes zeros into every row.
     - medium
     - ``STA_PIXEL`` and ``STA_WDATA`` are kept through a core reset
       (commit da11e0f, after freeze, with this finding as its reason), so a
       repeated access is the one asked for. The interface document now
       settles a reset during an access in flight (see R6).
     - ``test=core_reset``
   * - A4
     - With SLVT clock buffers the SRAMs came at 218 to 259 ps and the flops
       at 231 to 274 ps at the clock tree stage, so the latest SRAM leads
       the latest flop by 15 ps, not the planned 40 ps: the SRAM buffers'
       long wire up the pin edge does not get faster with the buffers. The
       SRAM inputs' 50 ps hold, with the 10% derate and 8 ps uncertainty,
       then needs some 48 ps from the data path.
     - low
     - The SRAM buffers stay balanced to 40 ps before the registers' target;
       the plan states the lead as measured, and the hold repair of the SRAM
       inputs makes up the rest (hold buffers fell by 7% on the whole).
     - the partition's clock tree report (SRAM clock pins) and the
       sign-off's hold at FF
   * - A5
     - The 38 ps that the SLVT tree gains is a clock tree stage figure,
       while the 318 ps it is set against is the flat extracted one;
       extraction added about 6 ps to the latest flop with LVT, which leaves
       the partition at its 280 ps share with no margin.
     - low
     - The plan names the stage of each figure, and the flat insertion is
       measured again on the rebuilt design: 540.1 ps, with the partition's
       tap to its latest sink at 295 ps, over its share, within the cap.
     - the project's clock figures on the flat extracted design (run
       flat-6)
   * - A6
     - The plan's bump table takes the die's area over 2 p^2, or 158 bumps a
       rail, where the array has 143 VDD bumps: 9.0 mA a bump, not 8.1 mA,
       and a drop of about 1.0%, not 0.9%.
     - low
     - The plan gives the array's own count and drop; the 2% limit stands.
     - the project's drop check (``make check-ir-drop``)
   * - P1
     - The 272 state access pins and their registers stand in the strip
       beside the first column, and their nets reach the lane band only
       down the strip. With a 10 um strip, about 280 nets share some 480
       M3 and M5 tracks there (58%), against 30% at a channel's mouth.
     - medium
     - The strip takes all that the columns leave: 12.7 um, with columns of
       58.32 um and channels of 24.9 um, so some 560 tracks. The straps
       follow at a pitch of 6.48 um. Run release-16 still overflowed there
       and across the first SRAM, so every signal pin now stands in the
       bottom 42.5 um of the edge, and only some 80 nets run down the
       strip.
     - the partition's global route congestion (runs release-16 and
       release-16c)
   * - P2
     - The clock balancing moves a late cell to a trunk net nearby, and the
       scan chains are stitched again to the nearest flop. A flop at the
       top of channel 0 and one at the top of channel 1 are 59 um apart,
       but the wire between them runs about 225 um through the lane band,
       and such nets break the rule that channels meet only through the
       foot buffers.
     - medium
     - A late clock cell moves only to a trunk net with a load in the lane
       band or in its own channel or strip. Scan links and every other
       net that still joins two dead ends get foot buffers in the global
       route stage, as before.
     - the partition's global route congestion over the SRAMs (run
       release-16c)
   * - P3
     - The eco pads no clock cell inside a fence, which now means the strip
       and every channel. With extraction some 6 ps later at the far sinks
       than estimated, the input registers' lead grows to about 21 ps and
       the output registers come 6 ps early, which costs their hold.
     - medium
     - The eco pads in every region. The strip, about a fifth full, has
       room.
     - the eco's clock report and the sign-off's hold at FF
   * - P4
     - The farthest sinks are now the tops of pipe 2's channel and its odd
       SRAM, about 262 um of wire from the tap against some 190 um before,
       and run flat-6 had already read 295 ps against the 280 ps share.
       The plan also gave the SRAM lead as 40 ps and as 15 ps.
     - medium
     - The partition keeps 280 ps as its target and the plan states where
       its farthest sinks are. The top's three-pipe H-tree reached the taps
       in about 180 ps on abstract views, so the 595 ps cap has room. The
       SRAM buffers now stand beside the SRAM clock pins, and the plan
       gives the 40 ps as the balancing target and 15 ps as release-15's
       result.
     - the tap to the latest flop at global route (run release-16c) and the
       project's flat insertion figure
   * - P5
     - The clock tap stands among the state access pins with, as the plan
       read, no keep-out, while the H-tree is routed at double spacing.
     - low
     - The pin stage already keeps 1 um of the edge clear on either side of
       the tap, about 20 M4 tracks. The plan now says so.
     - the pin stage's own check of the clearance
   * - P6
     - The 20 ps input hold budget leaves out the early derate of the
       launching spine register's clock below its row node (about 145 ps at
       FF), so flat timing reads these inputs about 7 ps worse than the
       partition alone: about 13 ps less the flop's hold time with the
       15 ps lead.
     - low
     - The plan states the difference. The lead covers it, and the
       partition's hold repair keeps its 8 ps margin.
     - the project's flat timing (spine-to-partition hold at FF)
   * - P7
     - Harmless figures: the band's area counted the strip's rows beside
       it, and the shortest path from the strip to pipe 0 is about 23 um,
       not 30 um or more.
     - low
     - Corrected in the plan.
     - none needed
   * - R6
     - A core reset in any cycle of a state access or a fill: a fill cut
       short leaves the rows above some address old, and an access whose
       ``STA_CTRL`` transfer had been acknowledged is not repeated.
     - medium
     - The interface document gives the outcome of each step and what
       software does after such a reset (write ``STA_CTRL`` again, which now
       repeats the same access).
     - ``test=core_reset``: a core reset in each cycle of a load, a read and
       a fill, rows read back against their old or new contents; it fails
       on the state engine before da11e0f (zeros at pixel 0, cell 0)
   * - R7
     - Three mutants survive at the partition: the SRAM wrapper's chip
       enable guard in shift, since the document left the rows undefined
       after a shift, and the resets of ``valid_e3`` and ``valid_e4``, which
       no port shows while the reset tree holds each pipe in reset for two
       cycles or more.
     - low
     - The interface document now says that a shift leaves every row as it
       was and a capture cycle may write any row. The partition with either
       reset removed is proved equal to the partition as written at every
       output by induction, under the two-cycle minimum reset of the reset
       tree, with the memories cut out and the clock gates read as enables.
     - ``test=engine`` (a shift over known rows, read back after a reset);
       ``make check-formal``, whose one-cycle reset cases fail on
       ``res_valid``
   * - R8
     - The ``clk_cfg`` side's wait for the old acknowledge cannot be shown at
       the specified clock ratio, and a bench fault that removes it was not
       caught.
     - low
     - None in the design; the bench now holds ``cfg_ack`` to come at least
       four ``clk_cfg`` edges after a request, and only for a request that
       an edge has taken.
     - the bench's port checks, and ``make check-cfg-wait``: an assertion
       inside the bridge that no request is forwarded while the old
       acknowledge is high, at the specified ratio and at a 27.7 ns core
       clock (outside the specification, listed as such), where a copy with
       the wait removed is caught
   * - R9
     - The README carried 452 lines of run provenance, so what is closed and
       open could not be read in one screen.
     - low
     - The README holds the design, a picture, the targets against measured
       figures, the closed and open items and the build; the provenance is
       in the runs document.
     - none needed

