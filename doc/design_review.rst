Lockhart-NLC design review
==========================

The plan was reviewed twice against the requirements by reviewers outside its
design, who worked concrete cases through it. Each fault that they showed is
below, with the fix that the specification took and the test or run that
covers it. Bench runs are those of the top-level testbench (see the
Lockhart-NLC verification note). Layout figures come from the routed levels
and their sign-off runs, recorded in runs/.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Full-scale samples wrap: the square of -32768 rounds to +32768, a large
       positive pair minus two negative estimates overflows, and 512 products
       of (-32768)^2 reach 2^39.
     - serious
     - Samples, terms and residuals are clamped to +-32767, terms and the
       corrected output saturate, so the largest sum is 549,722,259,968.
     - bench ``rails``
   * - R2
     - The deskew line sends stale or unknown words as valid after a reset or
       at power-up, and a DESKEW change repeats or drops samples silently.
     - serious
     - Valid bits travel in a reset shift register beside the line, a DESKEW
       write clears it, and the interface states which pairs are dropped.
     - bench ``deskew``, ``reset_traffic``; four-state reset simulation
   * - R3
     - The kit's SRAM models OR each write into the old word, and the 64x28
       has only a stub, so any stream through a line or a second capture is
       corrupted in simulation.
     - serious
     - Every SRAM wrapper has its own model with a plain write and a
       registered read; the kit's Verilog is in no file list.
     - bench ``deskew`` (over 32 cycles of distinct data), ``capture_discard``
       (two captures in a row), ``band_gaps`` (coefficient read-back)
   * - R4
     - A configuration beat or a valid gap inside a capture window puts a
       packet or a gap into a bank or shifts every later row.
     - serious
     - The attempt is discarded, counted in DISCARD_COUNT and started again.
     - bench ``capture_discard``
   * - R5
     - A range change during an update writes one range's gradient into
       another and commits a mixed set.
     - serious
     - The range is latched at START, a RANGE write before the first update
       write drops the update, and a load restarts on a range change.
     - bench ``range_update``
   * - R6
     - At TAPS = 3 a bank holds five ranges, so requests for ranges 5 to 7
       alias and run past word 63.
     - serious
     - A RANGE write of NRANGES or more, judged on the whole data value, is
       refused with BAD_VALUE.
     - bench ``range_update`` (RANGE 8 and 15 at the built TAPS = 2)
   * - R7
     - With little shared trunk between the two arms, derates on the long
       uncommon clock path inflate any derated skew figure.
     - serious
     - Skew is the spread of propagated arrivals without derates, at SS and
       FF; derates act in the checks, and inter-arm buses have pipeline
       registers.
     - flat clock report of release 1.0.1 (skew 35.1 ps at SS, 27.8 ps at
       FF, all 17 SRAM clock pins included) and flat setup and hold at SS
       and FF (all positive)
   * - R8
     - The adaptation SRAMs cannot stand in one column, and MY turns their
       pins to the die edge.
     - serious
     - Three columns of capture banks at the east side, in R0 so that their
       pins face west, with a 10 um pin channel west of each. The
       coefficient banks stand in the northwest corner in MY, which turns
       their pins east, towards the update and load logic.
     - floorplan check on the placed adaptation partition (nine macros,
       capture banks R0 with pins west, coefficient banks MY with pins
       east); its global route with no overflow, which the route gate
       enforces
   * - R9
     - The top's 2% drop share cannot hold over the SRAMs with bumps at
       40 um.
     - serious
     - Bumps at 30 um for each rail, denser M8 and M9 straps over the south
       arm.
     - sign-off ``ir`` of release 1.0.1: slice 0.73%, adaptation 0.76%,
       top 1.81% (limits 1%, 1% and 2%)
   * - R10
     - Outlines drawn at exactly the target utilization overflow it once
       scan, the tree, repair and hold buffers are in.
     - serious
     - Each outline is sized for the routed cells, with the measured areas
       at RTL freeze (the slice is 106.92 x 64.26 um, the adaptation
       partition 151.2 x 134.46 um).
     - utilization of each routed partition in release 1.0.1: slice 55.3%,
       adaptation 52.6%
   * - R11
     - The latency table missed the deskew line's write cycle.
     - minor
     - Corrected to 14 cycles beyond DESKEW.
     - bench ``workload`` (figure ``latency_beyond_deskew_cycles``, DESKEW 1
       and 31)
   * - R12
     - Reset takes effect after an unequal number of cycles at each level, so
       outputs stay valid and an answer can be lost after ``rst_n`` falls.
     - minor
     - Every level enters and leaves reset in the same cycle; the interface
       gives entry and exit cycles and the minimum length.
     - bench ``reset_traffic``, ``reset_random``; reset sweeps in CI
       (``make test-resets``: 461 minimum-length resets in every cycle of a
       load, a capture, a fold burst and seven packet kinds, from X and from
       random starts)
   * - R13
     - In shift mode every clock gate is open, and a flow that fixes
       ``scan_en`` leaves the shift paths without hold repair.
     - minor
     - The flow's own constraints leave ``scan_en`` free.
     - sign-off slack in the shift mode at FF at every level, with
       ``scan_en`` timed as data (passes); flat hold in shift at FF +9.1 ps
   * - R14
     - Two responders of different latency share one status stream, so a
       fast answer can overtake a slow one.
     - minor
     - Host accesses have the bank in the cycle that they reach it, so every
       answer comes in cycle p+8.
     - bench ``registers`` (packets in every cycle, answers in order)
   * - R15
     - An invalid input cycle still enters the filter history.
     - minor
     - An invalid cycle enters the line and the filters as zero samples.
     - bench ``band_gaps``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - With every level built to a 480 ps latency, the notch outputs would
       have about 66 ps for clock-to-output and wire, if the 400 ps output
       budget counted from the ``clk`` pin.
     - none
     - No fix. The case does not hold: the locked budgets count from the mean
       clock arrival at the port registers, so the tree's latency is not
       taken from them (Lockhart-NLC timing budgets, Reference of a port
       budget).
     - sign-off setup of the routed top with propagated clocks (+33.8 ps at
       SS, ports included)
   * - S2
     - ``band_in`` and ``resid_in`` could change about 480 ps before the
       capturing edge if their 0 ps minimum input delay counted from the pin.
     - none
     - No fix, for the same reason: the minimum delay counts from the mean
       arrival, and the slice's -40 ps budget covers the spread of its flops
       around the top's mean.
     - flat hold at FF (+9.1 ps worst, TNS 0) and the top's sign-off hold
       (+10.2 ps)
   * - S3
     - Host writes to the active range were never loaded, and after reset the
       banks held one set and the slices another, so the first update added
       its gradient to a set that had not been used.
     - serious
     - The banks are set to zero after every reset and range 0 is loaded and
       committed before any capture or coefficient access is accepted; a
       host write to the active range restarts the load.
     - bench ``band_gaps`` (host writes into the active range),
       ``reset_traffic`` (zero set and BUSY before the first commit)
   * - S4
     - A capture could begin while the slices still used the previous set.
       A continuous repeat began in the cycle after the commit, whose set
       reaches the multiply three cycles later, so the first four rows and
       their residuals were made with the old set. A RANGE write in the
       commit cycle was held, and the repeat then latched the new range while
       the slices kept the old range's set for the whole capture.
     - serious
     - The state stays in load for four cycles after every commit, and a
       capture or a START can begin only after that. A trigger in the commit
       cycle or the settle restarts the load, and the repeat follows the
       restarted load. Every load trigger during a sequence is held, so no
       commit takes effect inside a capture.
     - case check of every accepted capture against the set in use at each
       row's multiply (all runs); bench ``capture_discard``,
       ``range_update``, ``workload``
   * - S5
     - With the half-sample shift, a pair could pair a stale line sample with
       the first sample after a reset, and the samples dropped at the start
       and end of a run were not stated.
     - minor
     - No design change. An output pair is valid only when both source cycles
       were valid, and the line's valids are cleared by reset and by a DESKEW
       write. The specification now states which samples are dropped.
     - case check of every band's output valids and shifted samples against
       the input stream (all runs); bench ``deskew``

