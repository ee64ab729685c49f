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
     - bench ``reset_traffic``, ``reset_random``
   * - R13
     - In shift mode every clock gate is open, and a flow that fixes
       ``scan_en`` leaves the shift paths without hold repair.
     - minor
     - The flow's own constraints leave ``scan_en`` free.
     - sign-off slack in the shift mode at FF at every level (passes); flat
       hold in shift at FF +7.8 ps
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
