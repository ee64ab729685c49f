Commit settle in the adaptation sequence
========================================

The second review of the plan asked whether a capture can use residuals made
with a set other than the one it latches. We wrote a check into the case
generator that compares every kept capture with the set in use at the
coefficient multiply of each of its rows. On the model of the RTL frozen at
275e0ed it failed in two runs::

    generate_cases: workload: a commit took effect in cycle [90] inside the capture from cycle 90
    generate_cases: capture_discard: capture from cycle 1901 used another set than range 1's in band 0

A continuous repeat began in the cycle after its commit, but the slices use a
committed set only for pairs that enter the multiply three cycles later, so
the first four rows of every repeat and their residuals were made with the
previous set. A RANGE write in the commit cycle was held, and the repeat then
latched the new range while the slices kept the old one for the whole
capture, so the update added the old range's error to the new range.

Fix
---

The sequencer now stays in its load state for four cycles after every
commit (the settle), and a START or a continuous repeat can begin only after
it. A RANGE write or a host write to the active range in the commit cycle or
the settle restarts the load, and the repeat follows the restarted load.
The change is eleven lines in the sequencer. The reference model was changed
to the same rule from the updated sequence-timing note, separately from the
RTL, and the two agreed on every run at the first try.

.. list-table::
   :header-rows: 1

   * - Check
     - RTL at 275e0ed
     - RTL with the settle
   * - capture check in the case generator
     - fails (workload, capture_discard)
     - passes, 10 runs
   * - bench, new cases, four-state simulator
     - fails at cycles 1723 (workload) and 1922 (capture_discard)
     - passes, 10 runs, seeds 1 and 2
   * - bench in the sign-off command, three levels
     - not run
     - passes
   * - mutants caught (all, control)
     - top 28/30, 20/20; adaptation 29/30, 17/20
     - top 27/30, 20/20; adaptation 30/30, 18/20

The mutants are drawn again for changed RTL, so the two columns are different
draws. The commit pipeline without its reset survived the earlier draws. A
minimum reset whose first cycle is the issue cycle of a load's last read
shows it, and ``reset_traffic`` now has one.

Layout
------

The adaptation partition was routed again on the new RTL. Its final setup
read -2.0 ps at SS in the flow's own extraction and the sign-off slack check
failed by 0.055 ps (``setup_slack_ns=-5.5e-05``, a ``--only slack`` run),
although the routed ECO had read +0.1 ps after its repair. The final
extraction runs after metal fill. The ECO now repairs hold and setup with
5 ps of setup in hand:

.. list-table::
   :header-rows: 1

   * - Level
     - Final setup at SS before
     - After
   * - band slice
     - +1.7 ps
     - +3.4 ps
   * - adaptation
     - -2.0 ps
     - +2.7 ps

The band slice was signed off again on this layout (SIGNOFF PASS, 28 checks,
setup +5.8 ps and hold +7.7 ps in sign-off). The adaptation partition's
clock tree was then reworked (see the record on its clock window) before its
own sign-off run.

Not done
--------

The random-start runs of the testbench in both simulators, and the bench on
corrupted and truncated cases, were not repeated on the new RTL.