Review after the first full pass
--------------------------------

The first signed-off layouts and their documents were read against the
requirements once more. Row S6 changed the design, and rows F1 to F8 the
floorplan, the flow and the checks.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S6
     - A BAND_ENABLE write whose packet lands between a START and the
       residual window changes the estimates of rows that the capture keeps,
       so the update adds a gradient measured against two correction states.
     - serious
     - A write to any BAND_ENABLE register from r-10 to the last cycle of the
       attempt's residual window discards the attempt, which is counted and
       retried. DESKEW, RANGE, MU_SHIFT, RESID_DELAY and coefficient writes
       during a capture have their stated outcome in the interface note.
     - bench ``capture_enable`` (fails on the earlier RTL at cycle 458) and
       ``capture_config``; case check of one enable setting at every kept
       row's multiply
   * - F1
     - The flat timing reported unannotated drivers (107 then, 104 in release
       1.0.1) and judged none, so
       a missing extraction on a net between partitions would have gone
       unseen.
     - serious
     - Every unannotated driver is listed and must match a named class with
       a reason and have no load. Every partition pin net is compared with
       the top's and the partition's extraction. All unannotated drivers are
       unloaded full-adder outputs and unused read bits of the deskew lines.
     - ``make flat-timing`` (the listing and the pin nets at both corners);
       ``make test-flat`` (seven bad inputs)
   * - F2
     - ``scan_en`` was case-set in both sign-off modes, so its tree was never
       timed, and the flow's multicycle on it had no proof.
     - serious
     - The shift mode times ``scan_en`` as data from its port budget at
       every level. The scan shift simulation asserts that ``scan_en`` is
       steady for a whole 10 ns shift cycle on both sides of every capture
       edge, which is what the multicycle assumes.
     - sign-off slack in the shift mode at every level; ``LEVEL-scancheck``
       with a capture; ``test-scan-protocol`` (``scan_en`` on the capture
       edge fails)
   * - F3
     - The top's and the adaptation partition's scripts typed the slice
       pitch, the notch, the trunk's position and the SRAM sizes, so a new
       outline would have broken them silently.
     - serious
     - The top's die comes from the partitions' outlines, and every position
       is derived from the die, the core's rows and the partitions' and
       SRAMs' masters. The scripts stop when a partition, the notch or a
       channel is not where the floorplan puts it.
     - the new outlines built from a clean folder with no script edited for
       their sizes; floorplan stage messages FLW-9003 and FLW-9130 to 9137
   * - F4
     - The adaptation partition signed off with +0.2 ps of hold.
     - minor
     - The routed ECO repairs every end under 3 ps of hold up to 5 ps, at
       every level.
     - sign-off hold at FF of each level (table in the README)
   * - F5
     - The top's hold buffers stood at 7.2% of its cells against 8%. 443 of
       the 697 sat on the residual link's input registers, whose zero minimum
       input delay against the mean arrival, with the derates, asked for
       about 30 ps on every bit.
     - minor
     - The registers that capture a top input are clocked early, from taps
       of their own, inside the top's window. Aimed 25 ps early they landed
       below the window on the release 1.0.1 layouts, so they aim 18 ps
       early (462 ps).
     - the top's figures check (hold buffers)
   * - F6
     - The 18.7 um inner strip was 8 to 15% filled, so it was a plain channel
       over the 12 um limit, and the channel check skipped it by a drawn
       exemption.
     - serious
     - The exemption is gone and the inner channel is a plain channel,
       11.88 um wide since release 1.0.1 (10.8 um before).
     - the top's figures check (every gap judged by its rule)
   * - F7
     - The README cited check results that no record supported.
     - minor
     - ``make signoff`` runs the project's checks and writes their report
       lines to a record, which the README cites.
     - ``runs/checks.rst``; ``test-record``
   * - F8
     - The adaptation partition decoded ``cfg_in`` through logic, and its
       shortened 450 ps budget rested on a placement that nothing fixed.
     - minor
     - ``cfg_in`` and the window's valid and configuration qualifiers are
       registered at the port, the top forwards register access a cycle
       earlier so the interface timing is unchanged, and the budget is back
       to 700 ps. Since release 1.0.1 it follows the flat arrivals at the
       pins: 400 ps and 0 ps.
     - the adaptation partition's sign-off port budgets; bench
       ``registers``

Review of release 1.0 as an integrator reads it
-----------------------------------------------

