Lockhart-NLC floorplan
======================

Lockhart-NLC is an L-shaped die around the recombiner, which sits in the
notch in the northeast corner. The four band slices stack in the west arm,
the adaptation partition fills the south arm, and the top's own logic stands
in the strips between them. This note gives the outline of the adaptation
partition and of the top, their power grids, and the sizes and margins behind
them. The band slice's own outline is given in the band slice floorplan note.

All sizes are in um. An ASAP7 site is 0.054 wide and a row 0.27 tall, so every
outline below is a whole number of sites and rows.

Adaptation partition
--------------------

Outline
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 151.2 x 134.46 = 20,330 um2 (2800 sites by 498 rows)
   * - core
     - 149.04 x 132.30 = 19,718 um2 (2760 sites by 490 rows)
   * - core margin
     - 1.08 on every side
   * - routing
     - M2 to M6; the top reaches the partition on M6 at most

The height is held by the top. The partition fills the south arm, whose
height also sets the notch's, and the notch must stay at least 120 tall for
the recombiner, so the core keeps its 490 rows. The width comes from the
routed partition at the RTL freeze, whose cells, taps and SRAMs took
10,360 um2. At 52% that asks for a core of at most 19,923 um2, so 150.6 of
core width; we took 149.04, which leaves a little margin for repair. The
routed partition on this outline stands at 52.6% (runs/, closure on the
specified outlines). The earlier outline, 159.408 wide, was derived from the
synthesized netlist with an allowance for scan, the tree and repair, and the
routed partition stood at 49.8% in it.

SRAMs
~~~~~

Every signal pin of the three SRAM types lies on the west edge of its LEF on
M4, so the orientation decides which way the pins face.

.. list-table::
   :header-rows: 1

   * - Bank
     - Size
     - Place (lower left)
     - Orientation
   * - residual, ``fakeram_256x128``
     - 16.72 x 84
     - 79.96, 1.104
     - R0
   * - basis bands 0 and 1, ``fakeram_256x64``
     - 16.72 x 42 each
     - 106.68, 1.104 and 106.68, 43.344
     - R0
   * - basis bands 2 and 3, ``fakeram_256x64``
     - 16.72 x 42 each
     - 133.40, 1.104 and 133.40, 43.344
     - R0
   * - coefficients bands 0 to 3, ``fakeram7_64x28``
     - 14.63 x 6 each
     - 1.08, 108.624 upwards, 6.24 apart
     - MY

The capture banks stand in three columns of 84, on the south and east core
edges, each with a 10 wide pin channel on its west side. The pins face west
into the channel, towards the logic. A channel holds soft placement
blockages, so global placement leaves it to the SRAM wires and to the
buffers that repair puts there. The 256x128 column has 267 signal pins along
84, and the channel gives it 208 M5 and 277 M3 tracks across.

The coefficient banks stand in one column in the northwest corner of the
core, mirrored so that their pins face east, towards the update and load
logic. That corner lies between the register access pins on the north edge
and the coefficient bus pins on the west edge. We first had the column in
the middle of the west edge. On the same netlist the corner shortened the
path from ``cfg_in_*`` to the banks' write data from 105 to 56 um, and took
the placed WNS from -277 to -243 ps and the TNS from -195 to -149 ns.

Stacked banks stand 0.24 (five M4 tracks) apart. Every bank has a pin on
M4 only 0.048 above its lower edge, and with the banks abutted the router
left a spacing violation between the wire to that pin and the bank below,
on three coefficient banks and on both upper basis banks. With the gap the
routed partition has none.

Macros are placed by query: each master's instances are sorted by their
path, which gives band order, and a count other than the expected one stops
the floorplan. The sizes come from the masters, and the floorplan stops when
the columns leave less than 20 of logic east of the coefficient banks or do
not fit the core's height. ``place_macro`` moves each bank onto an M4 track, so the top
coefficient bank is placed one M4 pitch low to stay inside the core. Rows
are cut 2 around every SRAM.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Span
     - Layer
   * - ``clk``, ``rst_n``, ``scan_*``
     - west
     - 1 to 12
     - M4
   * - ``basis_in_*`` of band 0, then band 1
     - west
     - 13 to 40, 41 to 68
     - M4
   * - ``coef_out_data`` of band 0, then band 1 with ``coef_out_valid``,
       ``coef_out_index`` and ``coef_out_commit``
     - west
     - 70 to 87.7, 89.7 to 107.4, below the coefficient banks
     - M4
   * - ``basis_in_*`` and ``coef_out_data`` of bands 2 and 3
     - north
     - 1 to 28.6, over the coefficient banks
     - M5
   * - ``cfg_in_*``, ``cfg_out_*``
     - north
     - 29.6 to 42.6
     - M5
   * - ``resid_in_*``
     - north
     - 44.6 to 121.2
     - M5

The spans follow from the die and the coefficient banks' column, which
blocks M4 at the west edge above 107.4. The slices stand in band order along
the top's inner channel, band 0 lowest, and the channel is the only way to
the west edge. Bands 0 and 1 enter there in band order, so that no bus
crosses another in the channel. Slices 2 and 3 lie north of the partition,
so their terms and coefficients enter on the north edge and leave the
channel at the link strip. With every band on the west edge, as in release
1.0, the buses of slices 2 and 3 ran down the channel past slice 1, and the
top's global route ended 2,031 tracks over its adjusted capacity there.
At the top, the west edge faces the inner strip and the north edge the link
strip.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Width
     - Pitch
   * - M1, M2
     - rails under the rows
     - 0.018
     - 0.54
   * - M5
     - straps, upright, also over the capture banks
     - 0.12
     - 2.16
   * - M5
     - straps over the coefficient banks
     - 0.12
     - 1.08
   * - M6
     - straps, level; the partition's supply pins
     - 0.288
     - 4.32

