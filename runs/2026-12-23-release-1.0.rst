Release 1.0
===========

Release 1.0 is commit e1626ef. Its layouts are those of the closure on the
specified outlines. What changed since then is the hand-off work: the
committed views, the reset tests and two testbench cases that catch more
mutants.

The run
-------

We cloned e1626ef into a fresh folder with an empty build folder and ran
``make signoff RELEASE=1``, then ``make handoff``, with 6 threads a sign-off
run.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - layouts of every level, views
     - 4 min 40 s
     - DEF, netlist and SPEF equal byte for byte, at every level, to a build
       of commit dc4711e (the layout inputs of a2511a6)
   * - ``band_slice`` and ``adaptation`` sign-off, side by side
     - 11 min 42 s
     - SIGNOFF PASS, 30 checks each
   * - ``lockhart_nlc`` sign-off
     - 26 min 18 s
     - SIGNOFF PASS, 31 checks, ``levels`` 2 of 2
   * - project checks
     - 2 min 8 s
     - 16 of 16 pass, budget report 60 of 60 rows
   * - ``make signoff`` in all
     - 44 min 48 s
     - exit 0
   * - ``make handoff``
     - 75 s
     - 38 files, top LEF an L with the notch from (123.12, 151.74)

The hand-off manifest names commit e1626ef and a tree with one tracked file
changed, ``runs/checks.rst``, which ``make signoff`` rewrites with the
record of the project's checks. Manifests now list the changed files by name.

The verdict lines::

    SIGNOFF PASS band_slice: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS adaptation: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS lockhart_nlc: 31 passed; not applicable: frozen, antenna, faults

Every level's ``record`` check compared the run's figures with
``runs/signoff.csv`` and passed (16, 16 and 17 items), and ``rebuilt``
compared the three committed views of each level with the built ones
(3 of 3, no Liberty entry differing). The full check lists are in
``runs/excerpts/``.

Against the README's figures
----------------------------

Every figure of the README's targets table was read again from this run. All
are equal to the figures of the earlier sign-off runs on the layouts of
a2511a6, as the byte-equal layouts lead one to expect.

.. list-table::
   :header-rows: 1

   * - Figure
     - Earlier runs
     - Release run
   * - setup at SS, slice / adaptation / top
     - +1.4 / +9.4 / +55.5 ps
     - +1.435 / +9.387 / +55.525 ps
   * - hold at FF, slice / adaptation / top
     - +7.6 / +3.7 / +9.0 ps
     - +7.602 / +3.735 / +8.971 ps
   * - IR drop, worst rail
     - 0.73% / 0.76% / 1.83%
     - 0.729% / 0.762% / 1.826%
   * - power at the workload
     - 19.23 / 76.8 / 159.1 mW
     - 19.229 / 76.834 / 159.11 mW
   * - die area, slice / adaptation
     - 6,870.7 / 20,330 um2
     - 6,870.7 / 20,330 um2
   * - flat setup SS, hold FF
     - +18.3 / +9.1 ps
     - +18.3 / +9.1 ps
   * - flat insertion SS, FF
     - 449.4-499.9 / 277.2-308.1 ps
     - 449.4-499.9 / 277.2-308.1 ps
   * - synthesized cells
     - 23,078 / 35,134 / 3,579
     - 23,078 / 35,134 / 3,579

Before the run
--------------

- The LEF and the SS and FF Liberty views of every level are committed under
  ``views/`` and named under ``[[rebuilt]]``. ``make views`` writes them from
  the flow's views with the writer's first line replaced by one of ours, so
  that a new build of the same tool gives equal files.
- ``make test-resets-all`` runs in CI: 16 sweep cases with 461 resets of
  minimum length, from X and from three random starts, the sign-off's reset
  cases from random starts, and the testbench on five bad inputs. A lost
  commit-pipeline reset fails the sweeps.
- The sweeps showed that ``reset_traffic`` cut the initial load one cycle
  before the commit pipeline holds anything. It now cuts it in C0-4 and in
  C0-2, and fails both forms of a lost pipeline reset (cycles 1501 and 1737).
  Moving the cut to C0-2 alone had let adaptation mutant 27 survive one CI
  run.
- ``band_gaps`` carries a fold set and four pairs whose exact fold sums lie
  under 64 above a rounding step. Slice mutant 8 (bit 6 of a fold partial
  product stuck at 0) is now caught. Slice mutant 20 stays a survivor: over
  all 65,536 samples the terms are equal with and without it.

Mutants on the release run: slice 29 of 30 and 18 of 20, adaptation 30 of 30
and 19 of 20, top 28 of 30 and 20 of 20.

Not done or not checked
-----------------------

- The reset sweeps run on the RTL only and outside the sign-off command.
- The sign-off's ``faults`` check had nothing to judge, since the project
  lists no fault of its own.
- The locked limits plan 48,000, 40,000 and 20,000 cells, twice the
  specification's estimates. The item stands in ``signoff/pending`` as a
  project row and was not in the release commit's pending list.
