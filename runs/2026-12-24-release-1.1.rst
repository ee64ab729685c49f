Release 1.1
===========

Release 1.1 is commit 1ca27d5. It adds ``CLIP_COUNT[b]`` at 0x030 + b, a
read-only count for each band of the cycles in which its valid corrected
pair had a sample clamped, so that firmware can tell when a band clips. The
top of release 1.1 is release 1.0.1's routed top with the counters patched
in by a functional ECO that moves none of its cells, and both partitions
are release 1.0.1's.

The run
-------

We cloned 1ca27d5 into a fresh folder with an empty build folder and ran
``make signoff RELEASE=1``, then ``make handoff``, with 6 threads a sign-off
run. The layouts step builds release 1.0.1 from commit 7b81554 into
``build/start``, checks its DEF, netlist and extraction at every level
against the digests of the 1.0.1 release build, and runs the ECO on its top.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - layouts: release 1.0.1, the ECO, every level's views
     - 6 min 54 s
     - digests equal at all three levels; global route of the patched top
       0 tracks over capacity
   * - ``band_slice`` and ``adaptation`` sign-off, side by side
     - 11 min 57 s
     - SIGNOFF PASS, 31 checks each, ``frozen`` included
   * - ``lockhart_nlc`` sign-off
     - 23 min 44 s
     - SIGNOFF PASS, 32 checks, ``frozen`` and ``levels`` included
   * - project checks
     - 2 min 16 s
     - 18 of 18 pass, budget report 84 of 84 rows
   * - ``make signoff`` in all
     - 44 min 51 s
     - exit 0
   * - ``make handoff``
     - 6 min 5 s
     - 40 files; ``make test-handoff-sdc`` 25 of 25

The verdict lines::

    SIGNOFF PASS band_slice: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS adaptation: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS lockhart_nlc: 32 passed; not applicable: antenna, faults

Every level compared its committed views with those just built
(``rebuilt``, 3 of 3) and its figures with ``runs/signoff.csv`` (``record``,
16, 16 and 17 items). ``frozen`` passed 22 of 22 items at each partition and
7 of 7 at the top.

The first attempt, on commit a0038e0, signed off all three levels but
failed its project checks and hand-off on one file: the top's bump list,
which the top's grid step writes, was missing from a clean build, since the
ECO takes the top from release 1.0.1's build. The working build still held
the list from an earlier layout of the top, which had hidden it. The ECO
now copies the start's list beside its database (commit 1ca27d5). The
layouts of the two attempts are the same.

The ECO
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - endpoints compared, unchanged
     - 2,000, 1,982
   * - registers changed, added
     - 18, 109
   * - cells added by the patch, logic among them, start nets reused
     - 495, 386, 98
   * - dead start cells removed
     - 32
   * - clock leaves taken, new sinks moved for the clock edge
     - 13, 18
   * - sign-off ``frozen`` at the top: cells added, removed, moved, resized,
       nets rerouted
     - 497, 32, 0, 0, 716 (equal to the ECO log, ``make eco-figures``)
   * - sign-off ``frozen`` at the partitions
     - 22 of 22 items each, no change
   * - global route of the start and of the patched top
     - 0 and 0 tracks over capacity, tightest area 91% and 92%

Three earlier ECO runs on the working build set the leaf rules. Hung on the
nearest leaf buffer, eight registers sat 45 um from their leaf's other
sinks and took a 70.2 ps clock edge at TT, which sign-off failed against
60 ps. Twenty new sinks on one leaf took a scan hop on it from +8.9 to
+7.3 ps of hold in the flow. A loaded leaf that clocked the register that
the port budgets refer to moved every port budget by 12 ps, and the top's
setup fell from +52.3 to +41.6 ps in the flow. With the rules of the
release the flow reads the start's own worst setup and hold (+52.3 ps at
SS, +8.9 ps at FF), and the worst clock edge at TT in sign-off is 35.7 ps.

Figures against release 1.0.1
-----------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0.1
     - Release 1.1
   * - sign-off setup at SS, slice / adaptation / top
     - +22.8 / +25.5 / +55.0 ps
     - +22.8 / +25.5 / +54.2 ps
   * - sign-off hold at FF, slice / adaptation / top
     - +8.4 / +9.9 / +6.0 ps
     - +8.4 / +9.9 / +6.0 ps
   * - flat setup at SS / hold at FF, func, SRAMs at 10%
     - +24.0 / +8.9 ps
     - +24.0 / +8.9 ps
   * - flat insertion at SS, skew SS / FF
     - 454.6 to 489.7 ps, 35.1 / 27.8 ps
     - 456.0 to 489.7 ps, 33.6 / 27.8 ps
   * - top registers at SS, min / mean / max
     - 454.6 / 474.0 / 484.5 ps, 1,071
     - 456.0 / 476.4 / 486.6 ps, 1,180
   * - static drop at the top
     - 1.81%
     - 1.81%
   * - power at the top
     - 157.8 mW
     - 158.0 mW
   * - synthesized cells at the top
     - 3,579
     - 3,998
   * - top cell area, hold buffers' share
     - 863 um2, 3.30%
     - 927 um2, 3.07%

The top's sign-off setup lost 0.8 ps on the same path, ``band_in_data[0]``
into slice 0. The port budgets refer to the register nearest the mean clock
arrival, and the 109 new registers and the leaves that they load moved the
mean of the top's registers by 2.4 ps (budget report). Hold is unchanged. Both stay above the top's ECO
margins (5 ps of setup, 3 ps of hold).

Not checked
-----------

- The clip counters are not on the scan chains, so scan does not test them.
- ``TOP_LAYOUT=full``, which lays out the top again from the new netlist,
  was not run.
- The ECO's own slew limit is read at SS on the flow's extraction; sign-off
  reads the clock edges at TT.