The SRAMs' supply pins are M4 bars across their full width. A macro grid
puts M5 straps at the core pitch over each SRAM and joins them to the bars
and to the M6 straps. Each coefficient bank draws 2 mW through its thin
bars, which dropped 7.6 mV (1.09%) at the core pitch, so those banks have a
grid of their own with straps at half the pitch. The SRAM grids have no
halo: with a 2 halo, the stacked coefficient banks and the stacked basis
banks overlapped each other's grid areas, one coefficient bank was cut off
and vias at the basis banks' joint were dropped. There is no ring, since the
top's M7 straps cross the partition.

Placement
~~~~~~~~~

The correlators' ``AO332``, ``OA332``, ``AO333`` and ``OA333`` cells have
eight or nine inputs in a few sites. Packed side by side, they left single M2
gcell edges over capacity after global routing, at another place in each run.
Each of them therefore keeps a free site on either side when the rows are
legalized (``flow/adaptation/padding.tcl``), and the placer swells cells where
the routes pass 85% of capacity rather than 100%. The slice's placer does the
same from 90%.

Placed results
~~~~~~~~~~~~~~

SS is the slow corner (setup) and FF the fast one (hold), with the flow's
constraints and ideal clocks, after the placement's design repair and before
any timing repair.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - placed cells (scan flops, port buffers and repair included, taps not)
     - 5,351 um2, 40% of the free rows as the placer counts them
   * - utilization (cells, taps and SRAMs over the core)
     - 48.1%
   * - global routing estimate
     - routable; the fullest 1% of the placer's estimate asks for 96% of the
       target
   * - setup WNS, TNS at SS
     - +35.3 ps, 0 ps
   * - hold WNS, TNS at FF
     - -29.7 ps, -6,037 ps
   * - run time, floorplan and placement, 6 threads
     - 20 s (global placement 6 s), 0.9 GB

Synthesis now aims at 95% of the period and adds a 5% derate, since its
estimate counts neither the clock uncertainty nor the derate, and it may use
LVT and SLVT flops only. Into 9 fF at SS an RVT scan flop has 136 ps of
clock-to-output and 42 ps of setup, against 104 and 28 for the LVT one, and
the correlator's one-cycle accumulate has no room for the difference. The worst
ends are the scan output of the northern chain (+35.3 ps), then the
accumulators and the partial products of the correlator lanes (+43.7 ps and
more). Each chain now ends at the corner of its band that lies nearest its
own ``scan_out`` pin. The register paths from ``cfg_in_*`` meet their 450 ps
budget with 62.6 ps to spare.

Clock tree
~~~~~~~~~~

The partition uses the slice's tree stages. The tree is built of SLVT
buffers against M5's resistance, with a skew bound of 25 ps, and is padded
at its root to 190 ps at SS from ``clk`` to every flop and SRAM clock pin.
On placement estimates it aims 9 ps higher (``CLOCK_LATENCY_ESTIMATE_GAP``),
because flat timing reads the tree below its estimate. The bare tree lands
within one pad step of that aim, so the root buffer is trimmed
(``CLOCK_ROOT_TRIM_CELLS``) instead of padded.

Every SRAM of the partition is clocked through its own clock gate, which
the flow keeps as the macro's leaf (Lockhart-NLC clock plan, Gated SRAM
clocks):

- Before the tree is built, each gate's ``CLK`` pin is taken off ``clk``,
  so the tree builder sees neither the gate nor the macro.
- Each macro is given a branch. Only a branch whose flops take their clock
  from ``clk`` through tree buffers alone is used, because most of the
  partition's flops sit behind clock gates. Only a few branches reach
  ungated flops, so a branch takes two banks (``CLOCK_MACROS_PER_BRANCH``),
  and once all are full the nearest branch takes the rest.
- The gate becomes an ``ICGx8DC`` beside its macro, in the place of the
  former leaf buffer. It is fed by a ``BUFx16f`` leaf buffer beside the
  driver of the branch or of one of the two nets above it, whichever brings
  the macro's clock pin nearest the mean sink latency.
- After the tree the constraints are read again and setup and hold are
  repaired at SS and FF, with 10 ps of hold margin and -40 ps of minimum
  input delay. The SRAM inputs need about 50 ps of hold at every corner.

A branch that carries a macro's leaf buffer is sized up to a ``BUFx12f``
(``CLOCK_MACRO_BRANCH_CELL``). No branch of this partition carries one now,
since every SRAM leaf is a gate fed from its own buffer.

Routed results
~~~~~~~~~~~~~~

Figures of the final report, on the flow's extraction with each corner read
on its own, and of sign-off where marked. They are those of the layout
before the SRAM clock gates.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - clock latency, min / mean / max
     - 176.5 / 190.5 / 207.4 ps
     - 120.5 / 127.4 / 147.5 ps
   * - setup WNS, TNS
     - +8.0 ps, 0 ps
     - +121.9 ps, 0 ps
   * - hold WNS, TNS
     - +26.6 ps, 0 ps
     - +0.9 ps, 0 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells without fill and taps
     - 41,493, of which 192 clock buffers (9 SRAM leaves) and no pad buffer
   * - hold buffers
     - 3,841 (2,787 after the tree, 921 at global route, 133 in the routed
       ECO), 323 um2, 5.7% of the standard-cell area of 5,710 um2
   * - utilization (cells, taps and SRAMs over the core, sign-off)
     - 49.8%
   * - sign-off setup and hold slack, clock skew
     - +6.3 ps at SS, +0.2 ps at FF, 24.1 ps
   * - static drop on VDD (sign-off)
     - 5.34 mV (0.76%), at the coefficient banks
   * - global route overflow
     - 0
   * - router violations
     - 0
   * - run time, floorplan to views, 6 threads beside other runs
     - 184 s (tree 30 s, global route 24 s, detailed route 14 s, ECO 18 s,
       final 10 s, GDS 14 s, views 15 s)
   * - peak memory
     - 1.2 GB

