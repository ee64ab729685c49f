Release 1.5: the slot derivative
================================

Release 1.5 is commit 4f591db. It adds the slot derivative, release 1.4's
top RTL and partitions in a rectangular slot 170.0 um wide
(``lockhart_nlc_slot``, signed off by ``lockhart_nlc-slot``), and corrects
the record of releases 1.4 and 1.4.1 (design review U1 to U6). The same
commit builds releases 1.4 and 1.4.1, which are now named there.

Release run
-----------

A shallow clone of 4f591db (``git clone --depth 1``) with an empty build
folder ran ``make signoff RELEASE=1``, then ``make handoff`` and ``make
handoff-slot``. CI (``.ci/run`` with an empty HOME) ran on a clean clone of
the same commit beside it.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make signoff RELEASE=1``
     - exit 0; SIGNOFF PASS with the release bars at band_slice (30 checks), adaptation (30), lockhart_nlc (31), lockhart_nlc-eco (32, with ``rebuilt``) and lockhart_nlc-slot (31); project checks 29 of 29 on the L tops and 12 of 12 on the slot
     - 72 min 20 s
   * - ``make handoff`` (patched L top)
     - exit 0; 40 files, the top LEF an L with 295 pins on the notch's edges, test-handoff-sdc 25 of 25 (``runs/excerpts/release_1.5_handoff.txt``)
     - 9 min 7 s
   * - ``make handoff-slot``
     - exit 0; 39 files, slot LEF 170 x 403.38 um with 480 pins on its edges, test-handoff-sdc 25 of 25 (``runs/excerpts/release_1.5_handoff_slot.txt``)
     - 10 min 18 s
   * - CI
     - pass
     - 10 min 36 s

The whole verdict list of every sign-off of the run is kept unedited in
``runs/excerpts/release_1.5_signoff_LEVEL.txt`` (band_slice, adaptation,
lockhart_nlc, lockhart_nlc-eco and lockhart_nlc-slot). The project checks of
the L tops are in ``runs/checks_release_1.5.rst`` and the slot's in
``runs/checks_slot.rst``. The first was written by the run from a clean
tree. The slot's record, written next, saw the first as a changed file, so
it was written again from the run's own logs and reports with ``make
checks-record`` and the slot's settings on the clean tree (11:15 UTC, same
verdicts); ``scripts/checks/record.py`` now leaves those two records out of
the tree's count.

Releases 1.4 and 1.4.1 at this commit
-------------------------------------

The run's ``frozen-digests`` check compared release 1.4's nine files (DEF,
netlist and database of each level) and release 1.4.1's patched top with
the digests of their own release runs: 12 of 12 files equal (runs/checks_release_1.5.rst, frozen-digests). The sign-off ``rebuilt``
checks compared the committed views of every level, release 1.4's
partitions among them, with the views the run wrote. The files that changed
since those runs are comments (spare step, slice settings, ECO scripts) and
checks, so the layouts were expected to be equal and are.

Slot derivative
---------------

The floorplan is derived in the Slot derivative floorplan note, which was
read after the first floorplan step and before the first placement. That review gave rows X1 to X4 (slot checks and
folders, a shorter trunk with taps on the nearest node, partition origins on
a 2.16 um grid, the east strip's count), and each was taken before the
layout. Four layouts followed on the working build (run table, release-1.5
rows):

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Slice 3 clk pin at SS
     - Band inputs of slice 3, budget 650 ps
     - Outcome
   * - 1
     - first floorplan
     - 265.8 ps (window 275 to 305)
     - 664.7 ps
     - flat clock and budget report fail
   * - 2
     - clock targets +12 ps, the mean measured gap
     - 283.6 ps
     - 663.5 ps
     - SIGNOFF PASS; budget report fails (band inputs of slices 2 and 3,
       slice 3's register fields)
   * - 3
     - clock estimated on M7
     - 265.8 ps
     - not run
     - no change from layout 1
   * - 4
     - band and register inputs of the slices timed against their budgets
     - 282.4 ps
     - 631.5 ps
     - every check passes

The cause of layouts 1 and 2's misses is the router's estimate of the long
trunk. It read the partition clk pins later than routing left them, by 2.6
ps at the adaptation partition up to 17.7 ps at slice 3 at SS, and about
12 ps at slices 2 and 3 at FF. The balance therefore left slice 3 early at
SS, and the hold repair at the tree, which times the band inputs through
the slices' views, put a 33 ps buffer on most band input bits of slices 2
and 3. The clock estimate cannot be steered by the clock wire setting
(layout 3, tools/README.rst). The fix was the measured gap on the targets
and the budgets in place of the views' checks on those pins, as the L top
already does for its basis, reset and scan inputs. The release run's slot
is layout 4: its DEF and netlist equal the working build's byte for byte.

Figures of the release run
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Slot, release 1.5
     - Patched L top, same run
     - Report
   * - sign-off setup at SS / hold at FF
     - +27.7 / +3.7 ps
     - +27.5 / +6.8 ps
     - sign-off ``slack``
   * - power at the workload
     - 149.59 mW
     - 148.97 mW
     - sign-off ``power``
   * - static IR drop
     - 1.47%
     - 1.51%
     - sign-off ``ir``
   * - die
     - 170.0 x 403.38 um, 68,575 um2
     - 75,172 um2 bounding box
     - sign-off ``placement``
   * - flat setup at SS / hold at FF, func
     - +12.0 / +4.3 ps
     - +12.0 / +6.5 ps
     - flat timing (checks records)
   * - flat setup, shift, at SS
     - +435.4 ps
     - +124.2 ps
     - flat timing (checks records)
   * - insertion at SS, skew at SS and FF
     - 466.4 to 507.6 ps, 41.2 and 41.6 ps
     - 453.1 to 498.4 ps, 45.3 and 32.9 ps
     - flat clock (checks records)
   * - budget report
     - 94 of 94
     - 94 of 94
     - budgets (checks records)
   * - hold buffers, SLVT share
     - 2.14%, 6.6%
     - 2.20%, 6.9%
     - figures (checks records)
   * - spares, farthest
     - 30.51 um of 45 um
     - 39.56 um of 45 um
     - spares (checks records)
   * - clock spacing
     - kept; 30 tapered pin accesses listed
     - not run in the release (19 on the working build's equal layout)
     - clock spacing (slot's checks record)

The slot's shift setup is larger than the L top's because its ``rst_n`` pin
stands on the south edge next to the reset synchronizer, and the L top's
shift setup is set by that wire (+122.0 ps at sign-off, Release 1.4 record).

Not done or open
----------------

- The slot's sign-off hold is +3.7 ps at FF, on the slices' band inputs,
  and the flow's own band input bound ends at -1.0 ps; the budget report
  leaves 15.1 ps on the hold side.
- The slot's DRC check took 39 min of the slot's 39 min 16 s sign-off
  with the three tops side by side (29 min alone on the working build); like the other
  levels it checks a sample of windows.
- The clock spacing check passes places where the clock wire tapers at a
  cell pin and lists them (30 on the slot); it judges wires and vias, not
  the partitions' insides or the supply straps.
- The derived metal-fix margin (122 ps) costs the next slice its power goal
  in one run (20.09 against 20.0 mW); the released slice keeps 12 ps.
- Release 1.4.1's setup stays bound by the ECO's OA21 (+27.5 ps), and its
  clip flags of bands 1 to 3 keep no room for a second fix.
- Unchanged from release 1.4.1: locked cell limits at twice the estimates
  (pending), SRAM figures on the stand-ins' typical views, mutant survivors
  top 23, slice 20 and 27, adaptation 108, design review S7, S11 and V2.
