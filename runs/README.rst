Run records
===========

Each record in this folder covers a run, or a short series of runs, that
decided something in the design or the flow. The table below gives the main
figures of every layout run that a record draws on. Setup is read at SS and
hold at FF, on the flow's own extraction from the routed stages on.

.. list-table::
   :header-rows: 1

   * - Record
     - Level and run
     - Stage reached
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area
   * - slice-first-route
     - band slice, LVT tree, line on a flop leaf
     - clock tree
     - +6.8 ps
     - 0 ps
     - +10.0 ps
     - not routed
     - not routed
     - 3,601 um2
   * - slice-first-route
     - band slice, SLVT tree padded to 190 ps
     - final, GDS
     - +9.0 ps
     - 0 ps
     - +8.0 ps
     - 0
     - 0
     - 3,593 um2
   * - slice-first-route
     - band slice, padded to 200 ps on estimates
     - final, GDS
     - +2.2 ps
     - 0 ps
     - -1.0 ps
     - 0
     - 0
     - 3,594 um2
   * - slice-first-route
     - band slice, the same with the routed ECO
     - final, GDS, views, sign-off
     - +2.2 ps
     - 0 ps
     - +8.5 ps
     - 0
     - 0
     - 3,597 um2

   * - slice-first-route
     - band slice, denser M5 straps over the deskew line
     - final, GDS, views, sign-off
     - +1.7 ps
     - 0 ps
     - +8.5 ps
     - 0
     - 0
     - 3,606 um2
   * - adaptation-placed-timing
     - adaptation, RVT flops, 123.984 wide
     - placement
     - -225.5 ps
     - -150,041 ps
     - -25.1 ps
     - not routed
     - not routed
     - 5,232 um2
   * - adaptation-placed-timing
     - adaptation, LVT and SLVT flops, estimate figures, 159.408 wide
     - placement
     - +35.3 ps
     - 0 ps
     - -29.7 ps
     - not routed
     - not routed
     - 5,351 um2
   * - adaptation-placed-timing
     - top on the new outline, chains 20 to 23 stitched
     - placement
     - +74.3 ps
     - 0 ps
     - +12.1 ps
     - not routed
     - not routed
     - 673 um2

Area is the standard-cell area without fill, taps and the deskew line. DRC
is the router's count of violations after detailed routing.