Release 1.0 signed off at every level. Its hand-off was then read as a chip
team reads a block before accepting it, and rows H1 to H8 are the faults
that no sign-off check catches. Release 1.0.1 carries the fixes. Figures
come from the sign-off runs of release 1.0.1 and the project's checks of
the same build (see the release record in runs/).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - H1
     - The shipped SDCs source the sign-off command's SDC helper and pick
       their clock reference at run time. In the chip's flow the helper is
       missing, and in a flat chip run the reference would become a chip
       register, so the 550 ps and 400 ps budgets would move unseen.
     - serious
     - Each level, mode and corner ships a stand-alone SDC with the
       reference pin written in, chosen as sign-off chooses it, and the
       mean and pin arrivals in comments. The integration notes give the
       references.
     - ``make test-handoff-sdc``: every level, mode and corner timed from
       the hand-off folder alone agrees with sign-off's port slacks within
       1 ps; it fails on an SDC that sources a file outside the folder
   * - H2
     - The flat timing gave the SRAMs the top's 5% derate, although each
       partition gives its typical-only SRAMs 10%, so the acceptance run was
       kinder than the partitions' own.
     - serious
     - The flat session derates every SRAM by 10% and measures the factor
       on each instance's clock-to-output arc; the check fails unless all
       13 carry it.
     - ``make flat-timing`` (13 of 13 derated in all four runs);
       ``make test-flat`` (a run without the derate fails)
   * - H3
     - The deskew lines' ``wclk`` pins, 4 of the 17 SRAM clock pins, were
       missing from the flat clock and budget reports, because the write
       clock has no clocked output arc.
     - serious
     - The SRAM clock pins are taken by name from the masters' Liberty
       clock pins, and both reports fail when the count differs from the
       masters' or from 17.
     - ``make flat-clock`` and ``make budgets``; ``make test-flat`` and
       ``make test-budgets`` (a lost pin fails)
   * - H4
     - The routed ECO started below 0 ps of setup, while sign-off's
       extraction read up to 2.8 ps worse, so the slice signed off at
       +1.4 ps on ``coef_in``. The adaptation partition signed off at
       +3.7 ps of hold on ``basis_in``. Both were set by blanket input
       budgets that the flat design never used.
     - serious
     - The partitions' input budgets follow the flat arrivals at their pins,
       with margin, and the budget report checks every instance's pins
       against them. The ECO floors stand above the measured gaps (12 ps of
       setup at both partitions, 5 and 8 ps of hold at the adaptation
       partition), with the figures beside them in the flow settings.
     - sign-off setup at SS and hold at FF: slice +22.8 / +8.4 ps,
       adaptation +25.5 / +9.9 ps, top +55.0 / +6.0 ps, each above its
       gap; the budget report's flat input rows; the worst-path excerpts
       in runs/
   * - H5
     - The top's global route ended 2,031 tracks over its adjusted capacity
       in the inner channel by the coefficient pins, and detailed routing
       started anyway, because the route gate checked only timing.
     - serious
     - Bands 2 and 3 enter the adaptation partition on its north edge and
       bands 0 and 1 on its west edge in band order, and the inner channel
       is 11.88 um. The adaptation partition's placement aims at 90% of
       routing capacity. The route gate stops on any overflow.
     - global route of every level with no overflow (the top's tightest
       area at 89%); the gate stops the release 1.0 databases of the top
       (2,031 tracks) and the adaptation partition (1 track)
   * - H6
     - The top declared all 256 ``basis_out_data`` bits static on a reason
       that holds for eight, and a static entry is not checked.
     - minor
     - The entry names bits 15 and 31 of each slice and their registers.
     - sign-off ``crossings`` at the top
   * - H7
     - The integration notes gave no measured figure, the budget and
       floorplan notes the old ``cfg_in`` budget, five review rows the
       earlier layouts, and the README a ``scan_en`` figure that was the
       ``rst_n`` bound's path.
     - minor
     - The integration notes include a table written from the release's
       reports (``make release-figures``), the notes give the current
       budgets, and the rows and the README cite the release.
     - the release record and the README
   * - H8
     - The top's M7 straps were placed from where the drop analysis draws
       the slices' current, so the top's share might rest on that model.
     - minor
     - The integration notes state the current model. With the M7 straps
       moved by half their pitch (2.7 um) the top's worst drop is 1.73%,
       and moved by a quarter (1.35 um) 1.84%, against 1.81% as placed, so
       the grid does not rest on the placement.
     - sign-off ``ir`` (with ``levels`` and ``power``) on top layouts built
       with ``TOP_M7_SHIFT`` of 2.7 and 1.35 um

Release 1.1
-----------

Release 1.1 is a late functional change to a closed block. Rows C1 to C3
cover the change itself and the ECO that put it into release 1.0.1's routed
top, each with the test or run that covers it. Figures come from the
release 1.1 run recorded in runs/.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - C1
     - Firmware cannot tell when a band's corrected output clips, since the
       top saturates each corrected sample silently.
     - moderate
     - ``CLIP_COUNT[b]`` at 0x030 + b counts the cycles in which band b's
       valid pair had a sample clamped, wraps, is not cleared by a read and
       answers a write with READ_ONLY. The specification, interface and
       sequence-timing notes give the rules, and the RTL freeze moved with
       them.
     - bench ``rails`` (clip section); ``make test-clip-1.0.1``, which fails
       on release 1.0.1's RTL at cycle 2258 and passes on 1.1; sign-off
       ``mutants`` at the top with both mutants in the new logic caught
   * - C2
     - Laying the top out again for a small change can move every path and
       every clock arrival of a signed-off block, and the partitions would
       be signed off again for nothing.
     - serious
     - The top is release 1.0.1's routed database with a functional patch:
       new cells in free sites with every start cell locked, new registers
       on existing clock leaves, incremental routes. Each partition is
       release 1.0.1's, built from that release's commit and held to its
       digests.
     - superseded by K2 and K3: sign-off ``frozen`` in the ECO's own
       configuration; sign-off ``equiv`` and ``rtl`` there
   * - C3
     - New sinks on a clock leaf slow its edge, delay its other registers
       and, on the leaf of the register that the port budgets refer to,
       move every port budget. The first ECO runs showed a 70 ps clock edge
       at TT, a scan hop 1.6 ps closer to its hold limit and port slacks
       12 ps lower.
     - serious
     - A new register hangs only on a leaf with a sink within 20 um, whose
       registers hold by 15 ps or more, that is not the reference leaf, and
       whose edge stays within 50 ps at SS on estimates. The ECO stops if an
       extracted edge passes 55 ps.
     - superseded by K4; sign-off ``clocks`` and ``slack`` in the ECO's
       configuration; flat timing and clock reports; the budget report's
       top-flop window