In that layout each SRAM had a ``BUFx16f`` leaf at the end of its branch,
and the branches that took them were sized up to ``BUFx12f``. The latest
sinks were the two eastern basis banks (207.4 and 203.4 ps), whose leaves
sat about 145 um of wire from their branch. The worst hold end was the
residual capture register's input against the -40 ps minimum input budget.
The run records of the first routed partition and of its clock window are
in ``runs/``.

Top level
---------

Outline
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 276.48 x 271.89 rectangle (5120 sites by 1007 rows) = 75,172 um2
   * - notch
     - x 124.2 to 276.48, y 151.74 to 271.89 (152.28 x 120.15) = 18,296 um2,
       24.3% of the box
   * - core
     - the L, 1.08 inside the die and the notch
   * - routing
     - M2 to M7 for signals; M8 and M9 for the supply mesh

The top's die follows from its partitions. ``flow/lockhart_nlc/outline.py``
reads the partitions' outlines from their configurations and the strip
widths from the top's, and the floorplan's make step takes the die and the
core from it. It stops when the notch would be under 120 tall or an edge
would leave the site and row grid.

.. list-table::
   :header-rows: 1

   * - Term
     - Value
   * - west arm width: core margin, port buffer column, slice
     - 1.08 + 4.32 + 106.92 = 112.32
   * - inner channel, a plain channel
     - 11.88
   * - south arm width: adaptation partition and east margin
     - 151.2 + 1.08 = 152.28
   * - height: margin, four slices of 63.18 with three 5.67 channels, margin
     - 1.08 + 252.72 + 17.01 + 1.08 = 271.89
   * - south arm: margin, adaptation partition, link strip
     - 1.08 + 134.46 + 16.2 = 151.74
   * - notch height, at least the recombiner's 120
     - 271.89 - 151.74 = 120.15

The slices were made taller and narrower than before (64.26 against 58.59)
so that the west arm and the south arm with the notch have the same height,
and no empty rows stand above the top slice. Release 1.2 made them four rows
shorter (63.18), since the gated coefficient registers left the slice under
its 55% utilization, and the channels between them widened from 4.32 to
5.67 so that the notch stays at least 120 tall.

.. list-table::
   :header-rows: 1

   * - Part of the L
     - um2
   * - four slices
     - 27,020
   * - adaptation partition
     - 20,330
   * - west column of port-buffer rows and its margin (5.4 wide, full height)
     - 1,468
   * - three channels between slices (5.67 wide)
     - 1,819
   * - inner channel (11.88 wide, full height, beside the notch above the
       south arm)
     - 3,230
   * - link strip above the adaptation partition (16.2 tall)
     - 2,449
   * - margins at the south, north and east
     - 560
   * - the L
     - 56,876

