Release 1.3
===========

Release 1.3 is the 1.1 GHz grade of Lockhart-NLC, commit 7dd0e72: every
level built again from release 1.2's RTL with ``clk`` at 909 ps at SS, and
hold at FF as before. Release 1.2 (commit 1bd0e14) stays the 1.0 GHz grade.

The run
-------

We made a shallow clone of 7dd0e72 (``git clone --depth 1``) with an empty
build folder and ran ``make signoff RELEASE=1``, then ``make handoff``, with
6 threads a sign-off run. CI ran beside it on a clean clone of the same
commit.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - layouts of every level, views
     - 7 min 31 s
     - every route gate passed with no overflow at the derived reserves
   * - ``band_slice`` and ``adaptation`` sign-off, side by side
     - 14 min 59 s
     - SIGNOFF PASS, 30 checks each
   * - ``lockhart_nlc`` sign-off
     - 28 min 20 s
     - SIGNOFF PASS, 31 checks
   * - project checks
     - 4 min 18 s
     - 18 of 18 pass, budget report 94 of 94 rows
   * - ``make signoff`` in all
     - 55 min 8 s
     - exit 0
   * - ``make handoff``
     - 8 min 40 s
     - ``test-handoff-sdc`` 25 of 25 (``runs/excerpts/handoff.txt``)
   * - CI (``.ci/run``)
     - 9 min 52 s
     - pass (``runs/excerpts/ci.txt``)

The release run's layouts are byte for byte those of the working build that
wrote ``runs/signoff.csv`` (the synthesized netlists and the final DEF of
every level have the same SHA-1), and ``record`` passed at every level.

Figures, from each level's sign-off report (setup at SS, hold at FF, power
at the workload):

.. list-table::
   :header-rows: 1

   * - Level
     - Setup / hold (ps)
     - Power (mW), goal
     - Shift setup at SS
   * - band_slice
     - +15.8 / +6.4
     - 19.83, 20.0
     - +6.26 ns
   * - adaptation
     - +24.6 / +9.9
     - 63.80, 67.3
     - +5.89 ns
   * - lockhart_nlc
     - +42.3 / +7.3
     - 149.15, 153.3
     - +0.24 ns

Flat timing: setup +15.8 ps at SS and hold +8.0 ps at FF in the functional
mode, +234.5 ps and +8.0 ps in the shift mode (``runs/excerpts/flat-timing.txt``).
Insertion 456.1 to 495.0 ps at SS, skew 38.9 ps at SS and 34.3 ps at FF
(``runs/excerpts/flat-clock.txt``). Figures checks: SLVT 12.9, 8.2 and
10.0%, hold buffers 1.20, 4.95 and 2.54%, utilization 56.4% (slice) and
52.9% (adaptation), widest channel 11.90 um. IR drop 0.79, 0.37 and 1.51%.
The tables of release 1.2 against release 1.3 are in the README (Release
1.3) and ``doc/grade_figures.rst``; the port margins and clock references
against release 1.2 in the budgets note.

The project checks' record (``runs/checks.rst``) and the budget report
excerpt were written again from this run's logs and reports, with paths
relative to the build folder, now that record.py and budget_report.py
write them so. No check was run again, and the record's time is that of
the rewrite.

Drivers without parasitics
~~~~~~~~~~~~~~~~~~~~~~~~~~

Flat timing finds 190 drivers without parasitics in every run, against 129
in release 1.2, and each of them matches the accounted list with no load on
its net. The 61 more are of two kinds, from the two releases' annotation
listings (``lockhart_nlc/flat/annotation_ss_func.txt``) and netlists:

.. list-table::
   :header-rows: 1

   * - Drivers
     - Release 1.2
     - Release 1.3
   * - full adder outputs that nothing reads, four slices
     - 24 (6 each)
     - 40 (10 each)
   * - full adder outputs that nothing reads, adaptation partition
     - 49
     - 69
   * - full adder outputs that nothing reads, top's own logic
     - 0
     - 10
   * - upper 14 bits of the four slices' deskew register files
     - 56
     - 56
   * - repeaters at the top driving nothing
     - 0
     - 15
   * - total
     - 129
     - 190

- Synthesis of the same RTL at 909 ps builds its adders differently and
  leaves more full adder outputs unread. The synthesized netlists already
  hold 9 such outputs in the slice (6 in release 1.2), 39 in the adaptation
  partition (15) and 8 in the top (none); the repairs cut a few more loose
  and take some away, which gives the counts above.
- The 15 repeaters (``wire5984`` to ``wire5998``) hang on 15 bits of
  ``u_slice3``'s ``est_out_fold``, which nothing reads since band 3 has no
  band above it. They are not in the top's placed netlist, so a repair
  after placement added them; release 1.2 has none on those nets. In
  release 1.3's slice the ``est_out_fold`` output buffers stand 63 to 80 um
  from their pins (73 to 81 um already at placement), where release 1.2
  placed them 1.5 to 7.4 um away. The slice's view therefore gives those pins 8.3 to
  15.5 fF of their own and an output transition of 50 to 105 ps at its
  smallest load, against 0.1 to 1.2 fF and 7 to 12 ps in release 1.2. The
  15 bits with a repeater are exactly those whose transition is 68.9 ps or
  more; none of the 17 at 67.0 ps or less has one.

What moved the slice's ``est_out_fold`` buffers away from their pins at
placement was not found. The other slices' fold estimates are read, so
their long port wires are timed, and the budget report judges them.