Release 1.1.1
-------------

Release 1.1 was read as an integrator reads a release. Rows K1 to K5 are
the faults found, K1 to K3 serious, each with the test or run that covers
it now. Figures come from the release 1.1.1 run recorded in runs/.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - K1
     - The 109 registers that release 1.1 added are plain flops on no scan
       chain, so stuck-at faults in the clip counters and the answer logic
       that they feed cannot be tested. The scan check passed, since it
       checked only the chains that it traced.
     - serious
     - The ECO makes every new register a scan flop and puts it into the
       top's chain (20 to 23) of its nearest chain flop, just ahead of it,
       with the scan ports and their order kept. Hold on the new hops is
       repaired at FF with the rest. The scan check counts every register
       of every final netlist and fails on one that is on no chain and not
       listed with a reason.
     - ``make lockhart_nlc_eco-scancheck`` (shift and capture through all
       24 chains at their traced lengths); the check fails on release 1.1's
       top netlist with 109 registers off the chains; ``test-checks`` cases
       ``scan_unchained`` and ``unchained_stale``
   * - K2
     - The ECO was not in the required form: the tree held release 1.1's
       RTL, bench and cases with the change applied only in reverse,
       release 1.0.1 was rebuilt from git history, the level configurations
       carried ``[frozen]`` instead of an ECO configuration, and the start
       DEFs gained a comment line to get past sign-off's refusal of a start
       equal to its final layout.
     - serious
     - The tree holds release 1.0.1 and ``make`` rebuilds it, held to the
       committed digests of the 1.0.1 release build. The clip counters'
       RTL, bench, model and case changes are patches in ``eco/`` that make
       applies to a copy under the build folder. The ECO synthesizes the
       copy, patches the frozen top and has its own configuration
       (``lockhart_nlc-eco``) with the top's locked limits, ``[frozen]`` on
       the frozen top and its own goals. The level configurations carry no
       ``[frozen]``.
     - ``make frozen-digests``; sign-off of ``lockhart_nlc-eco`` with
       ``frozen`` and ``goals``; the release run from a shallow clone; CI's
       function checks of the ECO's configuration; ``make test-clip``, which
       fails on the frozen RTL and passes on the patched copy
   * - K3
     - The ECO log's figures were recomputed from the start and final DEFs,
       a copy of sign-off's frozen check, and a test compared the two, so
       the agreement was circular. The log counted 675 nets routed where
       sign-off counted 716 rerouted, and nothing named the 41 others.
     - serious
     - The copy and its test are removed. The ECO log lists what its own
       steps did by name: cells added and removed, cells moved or resized
       (none), nets routed, and nets that detailed routing took up beside
       them, found by comparing each wire before and after routing. The
       extracted slack of every rerouted start net is compared with the
       start's.
     - the ECO log (``make lockhart_nlc_eco-log``, in the hand-off as
       ``reports/eco.txt``); ``make lockhart_nlc_eco-net-slack`` and its
       bad-input test ``make test-eco-net-slack``; the floorplan note's
       table of sign-off's figures beside the log's
   * - K4
     - The leaf rules had been loosened to fit (36 to 44 sinks, 8 to 16 new
       sinks a leaf), one leaf took 13 new sinks, the worst clock edge went
       from 38.1 to 51.3 ps at SS, and window and edge were read at SS
       only.
     - moderate
     - No start leaf takes a new sink. The new registers hang on new leaf
       buffers (``eco_clock_leaf_*``, named under ``[frozen]`` except with
       the reason), each driven from the parent of a start leaf that
       arrives in the window at SS and FF, with at most 16 registers. The
       ECO stops unless every register arrives in the window at SS and FF,
       every touched leaf's edge stays within the start tree's worst at
       both corners, and the new leaves' registers hold by the floor at FF.
     - the ECO's clock checks after routing (in its log); sign-off
       ``clocks``, ``slack`` and ``frozen`` in the ECO's configuration
   * - K5
     - Documents disagreed with the release: the floorplan note's open items
       gave old utilizations, channels and drop, the pending list and the
       README gave two adaptation cell counts, the checks record miscounted
       a test's bad inputs, and the CI time and a clock edge stood without
       an excerpt.
     - minor
     - Figures are generated from the reports or name the report they come
       from, and the stale text is corrected.
     - the checks record and release figures written by make; review of
       the changed notes against the release 1.1.1 reports

Release 1.2
-----------