The top's own cells (864 um2 after routing in release 1.0.1, 302 of them
hold buffers, and the taps) stand in the inner channel, the link strip and the west
column. The inner channel holds the subtraction and ``corr_out`` registers,
the slices' configuration and coefficient forwarding registers and the clock
trunk. The link strip holds the residual link's input registers, the packet
decoder and the status stream. The inner channel is filled to 8% beside
slice 0 and 41% beside slice 1 (the top's figures check), and is a plain
channel under the 12 limit either way.

L-shaped die
~~~~~~~~~~~~

OpenROAD takes a polygonal die. ``initialize_floorplan`` with six vertices
builds rows inside the L alone, the DEF carries the polygon, and
``place_pins -notch_edges`` puts pins on the notch's edges. The router's
checker then marks every pin on those inner edges (the pin placer warns for
all 188 of them), and sign-off allows no marker. We therefore use a
rectangular die with the notch closed:

- the core is the L, so no row enters the notch;
- a hard placement blockage covers the notch;
- an obstruction on every routing layer covers the notch, so neither the
  router nor the grid enters it;
- the notch's pins are placed one by one on their tracks, with their outer
  edge on the notch's line.

Each layer's obstruction stands 0.1 back from the notch edge that its own
wires end against: the horizontal layers from the upright edge, where the M4
pins are, and the upright layers from the level edge, where the M5 pins are.
Flush with the line, every one of the 295 notch pins routed with a short and
an end-of-line fault against the obstruction. The 0.1 strip is too narrow
for a wire in its layer's direction.

The abstract that OpenROAD writes closes every layer over the whole
rectangle. ``make lockhart_nlc-abstract`` writes the chip's LEF into
``build/lockhart_nlc/abstract/`` and cuts each of those obstructions into the
two arms of the L, so the notch is open on every layer for the recombiner.
The LEF's size stays the rectangle, since the kit's technology LEF has no
overlap layer to draw the L with. The run stops if any other obstruction
reaches into the notch.

Partitions
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Instance
     - Place (lower left)
     - Orientation
   * - ``u_slice0`` to ``u_slice3``
     - 5.40, 1.08 + 68.58 b, for band b
     - R0
   * - ``u_adapt``
     - 124.2, 1.08
     - R0

``flow/lockhart_nlc/geometry.tcl`` derives every position of the top's
floorplan. The notch comes from the core's rows (the rows that reach the
core's east edge end at the top of the south arm, and the longest row above
them ends on the notch's line), the partitions' sizes from their masters,
and the strips from the configuration. The macro placement, the pins, the
notch blockage, the port buffers, the grid's strap offsets, the bumps and the
clock trunk all read it, and the floorplan stops when the slices do not
fill the west arm, the adaptation partition's west edge is off the notch's
line, the inner channel differs from its setting, or a partition lands more
than 0.05 from its planned place (``place_macro`` snaps it to the tracks).
The chip's LEF finds the notch from the rows in the same way.

In R0 each slice has its band input on the die's west edge and its other
ports towards the inner channel, and the adaptation partition has its west
and north pins towards the channel and the link strip. Rows are cut 2
around every partition, so the 5.67 channels between the slices carry no
rows.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Span
     - Layer
   * - ``band_in_valid[b]``, ``band_in_data[32b+31:32b]``
     - west
     - the span of slice b's own band input pins, 1 wider at each end
     - M4
   * - ``clk``, ``rst_n``, ``scan_*``
     - south
     - x 107.32 to 129.2, below the inner channel
     - M5
   * - ``corr_out_*``
     - notch, upright edge (x = 124.2)
     - y 153.94 to 269.26, band 0 lowest
     - M4
   * - ``status_out_*``
     - notch, level edge (y = 151.74)
     - over the adaptation partition's register access pins
     - M5
   * - ``resid_in_*``
     - notch, level edge (y = 151.74)
     - over the adaptation partition's residual pins
     - M5

Every port but ``clk`` gets a buffer next to its pin after global
placement. The band inputs' buffers stand in the column of rows between the
west edge and the slices. Every port buffer is marked not to be touched,
because a later repair took out the buffer of ``rst_n``, whose only load is
the reset synchronizer.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Width
     - Pitch
     - Where
   * - M1, M2
     - rails
     - 0.018
     - 0.54
     - the top's rows
   * - M5
     - upright straps
     - 0.12
     - 2.16
     - the top's rows
   * - M6
     - level straps
     - 0.288
     - 4.32
     - the top's rows
   * - M7
     - upright straps, VDD and VSS 2.7 apart
     - 0.544
     - 5.4
     - whole L, partitions included
   * - M8
     - level straps, VDD and VSS 3 apart
     - 1.6
     - 6
     - whole L
   * - M9
     - upright straps in pairs, VDD and VSS 4 apart; the top's supply pins
     - 1.6
     - 30
     - whole L

The partitions' supply pins are their M6 straps. Their abstracts close M1 to
M6 over their whole area, so the top's M5 and M6 straps stop at them, and a
macro grid only adds the vias from the partitions' M6 to the M7 straps that
cross them.

Cuts above M6 are placed at a pitch that keeps the kit's cut spacing: 0.078
on V6 and V7 (0.032 cuts, spacing 0.045 and 0.046) and 0.114 on V8. The
platform gives M8 and M9 no resistance, so the final report needs a
``set_layer_rc`` for them before its drop analysis.

Bumps stand on the M9 straps, one of each rail every 30 along its straps,
on every fifth M8 strap of the rail, with the VSS bumps 15 above and 4 beside
the VDD ones, and none over the notch. The grid's last step writes their
feed points (61 on each rail) as sign-off's ``power.sources`` to
``power_sources.toml`` in the top's results.

Sign-off draws each partition's power at the nodes of its M6 straps on its
centre line, each partition's own sign-off figure at the workload
(Lockhart-NLC power).
The drop then sits in the M6 strap between that line and the nearest M7
strap, and in the M8 straps between the M7 straps and the bump columns. The
M7 straps therefore stand 1.35 on either side of the slices' centre line
(x 58.86, derived from the placed slices), the M8 straps of a rail are 6
apart, and an M9 pair is centred on the adaptation partition's centre line
(x 198.72). The gap between M8
straps is 1.4, since the kit asks 1.0 beside wide M8, and a 0.9 gap left
106 router violations. On a 30 pitch with 1.6 straps, the drop was 3.24% at
the slices.

Partition views
~~~~~~~~~~~~~~~

The top reads each partition as a LEF abstract and a Liberty view for SS
and for FF, from ``build/lockhart_nlc/partitions/``. ``make LEVEL-views``
copies there the routed views that the partition's handoff target has
written, as soon as they exist. Until then it writes them from the
partition's database at ``VIEW_STAGE`` (``3_place`` by default), each corner
in a session of its own, with the partition's ``views.sdc``, which has no
driving cell, and the platform's own library releases for the corner. A
placed partition has an ideal clock, so its view carries the latency that
its tree will be padded to: 190 ps at SS and 115 ps at FF. Without it, the
placed adaptation view asked the top for 65 ps too much hold at FF. The
views only read the partitions' results, and every later stage of the top
reruns when a view changes.

Placed results
~~~~~~~~~~~~~~

Figures on the partitions' routed views, whose clock pins carry the
partitions' own trees, with the top's clock still ideal.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - top cells after placement
     - 678 um2 (3,617 cells synthesized, 1,088 registers, 215 port buffers)
   * - scan chains 20 to 23
     - 272 flops each, stitched by location
   * - setup WNS, TNS at SS
     - +11.4 ps, 0 ps
   * - worst scan output at SS
     - +156.0 ps (``scan_out[15]``, through band slice 3)
   * - hold WNS at FF, ideal clocks
     - +15.4 ps
   * - run time, floorplan and placement, 6 threads
     - 19 s

The worst setup end is the top's own subtraction register
(``corr_out_data[88]``, from the fold estimate register), whose difference
is a ripple chain of 16 full adders. The top's own chains are stitched by
the shared stitcher from port 20 on, each turned to end next to its
``scan_out`` pin on the south edge.

Every port but ``clk`` gets a buffer next to its pin after global placement
(``flow/lockhart_nlc/place_ports.tcl``), 355 in all. Sign-off asks for one at
every port that switches.

Routed results
~~~~~~~~~~~~~~

Figures of the final report, on the flow's extraction with each corner read
on its own. The clock figures and the trunk are in the clock plan note.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - setup WNS, TNS
     - +26.2 ps, 0 ps
     - +235.3 ps, 0 ps
   * - hold WNS, TNS
     - +28.0 ps, 0 ps
     - +10.4 ps, 0 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells without fill and taps
     - 822 um2, of which 697 hold buffers (58.9 um2, 7.2%)
   * - global route overflow
     - 0, after two extra rounds
   * - router violations
     - 0
   * - routed wire
     - 90,800 um, signals on M2 to M7
   * - run time, import to final report, 6 threads
     - 45 s of tool time (tree 12 s, global route 6 s, detailed route
       2 s); GDS merge 22 s

The worst setup ends are the band inputs of slice 3, whose paths run from
the west pins through their port buffers into the slice (+26.2 ps). Sign-off
reads +33.8 ps of setup at SS (``band_in_data[126]`` into slice 3) and
+10.2 ps of hold at FF (the fold estimate register into ``corr_out_data``),
and a static drop of 1.81% on VDD and 1.70% on VSS, both at the adaptation
partition's centre. The hold buffers rose from 419 to 697 between the
top's first build on the settle RTL and the signed-off one, which differ in
the routed ECO's setup margin and in the adaptation partition's tree (9 ps
earlier); they stay under the 8% limit.

Bumps stand where each rail's own M8 and M9 straps cross, so a bump's
current goes straight down the via stack. Standing 7.5 um short of those
crossings, every bump fed its current along the thin M9 strap, and sign-off
read a drop of 32 mV (4.6%) at slice 0.

The top's GDS merges each partition's GDS from a copy in which the
partition's via cells are renamed (``lockhart_nlc-partition-gds``). The merge
joins cells by name, and the top's grid makes via cells of the same names
with other shapes, so the merged slice was no longer drawn as its own GDS.

Clip counters of release 1.1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Releases 1.1 and 1.1.1 patched the clip counters into release 1.0.1's
routed top by a functional ECO. It legalized the new cells into free sites,
put the new registers on the top's chains and on new clock leaves, and moved
or resized none of the start cells. Release 1.2 builds the top from its RTL
with the counters in it, like the partitions.

Spare cells
-----------

From release 1.4 every level carries spare cells, so that a later change
can be made in metal alone. We size them for the fixes that such a change
usually takes:

- a missing or wrong inversion, and a select or enable that must be
  inverted: an inverter;
- a new connection that is long or loaded: a buffer;
- a term added to an enable, a load or a reset: a two-input NAND or NOR,
  or an AND-OR or OR-AND where the term joins a sum of products;
- a parity, compare or toggle fix: an XOR;
- a bit taken from another source: a 2:1 mux. The kit has none, so an
  AO22 with one of the cluster's inverters on the select stands for it;
- a decode of a register field of up to 16 bits (a terminal count, a
  limit, an address match) that gates an enable: four four-input gates on
  the field, one four-input gate to join them, an inverter and a two-input
  gate to apply the result.

The field decode is the largest of these. One cluster holds two four-input
NAND and two four-input NOR gates, so two or three neighbouring clusters
hold one decode, together with the rest of the list:

.. list-table::
   :header-rows: 1

   * - Type
     - Cell
     - In each cluster
   * - inverter
     - ``INVx1``
     - 2
   * - buffer
     - ``BUFx2``
     - 1
   * - NAND2, NOR2
     - ``NAND2x1``, ``NOR2x1``
     - 2 each
   * - NAND4, NOR4
     - ``NAND4xp75``, ``NOR4xp75``
     - 2 each
   * - AND-OR, OR-AND
     - ``AO21x1``, ``OA21x2``
     - 1 each
   * - XOR
     - ``XOR2x1``
     - 1
   * - 2:1 mux
     - ``AO22x1``
     - 1

Every spare is RVT, the slowest and least leaky flavour, because a metal
change cannot resize or swap a cell. A cluster is 15 cells and one tie-low
cell, 1.87 um2 in all. The tie holds every input of its cluster low, and
the outputs stay open. We add no spare flops: a metal fix that needs a new
register would also need a clock leaf and a scan position, and none of the
fixes above does.

Spread and count
~~~~~~~~~~~~~~~~

``flow/common/spares.tcl`` runs after global placement. It cuts the core
into bins of 20 um (``SPARE_PITCH_UM``) and puts one cluster at the centre
of the logic of every bin that holds any logic cell, so the spares follow
the logic and leave the SRAMs' and partitions' areas alone. Detailed
placement legalizes the cluster around that point, and from then on the
spares, their ties and the metal revision cells are held in place
(``flow/common/spares_hold.tcl``) and kept from every repair (dont_touch).

A logic cell and the centre of its bin's logic are at most two pitches
apart (40 um, Manhattan). Legalization spreads a cluster over up to about
5 um, so every logic cell has a spare of each type within 45 um. That is
the reach that the project's spare check holds each level to
(``make LEVEL-spares``). What a fix at that reach costs in setup slack is
measured in Margin for a metal fix, below. A first cut that left bins of
fewer than ten logic cells empty put one input buffer of the adaptation
partition 42 um from every type.

On the release 1.4 layouts the spare checks read:

.. list-table::
   :header-rows: 1

   * - Level
     - Bins with logic, clusters
     - Spares
     - Spare and tie area
     - Farthest logic cell from a spare of each type
   * - band slice
     - 24
     - 360
     - 44.8 um2
     - 20.3 um
   * - adaptation
     - 48
     - 720
     - 89.6 um2
     - 21.5 um
   * - top
     - 64
     - 960
     - 119.4 um2
     - 19.4 um

The slice's routed utilization rose from 56.4% to 57.0% with them, and the
adaptation partition's from 52.9% to 53.0%.

Metal revision cells
~~~~~~~~~~~~~~~~~~~~

The top's four revision bits are each a tie-low and a tie-high cell
(``u_metal_revision``). The floorplan's tie repair would replace each of
them by new tie cells at every load, and dead logic removal would take the
unused one, so ``flow/common/revision_hold.tcl`` keeps both cells and
their nets from the first layout step on. After global placement the
unused cell of each bit is put beside the one in use, detailed placement
legalizes them, and the flow stops unless both cells of every bit stand
side by side in one row. Flipping a bit then moves its loads from one
cell's output to the other's, a wire of about a micron.

Margin for a metal fix
~~~~~~~~~~~~~~~~~~~~~~

A metal fix puts a spare gate into a path. The path then pays the gate's
own delay, the extra load on its driver, the wires out to the spare and
back, and the longer setup time of a flop behind a slow edge. The spares
are RVT and mostly of the smallest drive, so at SS the gate and its load
cost far more than the wire's own RC. We measured the cost on the
metal-only ECO of release 1.4.1 (``make metal-fix-clip``) and on the slice
(``make metal-fix-slice``). Both run ``scripts/timing/metal_fix.tcl`` in the
router's timer, and ``scripts/timing/metal_fix.py`` compares the paths.

The ECO put one OA21x2 into the D path of each band's clip flag. The setup
slack at SS of those endpoints in sign-off's own timing check (func mode)
of release 1.4's and release 1.4.1's release runs gives its cost:

.. list-table::
   :header-rows: 1

   * - Band
     - Wire from the flag's driver to its D pin
     - Release 1.4
     - Release 1.4.1
     - Cost
   * - 0
     - 30.8 to 39.7 um
     - +391.5 ps
     - +334.1 ps
     - 57.4 ps
   * - 1
     - 0.4 to 6.0 um
     - +74.5 ps
     - +27.5 ps
     - 46.9 ps
   * - 2
     - 1.0 to 21.9 um
     - +102.2 ps
     - +38.1 ps
     - 64.2 ps
   * - 3
     - 4.4 to 23.8 um
     - +135.5 ps
     - +76.2 ps
     - 59.3 ps

The wires are Manhattan distances between the cells on the path. Band 1's
spare stands beside the flag, so its 46.9 ps is nearly the gate alone:
sign-off's path report gives the OA21 43.7 ps, and our report adds 5.4 ps
at the NOR2 that now drives it and gives back 2.0 ps of setup time at the
sharper edge. The top's worst setup fell by only 14.3 ps (+41.9 to
+27.5 ps), because release 1.4's worst path was a band input.

