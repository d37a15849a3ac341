Design review
=============

The plan was reviewed against the requirements before design work began, by
working concrete cases through it. Each finding below shows a failing case in
the plan as first written. The table keeps the fix that is now in the
specification and the test or run that covers it. Findings S1 to S3 come from
a second review of the plan, H1 to H3 from a review of release 1.0's
hand-off, H4 from the first sign-off of the 833 ps grade, whose bench
runs stopped, E1 to E5 from a review of the plan of revision 2, the
histogram window ECO, before its RTL and bench were written, D1 to D4
from a review of the plan of the 2:1 derivative, ``tone_engine_2to1``,
M1 to M5 from a review of the plan of revision 3, the commit interrupt made
as a metal-only change on the derivative's spare cells, before its RTL and
layout work began, P1 to P5 from a review of the plan of the power
recovery, ``tone_engine_lp``, which gates the SRAM clocks by their accesses,
and A1 to A7 from a review of the plan of the compact strip,
``tone_engine_compact``, which lays the power recovery out again in a
shorter slot.
A second table below holds H1 to H5 from a review of the plan of the
compact strip's hold recovery, ``tone_engine_compact_b``, which gives the
strip a new clock tree. They share their names with release 1.0's hand-off
findings and are listed apart. A third table holds L1 to L5 from a review of
the plan of the compact strip's power recovery, ``tone_engine_compact_c``,
which takes the logic power of the register-file branches back. A fourth
table holds R1 to R6 from the project's review of the plan of the 2:1
derivative's respin, ``tone_engine_2to1_b``, which lays revision 3 out anew
in the derivative's slot with the power recovery's SRAM clock gates. They
share their names with the plan's first findings and are listed apart.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With ``rst_n`` low no clock gate opens when its enable is only the
       stage valid or a register write, so the IRQ flag, commit pending,
       histogram bank and valid bits and the frame counter keep old or
       unknown values after the reset.
     - high
     - Every clock gate's enable includes the synchronized reset. Valid
       flops run on the free clock.
     - bench runs ``reset_core`` and ``reset_both`` from a random start, and
       the four-state run
   * - R2
     - ``presetn`` pulses while the core waits to serve an access. After
       release a new write raises the request, the old acknowledge completes
       it, and the write is never done while APB reports success.
     - high
     - Four-phase handshake. The core copies the held words on the
       request's rise, acknowledges only while it is high and drops a waiting
       access when it falls. The APB side requests only with the
       acknowledge low.
     - bench run ``reset_apb``, reset in each cycle of a transfer, then an
       access in the first cycle after release
   * - R3
     - A clock trunk tapped along the strip from the west pin puts the input
       registers about 100 ps early and the output registers about 50 ps late
       against the mean arrival, outside the ASAP7 window for port registers.
     - high
     - Untapped feeder to the middle of the strip, then a balanced tree both
       ways, with every gated net given to the tree builder.
     - sign-off clocks check on the routed layout (run signoff-01, passed),
       and the clock arrival script of ``make signoff-scripts``
   * - R4
     - Gating a stage's own valid flop with its input valid replays the last
       pixel of a line on every blanking cycle, at both ports and into the
       histogram.
     - medium
     - Valid flops are ungated with a synchronous reset. Only data flops are
       gated by the incoming valid.
     - bench run ``gaps``
   * - R5
     - An APB read of a macro in one cycle latches the previous read word,
       because the data follow the clock edge after the address. A LUT
       read-back during a line never finds a free port.
     - medium
     - A histogram read takes two core cycles, acknowledged after the
       capture. LUT read-back is removed (S2).
     - bench runs ``histogram`` (flat and gradient frames, reads after each
       swap) and ``registers`` (access during a line)
   * - R6
     - Stage 8 was counted both as issuing the LUT read and as registering
       its data, so the planned latency was one cycle short.
     - medium
     - Stage 7 registers the addresses, stage 8 is the macro access and
       stage 9 registers the words. Latency is 16 against the limit of 19.
     - bench run ``workload`` (``latency_cycles`` and the equality of both
       ports)
   * - R7
     - A frame of one or two pixels swaps the histogram back into a bank
       while the frame before last still writes to it, so the new frame's
       bin starts from an old count.
     - medium
     - A swap into a bank drops the in-flight pixels tagged with it, and the
       clear of its valid flops wins over a set on the same edge.
     - bench run ``short_frames``
   * - R8
     - Clearing commit pending when the SOF pixel takes the token lets a
       shadow write land before the token reaches the curves, so one frame
       mixes two parameter sets.
     - medium
     - Pending clears at the edge after the token pixel leaves stage 16.
     - bench run ``commit``, a shadow write in every cycle of the token's
       flight
   * - R9
     - A macro row of 115 um leaves channels of about 6 um, too narrow for
       the pin escapes, taps, ties, read registers and hold buffers.
     - medium
     - Channels of about 10 um, a row of about 134 um, rows cut in the
       channels, registers in the band under the row, escapes over the
       macros on M5 to M7.
     - runs place-02 and grt-01 (placer's estimate and global route
       overflow), the early check's tap rule, and detailed routing with no
       violations (run signoff-01)
   * - R10
     - Setting ``CURVE_SEGMENTS`` after the outline is sized moves the
       utilization from 54% to about 64% (64 segments) or 49% (16).
     - medium
     - The segment count is set from the first synthesis counts, the design
       is synthesized again, and the outline is sized from that netlist.
     - first synthesis run record
   * - R11
     - Stitching by location can end the ``pclk`` chain on a synchronizer's
       first stage, which fails the crossings check.
     - low
     - A synchronizer's stages stay adjacent in chain order and no chain
       ends on one.
     - the floorplan check in CI (``make check-floorplan``) and the scan
       chain script of ``make signoff-scripts`` on the final layout
   * - S1
     - ``presetn`` falls close to the ``pclk`` edge that loads the held words
       and raises the request. An asynchronously asserted synchronizer
       output reaches the flops' D logic at different times, so the request
       can rise with a partly reset address, and the core writes a wrong
       register or LUT node. ``rst_n`` has the same fault, and clock-gate
       latches can emit short pulses. Timing analysis sees only the release.
     - high
     - Both resets are synchronized in assertion as well as release (the raw
       reset enters the first flop's D input). Synchronous resets and gate
       enables come only from the synchronizer output. The minimum lengths
       include the added cycles.
     - bench runs ``reset_apb``, ``reset_core`` and ``reset_both``; the
       crossings check (reset scheme)
   * - S2
     - A LUT read-back waits for a cycle with the pixel path idle, but the
       input can run a whole 3840 x 2160 frame without a gap, so PREADY stays
       low for up to 7.8 ms and blocks the histogram read and the curve
       update of that frame.
     - medium
     - LUT read-back is removed. APB only writes the LUT, and LUT_SDR and
       LUT_HDR read the staging registers.
     - bench run ``registers`` (reads of the staging registers during a line)
   * - S3
     - Frame A ends on bin X in bank 0, frame B has one pixel, and frame C
       starts on bin X in bank 0. When C's first pixel is in H0, A's pixel is
       in H2 with a matching ``{bank, bin}``, and the forward carries A's
       count into frame C.
     - medium
     - For an SOF pixel in H0 both compares and the valid flop are taken as
       zero. A pixel dropped at a swap also matches nothing later.
     - bench run ``short_frames`` (the A, B, C sequence)
   * - H1
     - The views' SDC files are copies of the block's constraints, which
       source the sign-off helper of the build machine for the port
       reference. A parent's session without that helper fails on that line.
     - medium
     - ``make views`` writes each mode's constraints for each corner with
       the reference pins resolved and the helper no longer sourced, for
       both grades.
     - run views-02: ``make views-check`` reads each file where the helper
       can't be sourced and finds the timer's constraints equal to the
       block's own, for release 1.0 and the grade; the block's SDC fails
       there (``make signoff-scripts-bad``)
   * - H2
     - The release 1.0 records quote the equivalence checker's own message,
       which belongs with the tools.
     - low
     - The records state the result in words; the message stands in the
       tools' log excerpts.
     - runs release-1.0 and signoff-05 as now committed
   * - H3
     - No record lists the paths that limit release 1.0 at +56.4 ps.
     - low
     - The grade's first record lists release 1.0's worst paths by group
       beside the grade's (``make path-groups``).
     - run grade-1200-01
   * - H4
     - The bench's reset inside ``rst_n`` (runs ``reset_core`` and
       ``reset_both``) released ``rst_n`` by a wait of 32 core periods from
       its fall less the time already spent. The refused APB write inside
       the reset ends about 28.9 ns after the fall, a time that ``pclk``
       sets, so at 833 ps (32 periods are 26.7 ns) the wait is negative
       and the simulator stops: the grade's bench, gatesim, coverage and
       mutant runs could not run. Read for the same fault, the search for a
       ``pclk`` edge at a set phase of ``clk`` never ends at 0.800 ns on
       two seeds (``pclk`` then rises at four phases, none in the window),
       the histogram-read trial's search would never end at a period that
       divides 5 ns, and at 0.625 ns the ``registers`` run's gapless frame
       of 2,400 cycles ends before its accesses.
     - high
     - ``rst_n`` is held for the later of its 32 cycles and the end of the
       refused write, and rises clear of both clocks; each search ends
       after 1000 ``pclk`` edges with the nearest phase; the frame lasts at
       least as long as at 0.800 ns. At 941 ps, and in the other eight runs
       at 833 ps, the runs print what they printed before.
     - run signoff-07: all ten runs at 833 ps on the RTL and both netlists,
       with coverage and mutants; CI runs the bench at 833 ps (``make
       bench-run GRADE=1200``); the probes at 0.800 and 0.625 ns
   * - E1
     - The change list left ``histogram`` and ``frame_tags`` as they were.
       The histogram's one valid input drives both the update and the swap,
       so feeding it the stage-7 valid ANDed with the in-window flag stops
       the swap on an SOF pixel outside the window (first column 8, SOF
       pixel at column 0). The bank never toggles, frame N adds onto frame
       N-1, and FRAME_COUNT and the swap flag stay still. ``frame_tags``
       exported no stage-6 flags for the counters.
     - high
     - ``histogram`` has a separate counted input for H0's valid flop and
       H0's gate, and the swap stays on the stage-7 valid and SOF flags.
       ``frame_tags`` exports the stage-6 SOF and EOL flags and
       ``token_enter_stage6``.
     - bench run ``window``: an SOF pixel outside the window with the swap,
       the IRQ flag and FRAME_COUNT checked; run signoff-08
   * - E2
     - Active copies loaded by the token while it is in stage 6 change at
       the same edge that registers the SOF pixel's in-window flag from the
       old copies. With the first column changed from 0 to 1, the SOF pixel
       at (0, 0) is counted while the model does not count it, and its bin
       reads one high.
     - medium
     - The copies load at the edge that brings the token pixel into stage 6
       (``token_enter_stage6``, from ``token[5]``). The window is in the
       specification's list of what a commit changes.
     - bench run ``window``: a commit between frames with the SOF pixel
       inside the old window and outside the new one, which failed once
       against a scratch model that judged the token pixel by the old
       window; run signoff-08
   * - E3
     - The ECO runs no tree builder. One ICGx1 under 48 active-copy flops
       gives about 170 ps of clock transition, and 73 new scan enable pins
       on the nearest ``scan_en`` leaf make 89 loads against the scan
       script's limit of 32.
     - medium
     - Each new gate drives at most eight flops through each of its own
       clock buffers, and is hung on the free tree where the arrival
       matches the leaves' mean. The new SE pins are fed by new ``scan_en``
       leaf buffers of at most 16 loads from the nearest trunk net.
     - run eco1-01 (gated clock slew and arrival, ``scan_en`` leaf loads,
       chain lengths) and the sign-off clocks and electrical checks in run
       signoff-08
   * - E4
     - The white-box bench's gate model expects H0 to H3 to open for every
       pixel, so a pixel outside the window stops the run at H1's gate
       ("blocked an edge that loads the stage"), and revision 2 had no test
       of the gate enables or of the bin wrap.
     - medium
     - The gate model takes H0 to H3 as opened only by counted pixels, from
       the model's window decision. ``make white-box ECO=eco1`` is one of
       revision 2's checks.
     - ``make white-box ECO=eco1``, eleven runs and the forced-open run, in
       run signoff-08
   * - E5
     - Every planned frame was under 4,096 pixels wide, so a counter that
       wraps at 4096 passes every test (column window from 100, a line of
       4,200 pixels: 4,100 counted when saturating, 4,000 when wrapping).
     - low
     - A line of 4,200 pixels with a column window and a frame of 4,200
       one-pixel lines with a line window, 8,400 pixels within the bench's
       histogram budget.
     - bench run ``window``, both saturation frames, which failed once
       against a scratch model whose counters wrap; run signoff-08
   * - D1
     - The slot was given as "half as long and twice as tall" as the strip
       (about 145 x 147 um, 1:1) and also as 2:1 within 1%, with the die
       left to whatever 54% gives. On the 2.16 um height steps, 54% gives a
       204.768 x 103.680 um die (1.975:1, outside 1%), and the nearest die
       within 1% of 2:1 at that height is 205.632 um wide (21,320 um2, over
       the 21,289 um2 goal). The area goal alone cannot catch a die that is
       too tall.
     - high
     - The slot is fixed in the derivative's flow settings, die 204.768 x
       103.680 um and core 200.448 x 99.360 um. Its locked limits bound the
       die area at 21,231 um2, and the floorplan check holds the exact
       width and height.
     - the floorplan check against the slot's width and height, on the
       floorplan in CI (``make ci-2to1``) and on the placed design in
       ``make signoff DERIVATIVE=2to1``; the die area goal of the
       derivative's sign-off (signoff-09)
   * - D2
     - Release 1.0's clock feeder runs 4 um under the lowest macro and each
       SRAM's clock buffer stands 3 um under its macro. With a macro row
       flush with the core's south edge (y 2.16 um) both land below the die
       (y -1.84 and -0.84 um), and the tree starts at the south edge
       instead of the middle. With the cluster at the middle of the core,
       as first planned, the last feeder buffer also lands under the south
       LUT pairs.
     - high
     - The feeder and the SRAM clock buffers find the macro rows by query.
       With macros on both edges the feeder runs at mid-height in the band
       and each SRAM's clock buffer stands on the band side of its macro.
       With one north row release 1.0's rule stands, so run 50 and run 55
       rebuild unchanged.
     - the clock insertion and spread of the derivative beside release
       1.0's in its record; run 50 and run 55 rebuilt byte for byte
   * - D3
     - About 60 spare flops that are dont_touch and clock sinks stop the
       tree builder before any sign-off check runs, so a fallback that
       drops them never triggers. Kept off the chains instead, they fail
       the chain and floorplan checks (flops on chains) and full scan.
     - high
     - Spare flops are scan flops like any other: D tied low, clock from
       the tree, SE on the ``scan_en`` tree, stitched by location, fixed
       but not dont_touch. Only the spare gates and ties are dont_touch.
     - the scan shift simulation through every chain, the chain check, the
       sign-off clocks and equivalence checks with the spare cells in
   * - D4
     - Release 1.0's macro rules applied to a south row put the read pins at
       the die's south edge (40 to 50 um below the band, 49 to 68 um
       Manhattan from the crossbar), the halo in the die margin with none
       toward the band, and cut the band's rows across the cluster. A 35 um
       bound was out of reach even for the north pairs (about 44 um
       Manhattan).
     - medium
     - The south pairs are turned over (R180 then MX) and stand 0.024 um
       above the core's bottom edge, so that their pins land on M4 tracks.
       Halos and mouth blockages face the band, and rows are cut only over
       the macros, halos and channels. The plan's bound of about 45 um
       assumed the crossbar in the middle of the band. Placement puts it at
       the cluster's east end, and the farthest read pin is 69.0 um away
       (run 57), against 142.4 um on release 1.0.
     - the macro and floorplan checks (orientation, read pins on tracks);
       the read pin distance of the derivative beside release 1.0's in its
       record (``make lut-reads``)
   * - M1
     - The plan routed "only the changed nets". Those include every net that
       the new cones tap (about 20), which lose their wires and are routed
       again, and the router may move neighbouring wires and clock trunks
       to make way. The frozen checks compare cells and clock drivers, not
       wires, so they pass while hold moves. The register file holds run
       57's worst hold path (+10.4 ps) and 2,120 curve-knot paths padded to
       about 13.5 ps, and only 27 spare BUFs and 54 spare INVs are there to
       repair them.
     - high
     - A new connection taps the signal's buffer tree at the net nearest
       the spare cell and never a clock net. The record lists every net
       routed again with its endpoints' slack before and after at SS and
       FF, and every ``clk`` sink's arrival before and after. A sign-off
       goal set from the derived change caps the nets routed again.
     - the before-and-after table of run eco2-01; sign-off timing at SS
       and FF in run signoff-10; the ``nets_rerouted`` goal
   * - M2
     - Derived as in revision 2, the new read terms would pass through a
       spare OR2 up to 28 um away in front of the D pins of APB read data
       bits 0 and 1. That costs about 75 to 85 ps at SS, and no cell may be
       sized or buffered to win it back.
     - medium
     - Run 57's slack is read on every endpoint the change touches before
       the change. Each new term joins the read-data OR tree at an input
       with slack to spare, never in front of a critical flop's D.
     - run 57's and revision 3's slack on those endpoints in run eco2-01
   * - M3
     - The spare cell report fails every used spare, which is off its tie
       and no longer dont_touch, so ``make signoff`` fails on the first
       change. Taking the single OR2 of a group in the west column leaves
       edge sites about 37 um from the next OR2, over the 30 um rule.
     - medium
     - After a change the report lists the used spares with their
       functions and excuses them from the tie and dont_touch items. A used
       spare that the change does not list fails. The reach to free spares
       is judged against a bound of its own.
     - the spare cell report on revision 3, and its bad case with a used
       spare that the change does not list
   * - M4
     - "An unused input stays on its group's tie" ties AND-side inputs low.
       An OAI22 used as a NOR2 with its second pair tied low, or a NAND2
       used as an inverter with one input low, puts out 1 whatever its
       inputs, and equivalence fails behind it.
     - low
     - Each unused input is tied to its non-controlling value, low on an
       OR-side input and high on an AND-side input through a spare INV. The
       stage stops on a low that would force a gate's output.
     - equivalence of the final netlist with revision 3's synthesis;
       gate-level simulation of the final netlist; the stage's own tie
       check
   * - M5
     - CI's early sign-off of revision 3's synthesized netlist fails the
       two scan false paths as revision 2's and the derivative's do. Their
       'tool:' rows name their own configurations, so CI would fail as soon
       as revision 3 lands.
     - low
     - A 'tool:' row of its own names ``tone_engine_2to1_eco2``, with the
       same reason.
     - CI (``make ci-2to1-eco2``)
   * - P1
     - Each macro clock pin behind the project's ``clock_gate`` (ICGx1),
       placed where release 1.0's BUFx12f stood about 35 um from the pins
       and fed from the leaf itself: about 31 fF of load gives about 360 ps
       of transition and 174 ps of delay at SS, over the macro's 227 ps and
       the library's slew limits, and every macro clock arrives about 125 ps
       late at SS and 55 ps at FF. The histogram loop launched on ``rclk``
       goes negative and every macro input needs about 55 ps more hold at
       FF.
     - high
     - The clock scripts take each macro clock gate off ``clk`` before the
       tree, like an ungated macro pin, and afterwards resize it to
       ICGx8DC (33 ps and 48 ps of transition into 31 fF at SS) and place
       the macro's two gates side by side under the pin end, behind
       release 1.0's buffer, which is fed one level above the nearest
       ungated leaf as before. The buffer keeps the gates' 11.5 fF off the
       branch, which hung there spread the registers' arrivals from 19 to
       60 ps (run 63). The transition and arrival of every macro clock pin
       against the registers on its port are reported at SS and FF, with
       the loop's slack at global route.
     - ``make signoff-macro-clocks LP=1`` and its bad case (one gate left
       at ICGx1); sign-off slew and timing at SS and FF in run signoff-11;
       the loop's slack at global route and after routing in run lp-01;
       hold cells against the baseline in run power-01
   * - P2
     - The white-box bench expects every stage-8 read-register gate
       (``g_read[k]``) to open for each pixel entering stage 9, and fails
       with "blocked an edge that loads the stage" when four of the eight
       stay shut. The macro-gate assertions are a bench change too.
     - high
     - The bench patch of ``eco/lp1`` changes only the white-box part:
       ``g_read[k]`` expects an edge only for a corner bank, the twenty
       macro gates are probed, and the variant's white-box mutants are
       listed. Every port-level check stays as it is.
     - ``make white-box LP=1``; ``make white-box-mutants LP=1`` with the
       power-only mutants
   * - P3
     - A 60 mW total-power goal rested on up to 14 mW of logic while
       streaming, but the window is 39% of the run, so the logic's
       streaming share is about 15.8 to 18.9 mW, and a window figure was
       compared with a whole-run one.
     - high
     - The goal bounds the SRAMs' power in the window (``macro_power_mw``
       at most 48 mW). The total is measured before (run 55 in the window)
       and after, and reported without a bound.
     - sign-off power in the window in run signoff-11; run 55's split in
       the window in run power-01
   * - P4
     - The clock scripts are shared with release 1.0, the grade, the
       derivative and revision 3, so a change in their macro-pin path moves
       runs 50, 52, 55, 57 and 58.
     - medium
     - The new path runs only where a macro clock pin is behind a gate, and
       leaves every other database as it was.
     - runs 50, 52 and 57 rebuilt byte for byte with the new scripts in run
       lp-01, and in the release clone
   * - P5
     - The margins were held to release 1.0's figures, which are not those
       of the same layout, and CI would run no placement of the variant,
       so the gate scripts would first run in ``make signoff``.
     - low
     - The reference is the baseline layout, revision 2 laid out anew with
       release 1.0's flow, and never below revision 2's +36.1 ps of setup.
       CI places the variant with its macro gates and runs the early
       sign-off on the placement.
     - the baseline column of run power-01; CI (``make ci-lp``)
   * - A1
     - The channel's escape count left out the tied pins. The flow's tie
       repair gives each tied pin a tie cell and a net of its own, and no
       cell may stand in a channel, so a LUT pair's channel carries 345
       nets, 136 of them tie nets running up the pin edge, not 276. A 6.3 um
       channel leaves about 70 tracks fewer than that after derating, and
       those nets climb onto M6 over the row, where run 50's first global
       route already had 286 of its 425 edges over capacity.
     - high
     - Each channel is derived from every net with a pin in it, tied ones
       included, against the vertical tracks left after the straps, the
       pin-edge keep-out and the router's derating: 10.216 um as the flow
       stands, 8.056 um at the least for 345 nets. A narrower channel needs
       one tie cell a macro for each tied value, shown at global route
       first. The trials with shared ties and 8.056 um channels gave more
       edges and hold cells, so the kept floorplan keeps 10.216 um channels
       and a tie cell for each pin.
     - the channel derivation in the specification (*Compact strip*); the
       congestion report of each trial in run area-01
   * - A2
     - The area goal (18,730 um2) was a round 12% and not derived. With the
       row block at its measured 4,982.5 um2, cells may take about
       12,340 um2 of that core, which run 66's cells would fill to about 70%
       at sign-off. The strip has never routed above 58.5%, and the density's
       lower bound would stand over release 1.0's fixed 0.62, so global
       placement stops on the first trial.
     - high
     - The slot is derived from the logic's density at sign-off: die
       266.544 x 73.440 um (19,575 um2, 8.0% less than release 1.0), where
       run 66's cells fill about 65.6% of the core less the row block at
       sign-off. The placement density is set from the computed start
       (``PLACE_DENSITY_LB_ADDON`` 0.12, 0.684 over a lower bound of 0.630),
       and the first floorplan in the slot went to global route before
       anything else.
     - the first trial's global route (run 67) in run area-01; the
       ``die_area_um2`` goal in run signoff-12
   * - A3
     - The outline was a ceiling (at most 255.0 um, on neither the 0.054 um
       site grid nor the 0.432 um step), but the parent moves the writers'
       neighbour to the new east edge and needs one exact width. A layout
       longer than the slot could have been released into it, and nothing
       checked the new LEF's size.
     - high
     - A fixed slot in the compact settings, held to the database unit by
       the floorplan check. views-check holds the LEF's size and pins to the
       slot, with run 66's LEF as its bad case. A layout that does not
       close in the slot is not released into it.
     - ``make check-floorplan COMPACT=1``; ``make signoff-scripts-bad
       COMPACT=1``, case ``floorplan_run66``; ``make views-check
       COMPACT=1`` with ``views-lef-compact-bad``
   * - A4
     - The 54% start and 4:1 aspect are release 1.0's, and the floorplan
       check held utilization to 54% plus or minus 3% and channels to 9 to
       12 um, so every compact floorplan would fail it, or the check would
       be relaxed without a record.
     - medium
     - The compact strip's start (59.29%) and aspect (3.63:1 die, 3.79:1
       core) are derived in the specification as its own, and release 1.0
       keeps 54% and 4:1. The check reads the target, tolerance and channel
       range from the variant's settings (59%, 3%, 8 to 11 um) and must fail
       the compact floorplan judged against 54%.
     - ``make check-floorplan COMPACT=1``; ``make signoff-scripts-bad
       COMPACT=1``, case ``floorplan_54``
   * - A5
     - Setup was held to revision 2's +36.1 ps and the loop to +50 ps,
       while the same netlist gave +55.3 and +56.7 ps in run 66. A layout at
       +38 and +51 ps would meet every row and still have given margin away
       for area.
     - medium
     - Setup, hold, the loop, standard-cell area, hold cells and power in
       the window are held to run 66's figures. A shortfall is recorded as
       margin given for area, with its path report, and listed as open. The
       count registers take a setup target of their own in the clock-tree
       and global-route repairs.
     - the record's table against run 66 in run signoff-12; the loop's slack
       at global route of each trial in run area-01
   * - A6
     - "Overflow 0 before detailed routing" named no capacity. Against the
       derated capacity it stops every trial or invites a lower derating,
       and against the physical capacity even run 50 reads 0. Sign-off's
       frozen table keeps only ports and pin order, so a west pin moved by
       one 48 nm track passes it, and the planned bad case moved only an
       east pin.
     - medium
     - Each trial's edges over the derated capacity, with the derating
       unchanged (25% on M2 to M7, the platform's), are held to run 66's
       figure, 18 edges in the congestion report of its global route. 0
       edges over the physical capacity and 0 DRC are separate items. The
       floorplan check holds every pin to a table of run 66's pins and has
       a bad case of a west pin moved by one track.
     - the congestion report of each trial in run area-01; ``make
       signoff-scripts-bad COMPACT=1``, cases ``floorplan_west_pin`` and
       ``floorplan_east_pin``; DRC in run signoff-12
   * - A7
     - The compact layout reads the power recovery's synthesized netlist,
       which CI builds in a step of its own beside the others. A separate
       compact step would build that folder twice at once, or read it
       before it exists, and it was given 30 minutes against CI's aim of
       20.
     - low
     - CI's ``ci-lp`` step runs ``floorplan place check-floorplan early
       COMPACT=1`` beside the power recovery's layout steps, after its
       synthesis, with no synthesis or bench of its own. CI keeps its aim
       of about 20 minutes.
     - CI (``make ci-lp``)

Hold recovery of the compact strip
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - Curing the copy paths alone cannot reach +10 ps of hold. Run 74's
       worst end is ``h2_count[7]`` into histogram bank 1's
       ``wdata_in[7]`` (+8.8 ps), an SRAM pin behind a gated clock, where
       sign-off reads hold worse than the flow's extraction. Run 72, padded
       to 13.5 ps on the same database, signed off at +9.75 ps.
     - high
     - The hold report covers the SRAM inputs, the pixel input and the
       output ports beside the copy paths, with sign-off's gap for each
       class (up to 4.9 ps at the SRAM inputs read under 20 ps). The ECO
       pads the SRAM inputs behind gated clocks with 15 ps of hold
       uncertainty at their clock pins, 5 ps over the clock's.
     - ``make copy-paths`` on runs 72 and 74 (clock-01); the
       ``hold_slack_ns`` goal in signoff-13
   * - H2
     - The ECO's setup margin set back to 50 ps gives +55.17 ps at sign-off
       on this layout (run 73), under the setup target. The hold repair has
       no setup margin, and the loop's target does not reach the ECO,
       although hold padding on the SRAM write data once put 151 ps of
       delay cells on ``h2_count[0]``'s output.
     - high
     - Setup stays at 55 ps in the ECO, the hold repair keeps 50 ps of
       setup, and the count registers keep their loop target through the
       ECO's repairs. Run 72's loop at sign-off (+67.1 ps) is the baseline.
     - signoff-13's setup and the loop's own line; clock-01's table
       against runs 72 and 74
   * - H3
     - Delay under the 390 shadow gates makes every scan link into a
       delayed group launch early and capture late in the shift mode, and
       captures the command data later. A tree judged by the copy paths
       alone would move pads onto scan links and the command path.
     - high
     - Each tree is judged by every end under the ECO's margin and every
       hold cell after the global route's repair, by class and in both
       modes. The active side is cut (gate copies) and no shadow group is
       delayed, so the chains' restitch is unchanged.
     - clock-01's trial tables (``make hold-ends``, ``make
       hold-classes``); hold in the shift mode in signoff-13
   * - H4
     - CI would run the new layout's early sign-off in place of the compact
       strip's, though ``tone_engine_compact`` stays released, and push CI
       further past its 20-minute aim.
     - medium
     - CI keeps the compact strip's steps and adds the new layout's flow
       through placement, its floorplan and scan checks and its early run
       on the placed design beside them. The clock tree is left to ``make
       signoff COMPACT=b``. CI's time is recorded against the aim.
     - CI (``make ci-lp``); release-1.8
   * - H5
     - The area goal was described as run 74's 8,544.1 um2, which at most
       8,544 would fail, and nothing showed that the cure at 13.5 ps saves
       the area of run 72's extra hold cells and the clock cells it adds.
     - medium
     - The goal is 8,544 um2, just under run 74's 8,544.14 um2. The saving
       it needs is derived from run 72's classes and area (8,613.6 um2)
       with the new clock cells counted.
     - clock-01's derivation; the ``cell_area_um2`` goal in signoff-13