Release 1.1.1 was read as an integrator reads a release. Rows L1 to L5 are
the faults found. Release 1.2 is a new implementation of every level at
release 1.1.1's function, with power measures at the workload (Lockhart-NLC
power note). Its RTL and clock tree changes were read by a reviewer outside
them before they landed, and rows P1 to P4 are that reviewer's findings.
Figures come from the release 1.2 run recorded in runs/.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - L1
     - The ECO hung two new leaf buffers on the early input taps, which the
       clock plan clocks early for the residual link's port hold, and
       checked hold at its new leaves only. The residual link's port hold at
       FF fell from +12.4 to +10.1 ps, and nothing logged it.
     - moderate
     - The top is built from its RTL again, and its input taps carry only
       the 130 residual link input registers. The top's port setup and hold
       margins at SS and FF are tabulated against release 1.1.1's.
     - ``make port-margins`` (budgets note, Port margins and clock
       references); flat timing at FF
   * - L2
     - The ECO's setup goal was met by moving the new leaves' clock aim run
       by run, and the worst path was a port path whose slack moved only
       because the port budgets' reference moved.
     - moderate
     - No setting is tuned run by run until a goal passes. The mean clock
       arrival that each level's port budgets count from is recorded for
       every run, so a shift shows.
     - ``make port-margins``, reference table; README and budgets note
   * - L3
     - ``make handoff`` at the release commit failed its own constraint test
       (4 of 25 cases). The test was corrected later and rerun alone,
       without an excerpt, and the record gave two counts.
     - moderate
     - A release run includes ``make handoff`` at the release commit, with
       its excerpt. Release 1.1.1's record and the README say that its
       hand-off passes only with commit f806ed6.
     - the release 1.2 run record and its hand-off excerpt
   * - L4
     - The slices' ``scan_en`` shift budget was raised to 1500 ps in the
       sign-off constraints only, fitted to what the top delivered, while
       the layout kept 700 ps and the top's flow never bounded its tree.
     - moderate
     - The budget is derived once in the budgets note and set once, in the
       slices' budget file that the flow and sign-off both read. The top's
       flow bounds its scan enable tree to the slices' pins at 1980 ps and
       the adaptation partition's at 1180 ps, and times ``basis_in`` and
       every ``rst_n`` against their budgets rather than the views.
     - the budget report's shift rows; the top's flow timing of
       ``u_slice*/scan_en``
   * - L5
     - The ECO's global-route overflow check became a log line after it
       failed, while the README listed the target as none.
     - moderate
     - The route gate fails on any overflow at every level. It now reads the
       overflow left after the repairs' incremental routes, where before it
       read the first route's report. Release 1.1.1's overflow is listed as
       a miss in its record.
     - the route gate of every level's flow (``5_1_grt_overflow.txt``)
   * - P1
     - The first form of the gated SRAM taps moved a gate onto a net higher
       in the tree by the SRAM pin's latency alone. Its wire slowed every
       other sink below that net (two leaves of flops 20 ps later, the
       partition's latest sink 10 ps later, 3,747 hold buffers).
     - serious
     - Each gate now has a leaf buffer of its own beside the driver of the
       chosen net, so that net takes one buffer input and the other sinks
       keep their latency.
     - the tree's log (FLW-0918) and the partition sink and SRAM rows of
       the budget report
   * - P2
     - The same step chose the gates one at a time against a mean taken
       before any move, so a later gate on the same net moved an earlier
       one and the logged figures went stale.
     - minor
     - With a buffer beside the driver, a later choice adds one buffer
       input to a net and moves earlier macros by a fraction of a
       picosecond. The final figures are the budget report's, not the log's.
     - the budget report's SRAM clock pin rows
   * - P3
     - The floorplan note gave every SRAM a buffer leaf, the clock plan gave
       2 and 9 clock gates, and the specification gave no reason for the
       RTL change.
     - minor
     - The notes give the gated macro leaves, 11 and 18 gates, and the
       power report as the reason, with the RTL frozen at 820d8b6.
     - the changed notes
   * - P4
     - Slice mutant 27 survives: the active set's reset held off. The
       active set's gate is open in reset and the shadow words clear on the
       first reset edge, so the active set is zero from the second.
     - minor
     - Listed with this analysis. The specification's minimum reset of
       three cycles hides it, and a shorter reset would break the
       specification.
     - sign-off ``mutants`` (slice), the verification notes' survivors

Release 1.3
-----------

Release 1.2 was read as an integrator reads a release. Rows M1 to M5 and N1
to N4 are the faults found. Release 1.3 is the 1.1 GHz speed grade, a new
implementation of every level at release 1.2's function and cycle timing,
and it carries the fixes.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - M1
     - The route gate read only the last incremental route's congestion
       report and took a missing file for no overflow, and every layer's
       global routing reserve was 0, with no headroom for pin access or a
       later ECO.
     - serious
     - The global route hook counts the overflow itself from the
       capacity and usage that the router leaves in the database after its
       last route, and the gate fails on a missing, foreign or unreadable
       figure. Each layer's reserve is derived in the floorplan note (local
       wiring measured on the detailed routes plus 5% for an ECO), and
       every level routes at it without overflow.
     - ``make test-route-gate`` (14 cases in release 1.3, 17 from release
       1.4, in CI); the route gate of every level's flow
   * - M2
     - The release 1.2 record gave 22 of 22 project checks, 29, 29 and 30
       sign-off checks, an SRAM split of 45 and 45.7 mW, slice setup of
       +14.3 ps and the partition's whole drop as the SRAM gates' saving,
       and called the top's mutant survivors analysed.
     - moderate
     - Each figure is taken from the generated record that it names: 18 of
       18, 30, 30 and 31, 45.0 plus 47.5 mW, +14.2 ps, 15.32 mW within
       15.46 mW. Survivor 23 is analysed in the verification notes.
     - release 1.2's corrected record and README entry
   * - M3
     - Slice setup fell from +22.8 to +14.2 ps and the slice's SLVT share
       rose from 10.4 to 15.3% with no cause given.
     - moderate
     - Release 1.2's record has the comparison: the loss is one step of
       hold padding on two port paths, with the blanket -40 ps minimum
       budgets behind it, and the SLVT went into the multiply behind the
       gated active set. Release 1.3 derives those minimum budgets from the
       flat arrivals.
     - release 1.2's record (Margins against release 1.1.1); the speed
       grade's path table
   * - M4
     - The top's flow bounded the partitions' ``rst_n`` and ``basis_in``
       from a fixed 480 ps arrival, while the budget report counts from
       each instance's own mean, so a layout could pass the flow and fail
       the report.
     - moderate
     - Each bound counts from the instance's own mean: its ``clk`` pin's
       arrival after the tree plus the mean that the partition's view
       session writes. ``scan_en`` is bounded the same way.
     - the top's flow (``5_1_grt.sdc``); the budget report
   * - M5
     - The README's power row did not say that 15.3 of the 18.73 mW saved
       rests on the stand-in SRAMs charging clock energy on every edge.
     - moderate
     - The power row and the power note give the bound: with the clock
       energy charged only when enabled, release 1.1.1 would draw
       142.75 mW and release 1.2 139.33 mW.
     - release 1.2's corrected README entry and power note
   * - N1
     - The top's ``scan_en`` allowance was release 1.1.1's measured
       arrival rounded up.
     - minor
     - The budgets note derives it from the shift cycle: 2,500 ps and
       +40 ps at every partition's pin.
     - the budget report's shift rows
   * - N2
     - Each slice's ``scan_en`` input carried two hold buffers.
     - minor
     - They answered the blanket -40 ps minimum budget alone. The budget
       is now +40 ps, which the flat design meets with margin.
     - the slice's layout; the budget report
   * - N3
     - The SS leakage report read the sign-off command's own library list.
     - minor
     - It reads the kit's SS Liberty files from the project's settings
       and fails on a missing one.
     - ``make test-power``
   * - N4
     - The power breakdown script was 1,122 lines and runs/signoff.csv kept
       the retired ECO configuration's rows.
     - minor
     - The script keeps what the power note uses (1,029 lines, its tables
       unchanged byte for byte), and the rows are gone.
     - ``make test-power``; the run table