On the slice, the script takes a copy of release 1.4's routed database and
its worst register-to-register setup path
(``u_inband.g_phase[1].upper_q[43]`` to ``quotient_q[18]``, +12.0 ps on the
flow's extraction). It puts a spare-type gate between the endpoint flop and
its net, with the path on A1 and the other inputs on tie cells, at 0, 20 and
45 um from the flop and away from the driver. At 45 um the wires therefore
run 45 um out and 45 um back. The path is timed on placement estimates
before and after, and reads -6.8 ps as built.

.. list-table::
   :header-rows: 1

   * - Gate
     - At 0 um
     - At 20 um
     - At 45 um
   * - ``OA21x2``
     - 37.0 ps
     - 67.2 ps
     - 109.8 ps
   * - ``AO21x1``
     - 32.6 ps
     - 74.1 ps
     - 137.1 ps

At 45 um the OA21x2's 109.8 ps is made of 13.5 ps in the two wires, 71.3 ps
in the gate (36.6 ps unloaded), 25.8 ps of added setup time at the flop,
and -0.9 ps where the worst path moved to ``upper_q[45]``. A 45 um wire
alone adds under 7 ps, but a metal fix at that reach costs about ten times
as much.

We checked the estimates on the ECO. On placement estimates the two top
layouts give bands 1 to 3 costs of 52.5, 69.9 and 65.9 ps, within 1.6 ps of
the same timer on sign-off's extraction (51.7, 69.6 and 64.4 ps), and band
0 8.2 ps less. That timer reads those three 4.8 to 5.4 ps above sign-off,
at the OA21 whose two A inputs share one net (tools/README.rst). On release
1.4's clip paths of bands 1 to 3, which have no such gate, the two agree
within 0.12 ps, and the slice's gate takes the path on one input only.

The cost of a metal fix at the reach is taken as the OA21x2's 109.8 ps,
the stronger of the two spares and the gate that the ECO used. A fix with
a weaker spare must take one nearer than the reach. The slack that a path
needs for the fix adds the gaps between the timing where it is read and
flat timing, measured on release 1.0 (runs/, hand-off corrections after
release 1.0):

- in the slice's routed ECO, 2.8 ps to sign-off and 9.0 ps to flat timing,
  so 2.8 + 9.0 + 109.8 = 121.6 ps, rounded up to 122 ps
  (``ECO_VT_KEEP_PS`` of the next implementation, Lockhart-NLC power,
  Flavour by slack);
- at the slice's sign-off, 9.0 + 109.8 = 118.8 ps, so 119 ps;
- at the adaptation partition's sign-off, 10.3 ps to flat timing (+28.6 to
  +18.3 ps), so 121 ps;
