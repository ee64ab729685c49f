Top grid and port buffers
=========================

The routed top failed two layout items in its full sign-off: the static
drop at the slices' centres (3.24% on VDD, 2.01% on VSS, against the top's
2%) and the port buffers of the 132 band inputs and ``rst_n``. Both are
mended in the floorplan, and the top was rebuilt from the floorplan to the
GDS four times at 6 threads, about a minute of tool time each.

Drop at the partitions' centres
-------------------------------

Sign-off draws each slice's 19.2 mW at the nodes of its M6 straps on the
slice's centre line. The current map of the failing run showed two losses
of about the same size at ``u_slice0``:

.. code-block:: text

    M8,53.9790,24.2070,M8,62.9460,24.0480,4.159e-03
    M6,63.1800,23.8710,M6,66.7980,23.8710,2.540e-03

The first is the M8 strap carrying 4.2 mA over 9 um from the bump column at
x 53.58 to the M7 straps over the slice, about 9 mV. The second is the
slice's own 0.288 um M6 strap carrying 2.5 mA over 3.6 um to the nearest
VDD M7 strap, about 12 mV. Vias and M7 took the last 2 mV.

A probe in the build folder takes the floorplan database, runs the grid and the
bump script, and solves the drop with the same layer resistances and feed
points. On the failing grid it read 22.67 and 14.08 mV, as sign-off did. It
led to three changes:

- M7 straps of each rail 5.4 um apart instead of 10.8, placed 1.35 um on
  either side of the slices' centre line;
- M8 straps of each rail 6 um apart instead of 30, with bumps on every
  fifth one, so a bump row stays 30 um apart;
- M9 straps in VDD and VSS pairs 4 um apart every 30 um, with one pair over
  the adaptation partition's centre line.

The first rebuild (M8 at 10 um) brought the slices to 10.5 mV, but sign-off
now also draws the adaptation partition's 77.1 mW at its centre, which the
failing run had at 0 mW. That read 17.3 mV (2.47%). M8 at 5 um with a 0.9 um
gap then left 106 M8 spacing violations, because the kit asks 1.0 um beside
wide M8; at 6 um with a 1.4 um gap the route ended with none.

Port buffers
------------

The slices now stand 4.32 um inside the west core edge, which leaves a
column of rows 2.32 um wide beside the 2 um row halo. The port buffer hook
buffers the band inputs too, next to their pins, and marks every port buffer
as not to be touched, since a later repair had taken out the buffer of
``rst_n``. The inner strip narrowed from 19 to 14.68 um and still routed
clean. Setup at SS lost about 30 ps, and the worst end is now a band input
of slice 3 (``band_in_data[126]``, +26.4 ps in the flow, +33.9 ps in
sign-off). Hold at FF thinned to +1.9 ps in sign-off, at ``scan_in[20]`` into
the first register of its chain, which the ECO leaves alone above 3 ps in
the flow's extraction.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - drop on VDD
     - 3.24%, 22.7 mV at ``u_slice0``
     - 1.81%, 12.7 mV at ``u_adapt``
   * - drop on VDD at the slices
     - 22.7 mV
     - 9.6 mV
   * - drop on VSS
     - 2.01%, 14.1 mV at ``u_slice1``
     - 1.71%, 11.9 mV at ``u_adapt``
   * - ports without a buffer
     - 133
     - 0 (355 port buffers)
   * - setup WNS at SS, sign-off
     - +60.7 ps
     - +33.9 ps
   * - hold WNS at FF, sign-off
     - +7.2 ps
     - +1.9 ps
   * - hold buffers
     - 370
     - 366
   * - M8 straps of each rail, M7 pitch
     - 30 um, 10.8 um
     - 6 um, 5.4 um
   * - bumps, VDD and VSS
     - 70 and 75
     - 70 and 70

The after figures are from sign-off's ir, electrical and slack checks.
Flat timing across the partitions read +16.1 ps of setup at SS and +3.1 ps
of hold at FF (shift mode), and the figures and flat clock checks passed. The
full sign-off has not run on this layout, so DRC and LVS of the new grid,
the density of M8 (53% of the layer) and the remaining checks are
unchecked. The pending rows of the drop and port buffer items now fail
because nothing fails under them, and must be removed.
