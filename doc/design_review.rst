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
     - flat clock report (skew 31.5 ps at SS, 38.8 ps at FF) and flat setup
       and hold at SS and FF (all positive)
   * - R8
     - The adaptation SRAMs cannot stand in one column, and MY turns their
       pins to the die edge.
     - serious
     - Three columns at the east side, R0 or MX only, with a 10 um pin
       channel west of each.
     - floorplan check on the placed adaptation partition (nine macros, R0
       columns); its global route with no overflow
   * - R9
     - The top's 2% drop share cannot hold over the SRAMs with bumps at
       40 um.
     - serious
     - Bumps at 30 um for each rail, denser M8 and M9 straps over the south
       arm.
     - sign-off ``ir``: adaptation 0.76% (passes); top 3.24% on VDD, open in
       the pending list
   * - R10
     - Outlines drawn at exactly the target utilization overflow it once
       scan, the tree, repair and hold buffers are in.
     - serious
     - Each outline is sized for the routed cells from the first synthesis
       (the slice is 131.4 x 58.6 um).
     - utilization of each routed partition: slice 49.4%, adaptation 50.2%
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
     - The flat timing reported 107 unannotated drivers and judged none, so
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
     - The registers that capture a top input are clocked 25 ps early, from
       taps of their own, inside the top's window.
     - the top's figures check (hold buffers)
   * - F6
     - The 18.7 um inner strip was 8 to 15% filled, so it was a plain channel
       over the 12 um limit, and the channel check skipped it by a drawn
       exemption.
     - serious
     - The exemption is gone and the inner channel is 10.8 um wide.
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
       to 700 ps.
     - the adaptation partition's sign-off port budgets; bench
       ``registers``
