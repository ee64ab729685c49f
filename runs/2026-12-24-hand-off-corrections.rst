Hand-off corrections after release 1.0
======================================

Release 1.0 signed off at every level, but read as an integrator reads it,
its hand-off had eight faults that no sign-off check catches (Lockhart-NLC
design review, H1 to H8). This record covers the layout runs that fixed
them. The release run of the result is in the release 1.0.1 record.

Thin margins from blanket budgets
---------------------------------

The slice signed off at +1.4 ps of setup and the adaptation partition at
+3.7 ps of hold. The worst ends were input ports, from the sign-off
results of release 1.0::

    setup  +1.4 ps  u_coef.data_q[16]$_SDFF_PP0_/D <- coef_in_data[16]          (band_slice func SS)
    hold   +3.7 ps  u_capture.basis_data_q[212]$_SDFF_PP0_/D <- basis_in_data[212] (adaptation func FF)

Both budgets were the plan's blanket figures, 700 ps and -40 ps. We timed
the flat design of release 1.0 and read the arrival at every partition
input from that partition's own mean register arrival: ``coef_in`` reached
the slices at most 494.5 ps after it at SS and at least 25.7 ps after it at
FF, ``basis_in`` the adaptation partition 518.6 and 29.4 ps. Each input
budget now follows those arrivals with margin, and the budget report holds
every instance's pins to them.

We also measured the gaps that the routed ECO must cover:

.. list-table::
   :header-rows: 1

   * - Level
     - ECO's own to sign-off, setup SS / hold FF
     - own sign-off to flat, inner paths, setup SS / hold FF
   * - band slice
     - +4.2 to +1.4 ps / +6.6 to +7.6 ps
     - +28.1 to +19.1 ps / +8.8 to +9.2 ps
   * - adaptation
     - +2.6 to +9.4 ps / +6.1 to +3.7 ps
     - +28.6 to +18.3 ps / not read
   * - top
     - +49.8 to +55.5 ps / +9.1 to +9.0 ps
     -

The ECO floors now stand above the larger gap of each level (12 ps of
setup at both partitions, 5 ps of hold at the adaptation partition with an
8 ps margin), with these figures beside them in the flow settings.

Overflow at the top
-------------------

The top's global route of release 1.0 ended 2,031 tracks over the adjusted
capacity, on the upright layers of the inner channel between y 70 and
120 um::

    M3              281381         73857           26.25%             0 /  3 / 1085
    M7              775151         30809            3.97%             0 /  2 / 558
    Total          1835897        177792            9.68%             1 /  7 / 2031

About 480 nets crossed each level cut of the 10.8 um channel there. The
adaptation partition took the terms of all four bands on its west edge,
below 80 um, and the coefficients below 108 um, so the buses of slices 2
and 3 ran down the channel past slice 1, in an order that crossed the
coefficient buses. The route gate's comment said that it waited for a
route without overflow, but its code read setup and hold alone.

The fix has three parts:

- The gate now reads the router's final congestion report and stops on any
  overflow. Run by hand on the release 1.0 databases, it stops the top and
  the adaptation partition and passes the slice::

      route_gate: global routes end 2031 tracks over capacity, more than 0
      route_gate: global routes end 1 tracks over capacity, more than 0
      route_gate: global routes pass, setup 1.1 ps, hold 9.3 ps, overflow 0

- The terms and coefficients of bands 2 and 3 enter the adaptation
  partition on its north edge, and those of bands 0 and 1 its west edge in
  band order. The top's global route then ended without overflow, with a
  tightest area at 98%.
- One later run still ended one track over, at the notch corner, so the
  inner channel went from 10.8 to 11.88 um, within the 12 um of a plain
  channel. The tightest area is now at 89%.

The adaptation partition's own route ended one or two tracks over at
single gcell edges, each time at another place: 2 at (64.4, 126.5) and
(75.2, 122.0), 1 at (130.5, 84.9), 1 at (47.3, 85.5), 1 at (63.8, 126.0)
in runs that differed only in placement density, in the placer's
routability target or in the tree's padding. More rounds of the router
changed nothing. The placer now swells cells where routes pass 90% of
capacity, the router routes without timing weights, and the partition's
route ends without overflow at 98% in its tightest area.

Clock windows after the change
------------------------------