- at the top's sign-off, 110 ps, since no gap to flat timing was measured
  for the top's own paths.

``make metal-fix-margins`` counts the setup endpoints at SS that keep that
slack in each run's sign-off timing table of func mode. The table holds a
row for every endpoint: sign-off's 12,890 timed endpoints of the slice are
the 5,191 of func mode and the 7,699 of shift mode.

.. list-table::
   :header-rows: 1

   * - Level and run
     - Needed
     - Setup endpoints
     - Keeping it
     - Worst setup
   * - band slice, release 1.4
     - 119 ps
     - 5,191
     - 4,194 (80.8%)
     - +16.1 ps
   * - band slice, routed ECO at 122 ps
     - 119 ps
     - 5,191
     - 4,343 (83.7%)
     - +20.2 ps
   * - adaptation, release 1.4
     - 121 ps
     - 9,712
     - 8,026 (82.6%)
     - +25.3 ps
   * - top, release 1.4
     - 110 ps
     - 3,302
     - 3,074 (93.1%)
     - +41.9 ps
   * - top, release 1.4.1
     - 110 ps
     - 3,302
     - 3,072 (93.0%)
     - +27.5 ps
   * - slot derivative, working build of release 1.5
     - 110 ps
     - 3,302
     - 3,107 (94.1%)
     - +27.7 ps

About one endpoint in five of each partition cannot take a fix at the full
reach, and neither can the clip flags of bands 1 to 3 of release 1.4.1.
At 122 ps the slice's flavour swaps leave room on 149 endpoints that 12 ps
took below it. The runs read the sign-off folders of the release runs of
release 1.4 and 1.4.1 and the slot's sign-off of its fourth layout on the
working build (``metal_fix.py margins`` on that folder), and the routed ECO
at 122 ps is the one in the power note. The top's gap to flat timing and the other spare types were not
measured.

Global routing
--------------