Power recovery of the compact strip
-----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The plan took every setup repair to work to 55 ps, but only the
       routed ECO does. Run 81 stood at +24.8 ps at global route before its
       ECO lifted it to +55.2 ps. A recovery at global route to that
       stage's margin would be sized back up by the ECO and show a saving
       that the final layout loses.
     - high
     - The recovery keeps the ECO's 55 ps of setup and the loop's target at
       whatever stage it runs, and is judged on the final layout only. It
       runs in the routed ECO after the setup repair.
     - ``make recovery-check`` on the final layout, with its bad case in
       ``make signoff-scripts-bad COMPACT=c``; the ``setup_slack_ns`` and
       ``logic_power_mw`` goals of ``make signoff COMPACT=c``
   * - L2
     - With the ECO's margins kept, nothing holds the pixel input over the
       locked hold goal. Sign-off reads +11.4 ps there on run 81, and the
       class's gap to the flow reaches 5.3 ps against the 3.5 ps that
       13.5 ps leaves over +10 ps. A new tree also moves the clock arrival
       that the port budgets count from (port skew 12.0 ps on run 74 and
       31.4 ps on run 81, bound 47.05 ps).
     - high
     - Every class with a measured gap over 3.5 ps takes the gap on top of
       the ECO's hold margin, the pixel input's registers as the gated
       SRAM inputs. Each tree is judged by port skew as well.
     - ``make hold-ends`` and ``make copy-paths`` by class with sign-off's
       gap; the ``hold_slack_ns`` goal and port skew of ``make signoff
       COMPACT=c``
   * - L3
     - A logic power goal of 14.25 mW was locked before the split of run
       81's power that should justify it.
     - high
     - The locked goal is at most 14.50 mW. The split derives the aim, no
       lower than 14.25 mW, and a missed aim is listed as open.
     - the split in power-02; the ``logic_power_mw`` goal of ``make
       signoff COMPACT=c``
   * - L4
     - The ``test_mode`` and ``scan_en`` trees are constant in both modes,
       so any size of their cells keeps the setup rule, and a script that
       swaps masters need not honour dont-touch. A setup repair once gave a
       ``test_mode`` buffer a delay cell's master, over the slew limit at
       sign-off.
     - medium
     - The recovery leaves out dont-touch cells and every cell with no
       timed arc in any of the four timing setups. Those trees' slew is
       checked with the constants lifted.
     - the recovery's excluded classes in the routed ECO's log (power-02);
       ``make constant-tree-slew`` with the constants lifted in ``make
       signoff COMPACT=c``, and its bad case (a delay cell in the
       ``scan_en`` tree) in ``make signoff-scripts-bad COMPACT=c``
   * - L5
     - The timer's estimate would stop or rank the trees wrongly. Four
       timing setups stopped run 65's recovery on a refusal of the timer.
       The flow loads
       SS and FF while sign-off measures at TT, the new tree's nets carry
       no activity, and default activities read 6.63 mW of clock power at
       global route on run 81 against sign-off's 4.37 mW.
     - medium
     - Power queries name the function-mode scene at one corner. Trees are
       compared on the free-running clock from the branches to the gates'
       clock pins, with the gated nets at the workload's enable rates. The
       split comes from sign-off's instance table, with the flow's gap on
       run 81 beside it.
     - the split and the trees' table in power-02