The speed grade's constraint and flow changes had an independent review
before they landed, and rows S1 to S13 are its findings. The RTL is
release 1.2's, frozen at 820d8b6, and no RTL change was made.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - The functional-mode false path from ``scan_in`` also sat in the
       partitions' view constraints, so the views lost their setup checks
       on ``scan_in``, and the top's shift mode and the chip could not time
       the chain hops into the partitions (two hops reached slices 2 and 3
       at 729.9 and 840.2 ps against 700 ps).
     - serious
     - The views keep the setup checks, and the top's flow bounds every
       partition's ``scan_in`` by its budgets from the instance's own mean.
     - the budget report's shift rows; the top's shift sign-off
   * - S2
     - The adaptation partition's ``*`` port entry kept a 0.01 ns minimum,
       so the +40 ps ``scan_en`` minimum failed sign-off's sdc check and the
       budget report held that pin to +10 ps.
     - serious
     - ``*`` is the loosest pair again, [0.04, 0.4] ns; every input has a
       named entry of its own.
     - adaptation sign-off ``sdc``; the budget report's ``scan_en`` row
   * - S3
     - The slice missed its 20.0 mW goal (20.036 mW), and the power
       recovery added for it changed no cell.
     - serious
     - The recovery is gone. The slice's routed ECO gives logic cells with
       40 ps of setup slack the next slower flavour where that slack
       stays: 19.83 mW.
     - slice sign-off ``power`` and ``goals``; the ECO's FLW-0934 line
   * - S4
     - A capture bank's SRAM clock pin sat at 167.2 ps, under the window,
       and the tap trim that answers it could pick a weak cell on a long
       wire.
     - moderate
     - The tap takes a ``BUFx12`` or ``BUFx8`` flavour only; sign-off's
       clock slew check judges the result.
     - the budget report's SRAM rows; sign-off ``clocks``
   * - S5
     - With the premises in the scan trace, the planted SE fault failed at
       the trace, and the shift simulation's own check was no longer seen
       to fail.
     - moderate
     - A planted flop without a clock traces whole and must fail in the
       shift simulation.
     - ``make test-checks`` (``scan_noclock``)
   * - S6
     - The change set under review left out its new files.
     - moderate
     - Every file is committed with the change.
     - a clean clone's CI run
   * - S7
     - The planted ``scan_in`` case's comment named a flop where the sed
       hits a logic gate, no planted case inverts an SE path, and the
       trace accepts any lower-case black box pin named ``scan_in``.
     - minor
     - The comment is corrected. The inverted-SE case and a tighter
       black-box rule are not added and stay listed here.
     - ``make test-checks``
   * - S8
     - The false path's comments cited a checks note section that did not
       exist, and the note did not give the premises.
     - minor
     - The Scan check section gives both premises, and the comments cite
       it.
     - the changed notes
   * - S9
     - The budgets note said the flows repair the band and scan inputs
       10 ps above their budgets and gave the adaptation ``scan_in``
       maximum as 600 ps, against the constraints.
     - minor
     - The note follows the constraints: ``band_in`` 5 ps above its
       budget in the slice, ``scan_in`` at 700 ps.
     - the changed note
   * - S10
     - The clock plan still gave the old ``scan_en`` budgets, ten 1 ns
       cycles and the old estimate gap.
     - minor
     - The clock plan follows the speed grade.
     - the changed note
   * - S11
     - The top's partition bounds are set once after the tree, from
       placement estimates, and differ from the budget report's instance
       means by -3.0 to +1.3 ps.
     - minor
     - Listed. The budget report judges every pin on the routed layouts,
       and the release run passes it.
     - the budget report
   * - S12
     - The overflow count rounds each gcell's excess, so an excess under
       half a track counts as none, and the gate's test uses a stub grid
       only.
     - minor
     - Listed in release 1.3. From release 1.4 any excess counts as at
       least one track, and the gate fails a layer line with fewer tracks
       than gcells over.
     - ``make test-route-gate`` (a gcell 0.3 of a track over);
       ``tools/logs/global_route_overflow.txt``
   * - S13
     - The placed-views rule wrote the ``.clock`` files without naming
       them as outputs.
     - minor
     - They are named.
     - the top's placed-views build

Release 1.4
-----------