The global router works on gcells of 0.57 at every level and counts a wire
only where it crosses a gcell edge. Pin access, short local nets and via
landings stay inside one gcell, yet each takes a track there that a route
through the gcell can no longer use. Every routing layer therefore keeps a
reserve, a share of its tracks that the global routes may not fill. Each
level sets its shares in ``GLOBAL_ROUTING_RESERVE`` in its ``config.mk``, and
``flow/common/fastroute.tcl`` applies them at the floorplan step and stops on
a routing layer without one. M1 holds the cell pins and the rails and is not
a layer of the global router.

Tracks under the straps
~~~~~~~~~~~~~~~~~~~~~~~

The router takes the tracks under the straps, rails, macros and the flops'
own M2 out of its capacity before any reserve, so the reserve leaves them
out. We checked this on the strap layers against the tracks that the straps
block with the kit's spacing to wide metal (0.072 on M5 to M7): 10 M5 tracks
for a pair of 0.12 straps 0.072 apart, 13.25 M6 tracks for a pair of 0.288
straps 0.096 apart and 11.25 M7 tracks for one 0.544 strap. The tracks are
those of the layer times the gcells along them, and the routable ones are
summed from the router's gcell grid at no reserve
(``scripts/routing/gcell_capacity.tcl``).

.. list-table::
   :header-rows: 1

   * - Level, layer
     - Tracks
     - Routable
     - Taken out by the router
     - Blocked by the straps
   * - band slice, M5 (pairs every 5.4)
     - 245,080
     - 222,108
     - 9.4%
     - 8.9%
   * - band slice, M6 (pairs every 5.4)
     - 184,569
     - 155,023
     - 16.0%
     - 15.7%
   * - adaptation, M5 (pairs every 2.16)
     - 740,250
     - 577,331
     - 22.0%
     - 22.2%
   * - adaptation, M6 (pairs every 4.32)
     - 556,765
     - 446,987
     - 19.7%
     - 19.6%
   * - top, M7 (a strap every 2.7, and the notch)
     - 2,060,640
     - 1,153,231
     - 44.0%
     - 26.7%, with the notch's 24.3% of the die 44.5%

The two agree within half a point, and the slice's M5 also loses the tracks
under the deskew line's denser straps. The straps therefore add nothing to
the reserve. On M2 the router takes out 34% of the slice's tracks and 42% of
the adaptation partition's, for the rails (one track in seven), the flops'
own M2 and the memories.

Reserve of each layer
~~~~~~~~~~~~~~~~~~~~~

A layer's reserve is the sum of two parts, rounded up to a whole percent:

- Local metal: the tracks that detailed routing takes inside single gcells,
  as a share of the routable tracks. ``scripts/routing/track_use.py``
  counts, for every gcell under the rows and 2 clear of the macros, the
  tracks that hold signal metal, less half a track for each gcell edge that
  the metal crosses on that track, which the global router does see. It
  reads the level's routed layout as DEF, against the routable tracks that
  ``scripts/routing/gcell_capacity.tcl`` reads off the same DEF.
- ECO headroom: 5% of the routable tracks, for the nets that a later metal
  ECO routes through gcells that are already full, such as the routed
  ECO's hold buffers (1,133 nets rerouted in the release 1.3 adaptation
  partition).

The local metal below is measured on the release 1.3 layouts, the final DEF
of every level in the working build of 7dd0e72, which is byte for byte the
release run's. Each level there was routed at the reserves that its
``config.mk`` sets and passed the route gate as set. The first shares came
from run A, routed with no reserve (Runs, below), and are given beside them.

.. list-table::
   :header-rows: 1

   * - Level, layer
     - Local, run A
     - Local, release 1.3
     - Reserve by the rule
     - Reserve set
   * - band slice, M2
     - 35.7%
     - 35.8%
     - 41%
     - 41%
   * - band slice, M3
     - 16.5%
     - 16.5%
     - 22%
     - 22%
   * - band slice, M4
     - 7.6%
     - 7.6%
     - 13%
     - 13%
   * - band slice, M5
     - 4.3%
     - 4.3%
     - 10%
     - 10%
   * - band slice, M6
     - 1.6%
     - 1.6%
     - 7%
     - 7%
   * - adaptation, M2
     - 23.1%
     - 23.3%
     - 29%
     - 29%
   * - adaptation, M3
     - 13.2%
     - 13.1%
     - 19%
     - 19%
   * - adaptation, M4
     - 7.3%
     - 6.8%
     - 12%
     - 12% (13% in release 1.3)
   * - adaptation, M5
     - 4.2%
     - 3.8%
     - 9%
     - 9% (10% in release 1.3)
   * - adaptation, M6
     - 1.9%
     - 1.6%
     - 7%
     - 7%
   * - top, M2
     - 9.2%
     - 9.2%
     - 15%
     - 15%
   * - top, M3
     - 5.2%
     - 5.2%
     - 11%
     - 11%
   * - top, M4
     - 3.9%
     - 3.8%
     - 9%
     - 9%
   * - top, M5
     - 2.0%
     - 1.9%
     - 7%
     - 7%
   * - top, M6
     - 1.7%
     - 1.7%
     - 7%
     - 7%
   * - top, M7
     - 0.7%
     - 0.7%
     - 6%
     - 6%

Every reserve holds on the release layouts except two of the adaptation
partition's. Its local metal fell by 0.5 of a point on M4 and by 0.4 on M5,
so the rule now gives 12% and 9% against the 13% and 10% that release 1.3
set. Release 1.4 sets them to the rule's 12% and 9%.

Pin access is most of the local metal on M2. Every cell pin is on M1, and
a gcell of the slice holds on average 3.31 M2 tracks with a via up from M1,
of 3.59 local M2 tracks, against 10.0 routable M2 tracks (adaptation 2.54
and 2.54 of 10.9, top 1.06 and 1.07 of 11.7). Most of those pins go on to
M3, which takes the next share. The levels differ by their cell density:
the slice is placed at 56%, the adaptation partition at 40% with padded
correlator cells, and the top's cells stand in its channels.