Respin of the 2:1 derivative
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Each macro's two gates were to hang on the branch where run 57's SRAM
       clock buffer stood. A gate's clock input is 5.75 fF against the
       buffer's 2.26 fF, and in run 63 that took a branch to 65.6 fF and
       81 ps of transition, the registers' spread to 60.8 ps and the layout
       to 2,822 hold cells. In the cluster a pair's macros stand 18.6 um
       apart on one channel, so a shared branch would see 23 fF instead of
       4.5 fF. On the histogram's net the count registers' own gate would
       slow.
     - high
     - Each macro keeps run 57's buffer, fed and placed as in run 57, with
       its two gates side by side beside it and behind it. The histogram
       banks' buffers hang on the net that feeds the count registers' gate.
     - ``make signoff-macro-clocks DERIVATIVE=2to1_b`` (each macro clock
       pin's transition and arrival against its registers at SS and FF);
       the loop's line (``make loop-slack``)
   * - R2
     - A CI step of the respin's own would end last, since every group of
       release 1.9's CI ended within 34 s of the last in its 24 min 22 s.
       Its early run on the synthesized netlist, with no chains yet, meets
       the sign-off command's fault on the two scan false paths.
     - medium
     - The respin's short bench runs in revision 3's step in place of
       revision 3's own, and the step synthesizes both netlists and runs
       the early sign-off on each. A 'tool:' row is added only if the
       fault occurs. CI takes no longer than release 1.9's.
     - CI from a clean clone
   * - R3
     - The white-box mutant table is chosen by source folder, and a folder
       that no table names takes revision 2's numbers. The respin's RTL
       matches no table, and the power-only mutants 901 to 903 would not be
       planted.
     - medium
     - The sign-off mutants run on the respin first. Its survivors, with
       901 to 903, get a table that its source folder selects. The bad case
       that plants nothing stays.
     - ``make white-box-mutants DERIVATIVE=2to1_b``; the sign-off command's
       mutants
   * - R4
     - The third layout's leaf trees cannot keep the register clock spread
       within run 81's 51.6 ps. Their 0.28 mW came from nets kept from the
       builder, at 92 ps of spread at global route and 101.2 ps at
       sign-off. The trials that let the builder balance them saved
       0.10 mW (run 88) or left 1,205 copy paths under the margin (run 90).
     - low
     - The trees below the branches are left to the builder, and the logic
       power budget carries their 0.22 mW.
     - the register clock spread and the logic power split in
       derivative-02
   * - R5
     - Only the pixel input's own registers were to take the measured gap.
       The frame tags behind ``s_axis_pix_tuser`` set run 89's worst hold,
       +10.7 ps, where the ECO had padded them at the clock's 10 ps only.
     - low
     - Every register whose D cone starts at a pixel input port takes the
       measured 5.3 ps on top of the clock's 10 ps (15.3 ps of hold
       uncertainty).
     - the hold-end report by class (``make hold-ends``); the
       ``hold_slack_ns`` goal
   * - R6
     - The area goal of 8,588 um2 holds by a few tens of um2 on the plan's
       estimates. Synthesis with ``eco/lp1`` adds about 43 um2 and the
       branches about 20 um2, and the cured copy paths save about 110 to
       130 um2.
     - low
     - The layout record derives the area from run 57's cell classes
       before the first layout.
     - the area derivation in derivative-02; the ``cell_area_um2`` goal
