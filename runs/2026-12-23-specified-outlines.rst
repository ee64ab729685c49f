Closure on the specified outlines
=================================

The slice and the adaptation partition were routed again on outlines sized
from their routed areas at the RTL freeze, for 55% and 52% utilization, and
the top's die was derived from them. All runs used 6 threads a level and
repeat exactly: the slice built twice from the same inputs gave the same
DEF byte for byte. Figures are from the flow's final report unless a
sign-off run is named.

Outlines
--------

The slice keeps its pins on the west and east edges and is made taller, so
that four slices and three 4.32 um channels fill the west arm to the height
that the south arm and a notch of at least 120 um need. The adaptation
partition keeps its height of 134.46 um and loses 8.2 um of width.

.. list-table::
   :header-rows: 1

   * - Level
     - Die before
     - Die now
     - Goal
     - Routed utilization
   * - band slice
     - 131.436 x 58.59 = 7,700.8 um2
     - 106.92 x 64.26 = 6,870.7 um2
     - at most 6,950 um2
     - 55.2% (49.4% before)
   * - adaptation
     - 159.408 x 134.46 = 21,434 um2
     - 151.2 x 134.46 = 20,330 um2
     - at most 20,600 um2
     - 52.6% (49.8% before)
   * - top
     - 316.008 x 271.89 um
     - 275.4 x 272.16 um
     - follows
     - notch 152.28 x 120.42 um, 24.5% of the box

Both partitions routed without a router violation on the first run. The
slice reads +2.5 ps of setup at SS and +7.7 ps of hold at FF, the
adaptation partition +5.4 ps and +3.9 ps.

Hold against setup at the adaptation partition's inputs
--------------------------------------------------------

The first routed partition on the new RTL stopped at the route gate with
one hold miss at FF::

    route_gate: hold_wns_fast_ps is -17.7, under -5.0
    resid_in_valid -> ... OA332x1 -> AO331x1 -> u_window.discard_q/D  -17.7 ps

The discard register took ``resid_in_valid``, ``resid_in_config`` and
``basis_in_valid`` straight from the ports through the verdict logic, which
also carries setup-critical paths from inside. Hold repair would have cost
those paths their setup and was taken back. The qualifiers are now
registered at the port and each row's fault is judged a cycle later, the
last row's fault reaching the verdict directly, so every input of the
partition except ``scan_en`` is registered at its port. The rebuilt
partition routed with +2.8 ps of hold at global route.

Flat setup in the correlator
----------------------------

The first flat timing on the new layouts missed setup by 2.5 ps at SS on
one end, the 40-bit accumulate of a correlator lane, launched from the
product gate's branch and captured from the accumulator gate's::

    u_adapt/u_correlator.g_band[0].g_word[6].g_lane.u_lane.low_q[0]
      -> ...accumulator[39]/D   -2.5 ps (ss_func)

The partition's own worst setup ends were its residual inputs (+5.4 ps),
and the routed ECO started only on a miss. The ECO now also starts on
setup under a floor, and the adaptation partition keeps 12 ps of setup in
it. The ECO resized the loop's cells (``AO21x1_L`` to ``AO21x2_SL`` and
others), and flat setup at SS became +18.3 ps.

The top's trunk moved after its balance
---------------------------------------

The first top on the new die read its partitions' clk pins 13 to 37 ps
later after extraction than its balance had set them on placement
estimates. Moving the clock nets to M5 to M7 took 9 ps off slice 0 and
little elsewhere. The trunk itself had moved: slice 0's tap and trunk node
stood at y 37.8 um after the balance and at y 68.6 um in the final
database, 31 um away, moved by the repairs at global route in the crowded
inner channel. The trunk's cells are now held in place after the balance,
and the routed pins then read within 4 ps of their placement estimate, so
the estimate gap went back to 0.

.. list-table::
   :header-rows: 1

   * - Run
     - Partition clk pins at SS
     - Top's flops at SS
     - Flat verdict
   * - gap +5 ps, trunk movable
     - 304.4 to 327.1 ps
     - 469.8 to 503.8 ps
     - four pins outside 290 +-15 ps
   * - clock nets on M5 to M7
     - 303.2 to 318.5 ps
     - 467.0 to 502.9 ps
     - not run
   * - gap -15 ps
     - 279.8 to 311.0 ps
     - 444.5 to 483.1 ps
     - not run
   * - trunk held, gap -15 ps
     - 274.0 to 279.2 ps
     - 438.4 to 475.8 ps
     - not run
   * - trunk held, gap 0
     - 288.6 to 296.5 ps
     - 449.7 to 489.9 ps
     - pass (flat: 288.5 to 296.5 ps)

Hold buffers at the top
-----------------------

Of the 697 hold buffers of the top signed off before, 443 sat on the 128
data bits, valid and config of the residual link's input registers. The
port's minimum delay of 0 ps counts from the mean arrival at the port
registers, and with 5% derates on both clocks and the 8 ps uncertainty each
bit needed about 30 ps more than its port buffer and reset gate gave. The
registers that capture a top input port (found by tracing from the ports
through buffers and the reset gate) now hang on two taps of their own,
balanced to 455 ps instead of 480 ps. Before repair the top's hold at FF
went from -30.3 to -13.1 ps, and the routed top has 303 hold buffers
(22.4 um2, 2.45% of its cells).

Congestion in the inner channel
-------------------------------

Global routing of the top ended with 2,031 tracks over the adjusted
capacity on 1,633 gcell edges, all with free tracks, the tightest spot 113%
at the adaptation partition's coefficient bus pins beside the channel
(x 121, y 110). Detailed routing finished without a violation in 16 s. The
channel is not wider, because it must stay a plain channel of 12 um at
most.

What was not checked
--------------------

The placed utilization windows of the CI floorplan check were moved to the
new outlines (50 to 56% and 47 to 53%). No run compared the top's IR drop
on the new grid offsets before sign-off.