Release 1.3 was read as an integrator reads a release. Rows T1 to T5 are
the faults found, and the lesser notes follow them. Release 1.4 adds spare
cells at every level and a metal revision field to the top's ``ID``, at
release 1.3's function and clock, and carries the fixes.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - T1
     - The speed grade's table of fixes credited single fixes with the
       gains of several trials and gave figures found in no run (band
       inputs +15.0 / +7.0 ps against the release's +15.8 / +6.4 ps, SRAM
       pins 178.8 to 202.7 ps), the swapped cells were 6,186, 6,188 and
       6,191 in three files, the README read "latency beyond DE38.9 ps",
       the flat excerpt stopped at the accounted drivers, the generated
       records held the release machine's paths and the path class table
       left out the adaptation partition's other class.
     - moderate
     - Each gain is given from named trials and layouts, or marked joint;
       figures come from the reports named beside them (6,191 swaps); the
       README text is repaired (a placeholder replacement in 799159b had
       hit DESKEW); the excerpts are whole, with the rise of unannotated
       drivers from 129 to 190 explained; records give paths relative to
       the build; every class is in the table.
     - the release 1.3 record, budgets note and README as corrected
   * - T2
     - ``ECO_VT_KEEP_PS`` = 40 was set after the slice missed its power
       goal, with nothing deriving it.
     - moderate
     - The kept slack is the routed ECO's own setup floor (12 ps), which
       covers the measured gaps to sign-off and to flat timing. The swap
       step also undoes swaps on the worst path until it keeps that slack,
       since the slack read cell by cell during the swaps came out 0.9 ps
       higher than the whole design read afterwards. The slice's power and
       setup at 8, 12 and 16 ps are in the power note.
     - the power note (Flavour by slack); the slice's sign-off power and
       setup in release 1.4
   * - T3
     - ``CLOCK_LATENCY_ESTIMATE_GAP`` of 7 and 15 ps came from a trial that
       could not measure a gap behind the tap cell, and the root and tap
       trims followed single misses.
     - moderate
     - The gaps are measured on two layouts built behind the tap cell
       (release 1.3 and release 1.4's first build), named in the clock
       plan, and the aims are their mean. A third layout's gap is recorded
       and moves no aim.
     - the clock plan; the budget report of release 1.4
   * - T4
     - Trials 2 to 8 had no row in the run table, and the reserves rested
       on runs A and B, which named no commit and lowered the route gate.
     - moderate
     - Every layout that decided release 1.3 has a row with its commit;
       the local wiring share is measured again on the release layouts,
       which confirms every reserve but the adaptation partition's M4 and
       M5, set to the rule's 12% and 9% in release 1.4.
     - the run table; the floorplan note (Reserve of each layer)
   * - T5
     - The router was named outside tools/ in the slice's flow settings,
       the power note and the release record.
     - minor
     - These speak of the router's power recovery and point to
       tools/README.rst.
     - this table's review of release 1.4
   * - T6
     - Lesser: the overflow count rounded each gcell's excess (S12), and
       the slice repairs ``band_in`` hold 5 ps above its budget, which
       leaves +6.4 ps at sign-off, its worst hold.
     - minor
     - Any excess counts as a track (row S12). The hold margin is kept:
       the budget report's flat margin on those pins rests on it.
     - ``make test-route-gate``; the slice's sign-off hold

The RTL change of release 1.4, the metal revision field, was read before
it landed by a reviewer who had no part in it. Rows V1 to V3 are its
findings.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - V1
     - The floorplan's tie repair replaced both revision cells of every
       bit by new tie cells at each load, and dead logic removal took the
       unused one, so the layout kept no tie-high cell to flip a bit to,
       and the spare step found no pair without failing (reproduced on a
       small netlist of the same structure).
     - serious
     - A hook ahead of the floorplan keeps both cells of each bit and
       their nets; the spare step fails unless it finds the four pairs,
       and the flow fails unless each pair stands side by side in one row
       after detailed placement.
     - the top's layout; ``make lockhart_nlc-spares`` (revision pairs)
   * - V2
     - The timer takes the tie outputs as constants, so the AND-OR arcs
       that a flipped bit would open (``ID`` select to
       ``response_word[27:24]``) are never timed in release 1.4.
     - minor
     - Listed. Release 1.4.1 flips bit 0, and its sign-off times that
       path; the select also drives the other ``ID`` bits, whose paths are
       timed.
     - release 1.4.1's sign-off slack
   * - V3
     - The documents cited a floorplan section that did not exist, the
       clip counter section still said that every count wraps, and nothing
       said against which RTL a revision 1 layout is proved.
     - minor
     - The floorplan note has its Spare cells section, the interface note
       gives the counter's behaviour at each revision, and the
       specification says that a metal change states its RTL as a patch.
     - the changed notes

The metal-only ECO of release 1.4.1 was read by a reviewer who had no part
in it, on its first and second form. Rows W1 to W4 are the findings.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - W1
     - The first form moved every load of the clip flag's QN net but the
       SI pins on it, and in every band the next scan flop's SI hung on a
       buffer of that net, so the chains broke after ``clip_flag[b]``
       (245 top registers on no chain); the equivalence check, run with
       ``scan_en`` at 0, could not see it.
     - serious
     - The second form gates the flag's D pin and moves no load of its QN.
       The scan check of the patched top requires its chains to equal the
       tree's top's.
     - ``make lockhart_nlc_eco-scancheck`` (chains equal to release 1.4's)
   * - W2
     - The first form's gate entered the head of the counter's carry chain
       and missed setup by 259.5 ps at SS.
     - serious
     - The second form adds one OA21 to the clamp path (band 1 at +68 ps
       before it); the counter's logic is untouched.
     - the ECO configuration's sign-off slack; flat timing of the patched
       top
   * - W3
     - The held nets were turned into special wiring without their
       non-default rule, so new wires ran 24 nm from clock wires that ask
       for 48 nm, which sign-off does not judge.
     - minor
     - The clock nets' paths on M2 to M4 become routing blockages grown by
       the rule's extra spacing, and the router keeps clear of them.
     - the ECO's routing log (violations on routed nets)
   * - W4
     - The clip test checks the first two mismatches on release 1.4 (the
       ``ID`` answer and rails' own wrap), and the bench prints only the
       first 20, so the new part, where band 2 holds while the others
       count, is never seen to fail.
     - moderate
     - The same fault as row U1, and the same fix.
     - ``make test-clip-saturate`` with its planted copy (row U1)

Review of releases 1.4 and 1.4.1
--------------------------------

Releases 1.4 and 1.4.1 were read as an integrator reads a release, and
their records against the builds and logs of their release runs. U1 and U4
are faults in what proves the ECO and in the margin kept for the next one,
and the other rows are faults in the record.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - U1
     - The clip test was never seen to fail on the second part of the
       patched ``rails`` case, and only that part needs the saturation's
       look-ahead term (``|| clip_flag[band]``), because only there does a
       clamped pair arrive while the count is 0xFFFE and the flag is set.
       The first part pauses every band for four pairs after the pair that
       makes 0xFFFF, so an RTL patch without the term passes it. The test
       read only the first two mismatches on release 1.4, and the bench
       prints 20, all of them in the first part.
     - moderate
     - The test applies a planted copy of the RTL patch without the
       look-ahead term to its own copy of the RTL and requires the
       patched bench to fail on it, first inside band 2's clamps past
       0xFFFF. It takes those cycles from the case file and prints the
       failing cycle. The tree's RTL must fail inside them as well, in a
       run that prints every mismatch.
     - ``make test-clip-saturate`` (planted copy first fails in cycle
       134255, within cycles 134248 to 134555), seen to fail with the
       ECO's own RTL patch planted
   * - U2
     - The sign-off excerpts were tails of release 1.4.1's logs, cut by
       hand and kept under level names, and release 1.4 had none. The
       frozen figures (0 cells added, removed, moved or resized, 113 nets
       rerouted, frozen 17 of 17) rested on the working build's run, which
       only a commit message reports.
     - moderate
     - Every sign-off of both release runs is kept whole, byte for byte,
       as ``runs/excerpts/release_VERSION_signoff_LEVEL.txt``, and the
       tails are gone. The frozen figures are quoted from the ECO
       configuration's sign-off report of the release 1.4.1 run, check
       ``frozen``, in the README, both records and the ECO note.
       ``runs/signoff.csv`` holds only the figures that sign-off records
       with ``--record``, and the frozen figures are not among them.
     - the release records and their excerpts
   * - U3
     - The README's targets gave release 1.4's figures alone, though the
       hand-off carries release 1.4.1's patched top. The flat, budget and
       sign-off excerpts were release 1.4.1's alone, so release 1.4 kept
       none of its own, and its checks record came from a tree with 14
       tracked files changed.
     - moderate
     - The targets table gives both releases side by side, each from its
       own run. Release 1.4's excerpts are kept as
       ``runs/excerpts/release_1.4_*``, taken from its release build. Its
       checks record (``runs/checks_release_1.4.rst``) is written again by
       ``make checks-record`` at f4facae on a clean tree from the release
       run's own logs, and release 1.4.1's is kept as
       ``runs/checks_release_1.4.1.rst``.
     - the README's targets table; the two checks records
   * - U4
     - The slice's flavour swaps keep 12 ps of setup at SS, which covers
       the tool gaps alone. A metal fix costs 46.9 to 64.2 ps on the clip
       paths of release 1.4.1 and 109.8 ps with an OA21x2 at the spares'
       45 um reach, so a swapped path has no room for one, and the
       floorplan note gave a 45 um wire 10 ps.
     - moderate
     - The cost is measured on the ECO and on the slice, and the kept
       slack derived as 2.8 + 9.0 + 109.8 ps, 122 ps for the next new
       implementation of the slice. The released slice keeps 12 ps. At
       122 ps the slice drew 20.09 mW against its 20.0 mW goal, which is
       left open.
     - the floorplan note (Margin for a metal fix); the routed ECO at
       122 ps with sign-off timing and power (power note, Kept slack for
       a metal fix); ``make metal-fix-slice``, ``make metal-fix-clip``,
       ``make metal-fix-margins`` and ``make test-metal-fix``
   * - U5
     - The placed slice's utilization bound was raised to 57% with no
       report named for the 56.2% placed and 57.0% routed figures.
     - minor
     - The comment at the bound names both figures and their reports
       (detailed placement log and sign-off ``placement``) of the release
       1.4 run. The bound is unchanged.
     - the README's release table; CI on 4f591db, where the release 1.5
       run builds releases 1.4 and 1.4.1 equal to their digests
   * - U6
     - Lesser: the checks note gave the spare reach as 40 um, the README
       gave the adaptation partition's M4 and M5 reserves as 13 and 10%
       and the slice's worst band inputs as ``band_in_data[21]`` and
       ``[18]``, the
       first ECO form's miss read 258.9, 259.5 and 260 ps, the interface
       note gave ``ID``'s reset value at revision 0 only, and the spare
       step's comment had a spliced line. The new ECO scripts open with a
       summary of their steps.
     - minor
     - The reach is 45 um, the reserves 12 and 9% as the partition's
       settings, and the band inputs ``band_in_data[30]`` (setup) and
       ``[23]`` (hold) as the slice's sign-off reports of release 1.4 give
       them. The miss is 259.5 ps as the run record gives it, and no kept
       log holds it. ``ID`` resets to 0x4C4E00 + TAPS at revision 0 and
       0x14C4E00 + TAPS at revision 1. The comment is mended. The ECO
       scripts open with section labels, and the gate form stands at the
       step it describes, with the miss as 259.5 ps.
     - the changed notes and README; the release 1.4.1 record

Slot derivative floorplan (release 1.5)
---------------------------------------

The slot floorplan note was read after the first floorplan step and before
the first placement, against the
partitions' abstracts and views, the top's constraints and the slot's flow
scripts, and its sizes and counts were worked again.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - X1
     - The slot's own checks (spares, hold buffers, scan chains, bump list,
       outline) had no rule that make could reach, and the flat timing and
       budget report wrote only into the L top's folders, so a run on the
       slot would have replaced the release's reports. The slot's views had
       no target and no committed copy for ``[[rebuilt]]``.
     - serious
     - The slot's checks are included, the flat runs, budget report, check
       record and hand-off take the slot as release top into folders of
       their own (``build/lockhart_nlc_slot/flat`` and ``budgets``,
       ``runs/checks_slot.rst``, ``build/handoff_slot``), and the slot's
       views are written and committed with the others.
     - ``make lockhart_nlc_slot-signoff-scripts``; ``make handoff-slot``;
       sign-off ``rebuilt`` of ``lockhart_nlc-slot``
   * - X2
     - The trunk had eight buffers to slice 3 and about 363 um of wire, so
       slice 3 would arrive near 275 ps unpadded at SS, against the note's
       240 ps, and a leaf tap chosen by height alone hung the input tap
       125 um from its node.
     - moderate
     - The node halfway up the strip is dropped and the first node stands
       halfway between the adaptation partition's and slice 0's clock
       pins; taps hang on the nearest node by distance. The note gives the
       measured latencies.
     - the balance step's log and the flat clock report of the slot
   * - X3
     - Three partition origins (1.08, 143.64 and 271.08) lay half an M4
       track off, and the placement step moved them 0.024 up, off the row
       grid and off the plan.
     - minor
     - Origins on a 2.16 grid (whole rows and whole M4 tracks): adaptation
       at y 2.16, slices from 144.72 every 64.80, die 170.0 x 403.38. The
       outline script and the geometry stop on an origin off that grid.
     - ``flow/lockhart_nlc_slot/outline.py``; the placement log
   * - X4
     - The note left the link and status ports (163) out of the east
       strip's count and said the link channel keeps 15 rows where the row
       halo leaves 14, and the port buffers stand at the pins in the strip,
       not in the channel.
     - minor
     - The note counts about 340 nets at the strip's north end (2.6 times
       headroom), 14 rows in the channel, and puts the link pins at the top
       of their stretch, next to the channel.
     - the slot floorplan note; the slot's global route (no overflow)