The reserve covers the mean. One gcell in ten holds 6 or more local M2
tracks in either partition (6.5 in the slice and 6.0 in the adaptation
partition at the 90th percentile), and detailed routing moves that excess
into the neighbouring gcells. The router takes a reserve off the whole
tracks of every gcell edge and rounds the rest down, so its capacity report
shows larger cuts than the shares asked (45.6% of the slice's M2 for 41%,
16.9% of its M5 for 10%).

To measure a level again, ``gcell_capacity.tcl`` runs in the flow's own
router (tools/README.rst) with ``LEFS``, ``DEF``, ``LAYERS`` (M2-M6, or
M2-M7 at the top) and ``OUT`` set, and ``track_use.py`` then reads the same
DEF with the macros' LEFs (the partitions' abstracts at the top) and that
capacity file. Its capacities must be the flow router's: OpenROAD's own
router counts 10.7 routable M2 tracks in a slice gcell where the flow's
counts 10.0, which would take 2.2 points off the slice's M2 share.

Runs
~~~~

Runs A and B gave the first shares, before the speed grade was committed.
Both ran every level's flow at the 909 ps clock on 4 threads, in a clone of
fe98b4e with trial 1's uncommitted constraints (runs/, release 1.3 rows),
the top with the partitions' routed views of that clock. Run A routed with
no reserve on any layer, and its partitions repeat trial 1's global routes.
Run B routed with the reserves above and also had the overflow count and
route gate below, all uncommitted until fcdac6f. Overflow is in tracks over
the adjusted capacity.

.. list-table::
   :header-rows: 1

   * - Level, run
     - Overflow of the first routes, then after the router's extra rounds
     - Overflow read by the gate
     - Detailed route violations, first pass and final
   * - band slice, A
     - 26 on 22 edges, then 0
     - 0, by the former report reader
     - 2,156, 0
   * - band slice, B
     - 595 on 388 edges, then 0
     - 0
     - 2,309, 0 (ECO: 86 nets, 0)
   * - band slice, release 1.3
     - 544 on 351 edges, then 0
     - 0
     - 2,071, 0 (ECO: 76 nets, 0)
   * - adaptation, A
     - 1,086 on 789 edges, then 0
     - 0, by the former report reader
     - 3,555, 0
   * - adaptation, B
     - 4,307 on 2,447 edges, then 0
     - 0
     - 3,452, 0 (ECO: 770 nets, 0)
   * - adaptation, release 1.3
     - 3,713 on 2,305 edges, then 0
     - 0
     - 3,668, 0 (ECO: 1,133 nets, 0)
   * - top, A
     - 130 on 87 edges, then 0
     - 0
     - 288, 0
   * - top, B
     - 914 on 660 edges, then 0
     - 0
     - 263, 0 (ECO: none)
   * - top, release 1.3
     - 757 on 572 edges, then 0
     - 0
     - 278, 0 (ECO: none)

Neither run met the flow as released. The partitions' global routes missed
hold at FF by 19 to 33 ps in both runs, under the route gate's -5 ps floor,
so their detailed routes ran only because ``ROUTE_GATE_HOLD_PS`` was lowered
to 25 or 40 on the make command line. The top passed the gate as set. Run
A's partitions were routed globally before the gate read the router's own
figure, and run A's detailed routes ran without the routed ECO. Run B was
placed anew at the reserves, so its placements differ from run A's. Sign-off
was not run on either run, and neither build was kept. This is why the
shares were measured again on the release layouts, which passed the gate as
set and carry the routed ECO.

Route gate
~~~~~~~~~~

Detailed routing starts only from clean global routes
(``flow/common/route_gate.tcl``). The router keeps each gcell's capacity and
usage in the database and updates them with every route, the incremental
routes after the repairs included. The usage counts the routes, the blocked
tracks and the reserve. After the stage's last route,
``flow/common/route_overflow.tcl`` sums for each routing layer the usage
over the capacity and writes the layers and their total to
``5_1_grt_overflow.txt``, with that source on the first line. A gcell over
its capacity by a fraction of a track counts as a whole track, so that no
excess is rounded away and the track count is never below the gcell count.
On the slice with a test reserve of 55% the sum equalled the overflow that
the router reported itself, 1,244 tracks on 1,207 edges after a first route
and 354 on 302 after an incremental route. Capacity and usage are whole
tracks in every gcell of the release 1.3 layouts, so the count is the same
there with or without the rounding up.

The gate fails when the file is missing, names another source, holds a line
that it cannot read, a layer with fewer tracks than gcells over, or layers
that do not add up to its total, and it fails on any overflow, at every
level. The router's congestion report files still show
where edges are over, but no figure is taken from them: the router writes
none for a clean route, and they list fewer entries than the edges over
(278 for 302 in the same test).

``make test-route-gate``, part of CI, runs the three scripts in plain tclsh
on a made-up gcell grid and on planted files. A clean grid and a full set of
reserves must pass. A grid 3 tracks over, a grid with one gcell 0.3 of a
track over, a database without routes, a missing file, an empty file, a
file of the former report reader, an unreadable total, no layer line, a
garbled layer line, layers that do not add up to the total, a layer with
fewer tracks than gcells over and a routing layer without a reserve must
each fail with their own message, 17 cases in all. The scripts of release
1.2 fail 13 of the first 14. They wrote 0 for the grid 3 tracks over and for
the database without routes, their gate passed that grid and the former
file, and their reserve script set every layer to 0 whatever the level
asked. The count of release 1.3, which rounded each gcell's excess, wrote 0
tracks on 1 gcell for the grid 0.3 of a track over, and its gate passed
both that grid and the planted layer with fewer tracks than gcells.

Open items
----------

None of the floorplan's own targets is open. The routed partitions' and the
top's utilization, hold buffer share, SLVT share and widest plain channel
are in the checks record (Project checks, Layout figures), and the static
drop of every level in its sign-off report (``ir``).