The verdict lines::

    SIGNOFF PASS band_slice: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS adaptation: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS lockhart_nlc: 31 passed; not applicable: frozen, antenna, faults

What decided the layouts
------------------------

The 909 ps trial (commit 638c6b9 with the clock at 909 ps and release 1.2's
other constraints) was classed at placement with ``make path-classes``
(Lockhart-NLC timing budgets, Speed grade at 909 ps). Its logic classes were
13 to 133 ps short at placement and closed by the repairs after the tree;
its band and scan inputs did not, and its slice's global route missed hold
by 23.0 ps at FF, where the route gate stopped it. The layouts of this
session, in order, ran in the working build on changes not yet committed.
Each trial's routed reports were overwritten by the next one, so the table
gives what the flow logs keep: the route gate's figures on the global
routes (setup at SS, hold at FF), and the sign-off, power and budget runs
made on the layout.

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Slice setup / hold at global route (ps)
     - Adaptation setup / hold at global route (ps)
     - Outcome
   * - trial 1
     - the clock at 909 ps, output budgets at 659 ps
     - +0.6 / -23.0
     - +11.1 / -19.4
     - hold short on ``scan_in`` and ``band_in``, route gate stopped
   * - trial 2
     - minimum budgets from the flat arrivals
     - +4.4 / +5.7
     - +6.9 / +8.7
     - sign-off slack: slice +7.0 / +6.3 ps, adaptation +10.3 / -4.6 ps
       (``scan_in[2]``) with ``basis_in_data[206]`` bare
   * - trial 3
     - adaptation ``scan_in`` at 600 ps, port buffers held at placement
     - +0.1 / +6.0
     - +12.8 / +10.0
     - sign-off slack: slice +1.4 / +3.7 ps, adaptation +25.9 / +5.5 ps;
       adaptation sinks 156.7 to 180.1 ps flat, under the window
   * - trial 4
     - trees balanced behind the top's tap cell, flow hold 10 ps above
       the input budgets
     - +6.4 / +10.0
     - +14.9 / +10.0
     - sign-off failed slack at both partitions and the slice's power goal;
       adaptation sinks 187.2 to 211.3 ps flat
   * - trial 5
     - port buffers held after the tree, derived routing reserves, the
       adaptation root trimmed before padding, the stock power recovery
     - stopped at global route (STA-0103)
     - +12.3 / +10.0
     - the stock power recovery reports power without a scene
       (tools/README.rst)
   * - trial 6
     - ``scan_in`` setup false in the functional mode, ``scan_en`` from the
       shift cycle, a power recovery pass after the slice's tree
     - +8.8 / +9.2
     - +26.4 / +10.0
     - sign-off failed the slice's power goal and the adaptation
       partition's SDC check; a capture bank's SRAM pin at 167.2 ps; two
       chain hops into the slices over budget
   * - trial 7
     - the power recovery pass after the global route too (slice)
     - +8.8 / +9.2
     -
     - no cell changed
   * - trial 8
     - RVT clock buffers in the slice (taken back); the adaptation
       partition's SRAM taps trimmed
     - +0.1 / +4.7
     - +12.3 / +10.0
     - slice 20.41 mW; adaptation sinks 178.8 to 202.7 ps flat
   * - trial 9
     - trial 6's slice without the power recovery passes
     - +9.4 / +9.3
     -
     -
   * - trial 10
     - flavours by slack in the slice's routed ECO
     - +9.4 / +9.3
     -
     - slice 19.83 mW; slice sign-off passed; with the top's ``scan_in``
       bounds the budget report passed
   * - release layouts
     - trial 9's slice and trial 8's adaptation partition, with the routed
       ECO reading its constraints on the extraction (646b5bb)
     - +9.4 / +9.3
     - +12.3 / +10.0
     - SIGNOFF PASS at every level: slice +15.8 / +6.4 ps, adaptation
       +24.6 / +9.9 ps at sign-off

The slice's power at trials 4 and 6 (20.29 and 20.04 mW) and the sign-off
hold of trial 4 (-1.0 and -0.1 ps on ``scan_in``) were read from sign-off
reports that the next runs overwrote; their verdict lines, which name the
failed checks, are kept.

Left open
---------

- The slice's band inputs bind both of its checks (setup +15.8 ps, hold
  +6.4 ps at sign-off), since their hold padding and the tree's on-chip
  variation at the input registers share a window that lost 91 ps.
- The slice's power (19.83 mW against 20.0 mW) rests on the routed ECO's
  flavour swaps by slack (6,191 cells); without them the slice drew
  20.04 mW. The router's power recovery changed no cell
  (tools/README.rst, Notes on the tools), and RVT clock buffers raised the
  slice to 20.41 mW.
- The SRAMs' share of every power figure rests on the stand-in memories'
  typical Liberty, which charges clock energy on every edge.
- Design review S7, S11 and S12 stay listed: no planted inverted-SE case,
  the top's partition bounds set after the tree on placement estimates,
  and the overflow count's rounding of an excess under half a track.
- The routing reserves' local wiring share is an average; one gcell in ten
  holds more M2 than it allows, and detailed routing absorbed it.
- Unchanged from release 1.2: the locked cell limits at twice the
  estimates (``signoff/pending``), the mutant survivors (top 23, slice 20
  and 27, adaptation 108), the reset sweeps on the RTL only.
- Not run: the release 1.1.1 power table with the new leakage script (one
  SS figure would move in its third decimal, 0.465 to 0.466 mW).
