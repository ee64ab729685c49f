Slot derivative floorplan
=========================

The slot derivative (release 1.5, level ``lockhart_nlc_slot``) places
release 1.4's top RTL and its two hardened partitions in a rectangular slot
170.0 wide, for an ASIC floorplan that puts four engines side by side along
the ADC interface with the recombiner east of the slot. The top module is
``lockhart_nlc`` at metal revision 0, so its function, ports, external delays,
partition clock windows and input budgets are the L top's. The metal-only ECO
of release 1.4.1 is not applied to the derivative. The partitions are release
1.4's databases, views and GDS, placed again without change. They may be
mirrored but never rotated.

All sizes are in um. A site is 0.054 wide and a row 0.27 tall.

Data flow and pin edges
-----------------------

The arrangement follows from the partitions' pin edges, which are fixed.

.. list-table::
   :header-rows: 1

   * - Partition
     - West edge
     - East edge
     - North edge
   * - band slice (106.92 x 63.18)
     - band input (``band_in_*``, 33 pins, y 41.6 to 47.3)
     - every other port: estimates, terms, coefficients, register fields,
       clock, reset, scan (y 0.8 to 62.3)
     - none
   * - adaptation (151.2 x 134.46)
     - clock, reset and scan (y 1.1 to 11.9), terms of bands 0 and 1
       (y 13.1 to 68.0), coefficients of bands 0 and 1 (y 70.1 to 107.3)
     - none
     - terms and coefficients of bands 2 and 3 (x 5.4 to 28.6), register
       access (x 29.7 to 42.0), residual link (x 72.6 to 87.6)

Band inputs enter on the die's west edge and reach only their own slice, so
each slice keeps orientation R0 with its west edge behind a narrow column of
rows for the port buffers. Everything else of a slice leaves its east edge
towards the top's logic, which must then lie east of the slices. The slot is
too narrow for two slices side by side (2 x 106.92 > 170) or for a slice
beside the adaptation partition, so the four slices form one column and the
adaptation partition stands below them on the south edge, where clock, reset
and scan enter.

The adaptation partition is mirrored (MY). Its clock, scan and band 0 and 1
pins then face east, into the strip between the partition and the die's east
edge, and its band 2 and 3 pins lie at the east end of its north edge, right
below the top's logic column. Left at R0 those pins would face the west edge,
and the terms of bands 0 and 1 (130 nets) and the clock would have to cross
the link channel westward over the whole partition. Mirrored, the partition's
M5 pins stay on the slot's M5 tracks: a pin at x = 0.012 + 0.048 k in the
master lands at 152.28 - 0.012 - 0.048 k, and 152.256 is 3172 pitches.

Every partition origin lies on a 2.16 grid, which is a whole number of rows
(0.27) and of M4 tracks (0.048). The partitions' M4 edge pins then land on
the slot's M4 tracks without a shift. On a plain row grid three of the five
origins fell half a track off, and the placement step moved them 0.024 up.

Outline
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 170.0 x 403.38 = 68,575 um2 (goal at most 73,100 um2, at most 430 tall)
   * - core
     - 1.08 to 168.912 by 1.08 to 402.30 (3108 sites by 1486 rows)
   * - adaptation partition
     - MY at (1.08, 2.16)
   * - slices
     - R0 at x 5.40, y 144.72 + 64.80 b for band b
   * - band input column
     - 4.32, west of the slices
   * - channels between slices
     - 1.62
   * - link channel, between the adaptation partition and slice 0
     - 8.10
   * - east column, beside the slices
     - 56.59
   * - east strip, beside the adaptation partition
     - 16.63

The height is the partitions' own (134.46 + 4 x 63.18) plus the channels, the
margin of 1.08 at the top and 2.16 below the adaptation partition, so it is
set by the channels and the 2.16 grid. The width is the
slot's. ``flow/lockhart_nlc_slot/outline.py`` derives die and core from the
partitions' outlines and the settings of the level's ``config.mk`` and stops
on a height over 430 or a size off the row grid.

Channels
--------

Each channel's width comes from the nets that cross it and the tracks of the
layers that may run across it. The top routes M2 to M7, and M7 is upright, so
a channel that runs east and west has only M2, M4 and M6.

* Channels between slices (1.62). No net crosses between two slices: a slice
  has no pin on its north or south edge, and each band input column segment
  feeds only its own slice's west pins. The gap keeps the slices' own core
  margins apart and holds no rows (the row halo around partitions is 2.0).
  It is the smallest gap that keeps the slice pitch (64.80) on the 2.16
  grid.
* Link channel (8.10). West of the east column it carries the residual link
  (130 nets) from the east-edge ports to the partition's residual pins at
  x 64.7 to 79.7, about 90 long. The crossing supply there is 8.10 / 0.036 =
  225 M2 tracks, 8.10 / 0.048 = 168 on M4 and about 114 on M6 beside the
  M6 straps, 450 tracks after the global route reserves, so the link takes
  under a third. With the row halo on both sides the channel keeps 14 rows
  (3.78 tall) for the link registers, next to the partition pins they
  drive. A channel of 5.40 would hold the wires but only 4 rows.
* East strip (16.63, fixed by the width). It carries upright the terms and
  coefficients of bands 0 and 1 (192 nets), the partition's clock, reset and
  scan (11 nets), and the link and status ports that enter beside it (up to
  137 of 163), about 340 nets at its north end. At 0.036, 0.048 and 0.064
  on M3, M5 and M7, 16.6 gives about 1,050 tracks before the straps and
  about 900 after them, 2.6 times the nets. The port buffers of those pins
  stand in the strip at the pins, so the long part of each link wire (90 to
  140) runs from the port buffer to the link register.
