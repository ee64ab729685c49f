Release 1.0.1
=============

Release 1.0.1 is commit 7b81554. It corrects the hand-off of release 1.0
(commit e1626ef): stand-alone constraints, SRAM derates in the flat timing,
all 17 SRAM clock pins, input budgets from the flat arrivals with the ECO's
floors above the measured gaps, a top global route without overflow, a
narrowed static crossing, and documents that follow the reports. The
layout runs behind it are in the hand-off corrections record.

The run
-------

We cloned 7b81554 into a fresh folder with an empty build folder and ran
``make signoff RELEASE=1``, then ``make handoff``, with 6 threads a sign-off
run.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - layouts of every level, views
     - 4 min 50 s
     - global routes without overflow at every level
   * - ``band_slice`` and ``adaptation`` sign-off, side by side
     - 12 min 30 s
     - SIGNOFF PASS, 30 checks each
   * - ``lockhart_nlc`` sign-off
     - 27 min 27 s
     - SIGNOFF PASS, 31 checks, ``levels`` 2 of 2
   * - project checks
     - 2 min 58 s
     - 16 of 16 pass, budget report 84 of 84 rows
   * - ``make signoff`` in all
     - 47 min 45 s
     - exit 0
   * - ``make handoff``
     - 8 min 31 s
     - 38 files, top LEF an L with the notch from (124.2, 151.74);
       ``make test-handoff-sdc`` 25 of 25

The verdict lines::

    SIGNOFF PASS band_slice: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS adaptation: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS lockhart_nlc: 31 passed; not applicable: frozen, antenna, faults

Every level's ``record`` check compared the run's figures with
``runs/signoff.csv`` and passed (16, 16 and 17 items), and ``rebuilt``
compared the three committed views of each level with the built ones (3 of
3). The first attempt at this release, on an earlier commit, was stopped
when its top came out unlike the working build's, and the second found a
scan-enable net over its fanout limit in CI; both are in the hand-off
corrections record.

Hand-off constraints
--------------------

``make handoff`` wrote twelve stand-alone SDCs (three levels, two modes, SS
and FF) and timed each from the hand-off folder alone in OpenSTA. Every case
read the same worst setup and hold slack at every port as the sign-off run,
to 0.000 ps, with the reference pin that sign-off chose at that corner::

    handoff: PASS lockhart_nlc func ss: 476 ports, largest difference +0.000 ps at band_in_data[0] (max), reference ..., sign-off's own
    outside: fails as it should: handoff: FAIL lockhart_nlc func ss: the SDC sources /opt/signoff/sdc.tcl, outside the hand-off folder
    test-handoff-sdc: 25 passed, 0 failed in 203 s

Figures against release 1.0
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.0.1
   * - sign-off setup at SS, slice / adaptation / top
     - +1.4 / +9.4 / +55.5 ps
     - +22.8 / +25.5 / +55.0 ps
   * - sign-off hold at FF, slice / adaptation / top
     - +7.6 / +3.7 / +9.0 ps
     - +8.4 / +9.9 / +6.0 ps
   * - flat setup at SS / hold at FF, func
     - +18.3 / +9.1 ps, SRAMs at 5%
     - +24.0 / +8.9 ps, SRAMs at 10%
   * - flat insertion at SS, skew SS / FF
     - 449.4 to 499.9 ps, 50.5 / 30.9 ps, 13 SRAM pins
     - 454.6 to 489.7 ps, 35.1 / 27.8 ps, 17 SRAM pins
   * - global route overflow, slice / adaptation / top
     - 0 / 1 / 2,031 tracks
     - 0 / 0 / 0
   * - static drop, slice / adaptation / top
     - 0.73 / 0.76 / 1.83%
     - 0.73 / 0.76 / 1.81%
   * - power, slice / adaptation / top
     - 19.2 / 76.8 / 159.1 mW
     - 19.1 / 76.6 / 157.8 mW
   * - synthesized cells, slice / adaptation / top
     - 23,078 / 35,134 / 3,579
     - 23,129 / 35,178 / 3,579
   * - hold buffers, share of cell area, slice / adaptation / top
     - 1.41 / 5.63 / 2.45%
     - 1.03 / 4.99 / 3.30%
   * - top die
     - 275.4 x 272.16 um
     - 276.48 x 272.16 um

The top's hold slack fell from +9.0 to +6.0 ps, above its measured gap of
0.1 ps. Its worst hold end is a scan hop between two of its own registers
(``basis_forward_data[27]`` to ``basis_forward_data[35]``, SI pin), which
the repair's 5 ps margin covers, and the next is at +10.4 ps. The five
worst setup and hold ends of every level, mode and corner are in
``runs/excerpts/worst-paths.txt``. After the budget change the worst setup
ends of both partitions are scan inputs timed in the functional mode at
their 700 ps budget (+22.8 ps in the slice, +25.5 ps in the adaptation
partition), then band inputs (+29.3 ps) and the correlator's accumulate
loop (+32.5 ps).

Not checked
-----------

- The hand-off constraints were timed with the kit's Liberty and the
  shipped views, not in a chip flow.
- The top's drop with its M7 straps moved was read on two extra builds of
  commit f53ef51, not on this clean build; the partitions' layouts of those
  builds equal this release's.