The new placement moved the adaptation partition's tree in flat timing.
Padded to its old target, its sinks read 161.6 to 196.1 ps from its pin at
SS, under the 170 ps floor, and the top's residual capture registers,
aimed at 455 ps, landed at 443 to 446 ps, under 445 ps. Aimed at 462 ps,
those registers read 454.0 ps at least. The partition's padding went
through three values:

.. list-table::
   :header-rows: 1

   * - Padding above 190 ps
     - Placement estimate
     - Flat, from the pin at SS
     - Route
   * - 20.5 ps (one pad buffer)
     - 210.0 ps
     - 186.1 to 213.2 ps, over
     - no overflow
   * - 13.5 ps (one pad buffer)
     - 209.3 ps
     - 185.8 to 211.7 ps, over
     - no overflow
   * - 10 ps (root buffer alone)
     - 200.0 ps
     - not read
     - 1 track over
   * - 9 ps (root buffer alone)
     - 199.2 ps
     - 173.9 to 200.2 ps
     - no overflow

The last is the release's.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - This build
   * - global route overflow, slice / adaptation / top
     - 0 / 1 / 2,031 tracks
     - 0 / 0 / 0
   * - sign-off setup at SS, slice / adaptation / top
     - +1.4 / +9.4 / +55.5 ps
     - +22.8 / +25.5 / +55.0 ps
   * - sign-off hold at FF, slice / adaptation / top
     - +7.6 / +3.7 / +9.0 ps
     - +8.4 / +9.9 / +6.0 ps
   * - hold buffers, slice / adaptation / top
     - 577 / 3,898 / 303
     - 435 / 3,498 / 304
   * - flat setup at SS / hold at FF, func, SRAMs derated 10%
     - +18.3 / +9.1 ps (SRAMs at 5%)
     - +24.0 / +8.9 ps
   * - flat insertion at SS, min / max, and skew SS / FF
     - 449.4 / 499.9 ps, 50.5 / 30.9 ps (13 SRAM pins)
     - 454.6 / 489.7 ps, 35.1 / 27.8 ps (17 SRAM pins)
   * - widest plain channel
     - 10.80 um
     - 11.90 um
   * - top's static drop, worst rail
     - 1.83%
     - 1.81%

The flow's figures are those of its final reports, the sign-off figures
those of the ``--record`` runs on the same layouts, and the flat figures
those of ``make flat-timing`` and ``make flat-clock`` on them.

The top's grid
--------------

Sign-off's drop analysis counts each partition as one instance that draws
its whole power, and lists one node for it near its centre. The top's M7
straps put one strap of each rail 1.35 um from each slice's centre line.
We built the whole design twice more, with the top's straps moved east
(``make signoff-layouts TOP_M7_SHIFT=...`` in a checkout of commit f53ef51
of its own; the partitions' DEF equal to the working build's), and ran
sign-off's ``levels``, ``power`` and ``ir`` checks on each against the
partitions' own sign-off runs:

.. list-table::
   :header-rows: 1

   * - M7 straps
     - VDD
     - VSS
   * - as placed
     - 1.81%
     - 1.54%
   * - moved 2.7 um, half their pitch
     - 1.40%
     - 1.73%
   * - moved 1.35 um, a quarter of their pitch
     - 1.44%
     - 1.84%

Every placement stays under the top's 2% share, so the grid does not rest
on where the analysis draws the slices' current.

Two late faults
---------------

- The first clean build of this state, started as the release run, gave
  another top than the working build. The top's placement steps listed only
  their database and SDC as inputs, so they had stayed up to date while the
  partitions' timing views changed under them. Every step of the top now
  has the partition views among its inputs, and the working build's top,
  rebuilt so, equals the clean build's DEF, netlist and extraction byte for
  byte. Its sign-off record was taken again.
- CI then failed the slice's floorplan check: with the new budgets the
  slice's repair left one ``scan_en`` net with 42 loads, over the check's
  40. The slice's flow constraints now cap fanout at 40, as the adaptation
  partition's do (widest net 40), and the slice and the top were signed off
  again with ``--record``.

Not done
--------

- The partitions' own minimum budget of 40 ps on the adaptation
  partition's ``rst_n`` met its flat arrival by only 3.6 ps after the
  pin change, so it went to 10 ps; the margin is again 13.9 ps.
- The flat hold of the adaptation partition's inner paths was not read
  against its own sign-off.
- The scan ports are not in the budget report's flat input section.