* East column (56.59). It is the top's logic region, set by the slices'
  width. Every slice pin except the band input faces it.

Logic region
------------

Release 1.4's routed top holds 1,177 um2 of its own cells (9,497 instances
with taps, spares and buffers, sign-off figure ``cell_area_um2``). At the
flow's placement density of 0.50 that asks for about 2,400 um2 of rows. The
east column offers 52.6 x 252.7 = 13,300 um2 of rows after the halo, and the
east strip and link channel another 2,500, so the region is large enough five
times over and the cells gather next to the pins they serve: each band's
estimate adders and coefficient registers beside its own slice, the register
decode and link registers at the foot of the column next to the link channel.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Place
   * - ``band_in_*`` of band b
     - west
     - level with slice b's band input pins, 1.0 beyond them
   * - ``corr_out_*`` of band b
     - east
     - level with slice b, 2.0 in from its ends
   * - ``resid_in_*``
     - east
     - the 30 below slice 0, next to the link channel
   * - ``status_out_*``
     - east
     - the 13 below the link
   * - ``clk``, ``rst_n``, ``scan_*``
     - south
     - below the east strip

Clock trunk
-----------

The trunk starts at the ``clk`` pin on the south edge below the east strip and
climbs the middle of the strip (x 160.6) and then the east column. It has
five nodes of ``BUFx16f``: one halfway between the adaptation partition's
clock pin (y 14.1) and slice 0's (y 176.2), and one level with each slice's
clock pin (y 176.2 + 64.80 b). No trunk segment is longer than about 81
(the L top's longest is 69). Each partition clock pin has its own tap buffer
beside it, 46 from the trunk for the slices and 80 below the first node for
the adaptation partition, whose pin is padded most anyway. The top's own
registers hang on zone taps at the middle of their registers, one for each
slice's stretch of the column, one for the link registers, one for the input
registers and one for the gated registers, each on the trunk node nearest to
it.

The farthest partition pin (slice 3) lies about 363 up and 46 across from the
root, behind seven trunk and tap buffers. At about 20 ps a stage and 2 to 3 ps
for each 10 of M5 wire it arrives at 240 to 280 ps at SS, under the clock
plan's partition target of 290 ps, so the balance step pads every other
partition pin up to 290 ps and the top's registers to 480 ps (input
registers 462 ps), as on the L top. The first balanced layout read slice 3
at 283.5 ps unpadded and the other pins within 1.1 ps of 290 ps, and after
global routing every partition pin between 290.6 and 297.7 ps at SS,
inside the 290 +-15 ps window.

Power grid and bumps
--------------------

The grid is the L top's, laid over the slot: M1 and M2 rails, M5 and M6
straps in the top's rows, M7 straps every 5.4 across the whole die with one
VDD strap 1.35 west and one VSS strap 1.35 east of the slices' centre line,
M8 straps 6.0 apart and M9 pairs every 30 with one pair over the adaptation
partition's centre line. The partitions connect at their M6 straps through
the M7 straps. The bumps are on the M9 straps at M8 crossings every 30, from
y 6.08 (VDD) and 21.08 (VSS), which gives 84 VDD and 78 VSS bumps on the
slot's floorplan. The L top's top-level drop was 1.51% of the supply with 2%
shared out to it; the slot's current per bump is lower (the same power,
162 bumps), so the drop should stay within 2%, which the sign-off's static
drop check judges.

Spares
------

The spare clusters are the L top's (one cluster of 15 cells and a tie in
every 20 bin of the top's rows that holds logic after global placement), with
the metal revision's four pairs of tie cells placed side by side. The spare
check holds every logic cell within 45 of each spare type.

Layouts
-------

Four layouts were routed on the working build before the release (run
table, release-1.5 rows). Each reached detailed routing with no global route
overflow and ended with no routing violation.

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Partition clk pins at SS, routed
     - Result
   * - 1
     - the floorplan above, clock targets as the L top
     - 265.8 to 288.4 ps
     - slice 3 outside its 290 +-15 ps window; band inputs of slices 2 and
       3 over their 650 ps budget by 3.1 and 14.7 ps
   * - 2
     - clock targets raised by the measured 12 ps gap
     - 283.6 to 297.7 ps
     - SIGNOFF PASS; band inputs of slices 2 and 3 still over budget
       (653.7 and 663.5 ps) and slice 3's register fields (611.4 against
       600 ps)
   * - 3
     - clock wires estimated on M7
     - as layout 1
     - no change, since the router prices trunks by their routing layers
       (tools/README.rst)
   * - 4
     - the slices' band and register inputs timed against their budgets
       from the tree on
     - 282.4 to 298.5 ps
     - every slot check passes; budget report 94 of 94

The gap between the placement estimate of the clock and the routed clock
grows with the trunk's length: 2.6 ps at the adaptation partition and 9.6,
10.9, 15.2 and 17.7 ps at slices 0 to 3 in layout 1. The L top, whose trunk
is shorter, read within 4 ps. The slot's targets take the mean of
those gaps, rounded up to 12 ps.

The band inputs of slices 2 and 3 went over budget because the hold repair
at the tree, which times them through the slices' views, saw their clk pins
at FF about 12 ps later than routing left them and put a 33 ps buffer on
most of their bits. In layout 4 the flow times those pins against the budget
(650 ps and -20 ps from the slice's mean clock), as the L top already did for
the basis, reset and scan inputs, and no band input has a hold buffer. The
flow's own reading of that bound ends at -1.0 ps on ``band_in_data[120]``
into slice 3 at FF, while the budget report, which judges on sign-off's
terms, leaves every slice's band inputs 15.1 ps or more on the hold side and
18.5 ps or more on the setup side (slice 3, 631.5 against 650 ps).
