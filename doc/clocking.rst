Lockhart-NLC clock plan
=======================

Lockhart-NLC has one clock, ``clk``, which enters on the south edge below the
inner strip. The top builds its own trunk from that pin to the five partition
clock pins and to the leaves of its own registers. Each partition pads its own
tree to 190 ps at SS, so the trunk brings every partition pin to 290 ps and
the top's own registers to 480 ps, and every sink of the flat design sees
about 480 ps. The budgets behind these figures are in the timing budgets
note.

Trunk
-----

The trunk is placed by the clock tree hook of the top
(``flow/lockhart_nlc/clock_trunk.tcl``), before the tree builder runs. It
climbs the middle of the inner strip (x = 144) as a chain of four nodes, one
level with each slice's clk pin, and turns east into the link strip at the
node of slice 2, which lies just above the strip.

.. list-table::
   :header-rows: 1

   * - Cell
     - Place
     - Drives
   * - root, ``BUFx16f`` SLVT
     - beside the clk pin, y = 3, behind the root pads
     - node 0
   * - node b, ``BUFx16f`` SLVT
     - x = 144, level with slice b's clk pin (y = 30, 93, 155, 218)
     - node b+1, the tap of slice b and the leaf tap of its zone
   * - slice tap, ``BUFx12`` SLVT
     - 2 um east of the slice's clk pin
     - that pin alone
   * - adaptation tap, ``BUFx12`` SLVT
     - 2 um west of the partition's clk pin (y = 13), on node 0
     - that pin alone
   * - leaf tap, ``BUFx12`` SLVT
     - on the trunk for the four inner zones, at the middle of the registers
       for the two link strip zones
     - the leaf tree of its zone
   * - clock gate tap, ``BUFx12`` SLVT
     - at the middle of the eight clock gates, on node 2
     - the gates' clock pins

The top's registers are gathered into six zones: the inner strip in four
bands of the slice pitch, and the link strip west and east of x = 235.5.
The eight clock gates of the slice registers stand together by node 2 and
get a tap of their own, so their registers can be padded for the gate's
delay. With the gates on the zone's tap, their registers ran 40 ps late
(528 ps against the 515 ps edge of the window).

The tree builder then works on the seven leaf nets and the eight gated nets
alone (``-clk_nets``), with the SLVT buffers ``BUFx4`` to ``BUFx16f`` and a
skew bound of 25 ps, so it leaves the trunk as it stands. The leaf trees are
one level deep and take 32 to 48 ps at SS.

Padding
-------

After the tree is built, ``flow/lockhart_nlc/clock_balance.tcl`` pads the
trunk on placement estimates, at SS:

- Pads in front of the root delay every group alike, so they take the
  smallest shortfall of all groups.
- Each group then gets pads of its own in front of its tap, until it lies
  within half a pad step of its target: 290 ps for a partition tap (at its
  clk pin), 480 ps for a leaf tap (the mean of its registers).
- The pad next to each tap takes the size and flavour of
  ``CLOCK_PAD_TRIM_CELLS`` that lands nearest the target. A pad is one
  ``BUFx4`` LVT, about 20 ps at SS.

Every trunk, tap and pad cell is then set dont-touch, so timing repair leaves
the tree alone. The last run used 5 root pads and 69 pads in all.

The trunk's nets are marked as clock nets. Left as signal nets, they took
the signal wire estimate, and the north end of the trunk read 35 ps later on
estimates than after extraction (slice 3's pin 287 against 252 ps). Marked,
the estimates came within 3 to 11 ps of extraction, and the padding aims
5 ps high (``CLOCK_LATENCY_ESTIMATE_GAP``). The routed trunk runs on M7
upright and M6 across.

Measured latencies
------------------

Figures of the routed top on its own extraction, midway between early and
late arrival, so the derates cancel. The partitions' own figures are those
of their final reports.

.. list-table::
   :header-rows: 1

   * - Segment
     - Budget at SS
     - SS
     - FF
   * - top pin to ``u_slice0`` to ``u_slice3`` clk pins
     - 290 +-15 ps
     - 283.9 to 293.6 ps
     - 173.5 to 178.5 ps
   * - top pin to ``u_adapt`` clk pin
     - 290 +-15 ps
     - 292.6 ps
     - 172.9 ps
   * - top pin to the top's 1,088 registers, min / mean / max
     - 480 +-35 ps
     - 469.8 / 481.3 / 498.8 ps
     - 281.0 / 290.1 / 298.9 ps
   * - band slice clk pin to its sinks, min / mean / max
     - 190 +-20 ps
     - 186.9 / 189.9 / 202.9 ps
     - 110.2 / 114.8 / 124.3 ps
   * - adaptation clk pin to its sinks, min / mean / max
     - 190 +-20 ps
     - 176.5 / 190.5 / 207.4 ps
     - 120.5 / 127.4 / 147.5 ps

The flat clock report (``make flat-clock``) reads every level's netlist and
extraction and times the chip flat, without derates:

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - SS
     - FF
   * - insertion delay, min / mean / max over 15,512 sinks
     - 600 ps
     - 467.0 / 478.7 / 498.5 ps
     - 280.8 / 293.0 / 319.6 ps
   * - skew, the spread of those arrivals
     - 100 ps
     - 31.5 ps
     - 38.8 ps

Sign-off's own figures over the top's registers agree: a mean arrival of
481.7 ps at SS and 290.8 ps at FF, 28.9 ps of skew, 17.9 ps of spread over
the port registers and 25.6 ps of clock slew at TT.

The latest sinks at SS are the top's own band input registers (498.5 ps).
At FF they are the clock pins of the two eastern basis SRAMs in the
adaptation partition (319.6 ps), whose leaves sit about 145 um of wire from
their branch.

FF against SS
-------------

The trunk is balanced at SS. A group whose path holds more wire and fewer
pads comes out later at FF, since wire delay scales less than cell delay
between the corners. The partition pins spread over 6.5 ps at FF against
7.9 ps at SS, with slice 3, at the far end of the trunk, the latest at FF and
the earliest at SS. The spread stays far inside the skew limit, so the trunk
is not balanced at FF as well.

Hold margins
------------

The top's inputs are budgeted from the mean clock arrival, and the derates
act on the whole 480 ps of the capturing register's latency without credit
for the shared trunk. Each ``resid_in`` bit therefore needs about 25 ps at FF
before its link register, which its port buffer and about two hold buffers
give. The tree's repair keeps 5 ps of hold margin at the top, half the
shared one, because the top's own paths time alike in flat timing. At global
route, hold is repaired only where it fails
(``flow/lockhart_nlc/route_prepare.tcl``), and the routed ECO pads the ends
that read under 3 ps after extraction up to 3 ps. The final top has 370 hold
buffers, 4.0% of its cell area.

Scan shift
----------

Scan shift runs on ``clk`` at 10 ns (100 MHz) through the functional tree,
and is signed off as its own mode at every level. ``scan_en`` drives the SE
pin of every scan flop and the test enable of every clock gate, so every gate
is open while it is high. The functional mode and the partitions' timing
views hold ``scan_en`` at 0. The shift mode times it as data from its port
budget, against the mean clock arrival at the level's registers:

.. list-table::
   :header-rows: 1

   * - Level
     - ``scan_en`` budget, min / max
     - SE pins
     - Clock gate test enables
   * - band slice
     - -40 / 700 ps
     - 2,493
     - 2
   * - adaptation
     - -40 / 700 ps
     - 4,439
     - 9
   * - top
     - 0 / 400 ps
     - 1,088
     - 8

The shift mode thus times the ``scan_en`` tree, the chains from ``scan_in``
through every SI pin to ``scan_out``, and the functional D paths at 10 ns,
which is capture at the shift clock.

The test protocol keeps ``scan_en`` steady for a whole shift cycle on both
sides of every capture edge: it falls at least 10 ns before the capture edge
and rises at least 10 ns after it. The scan shift simulation loads every
chain, drops ``scan_en`` in a dead cycle, captures, waits a second dead cycle
and unloads, and it fails on any capture edge or ``scan_en`` change that
breaks the rule. Its own test moves the fall of ``scan_en`` onto the capture
edge and must fail.

The protocol is what lets the layout flow give the paths from ``scan_en``
ten functional cycles for setup (``set_multicycle_path -setup 10``, with hold
back at the launching edge). Ten cycles of 1 ns are the shift mode's one
cycle of 10 ns, and the flow's hold check is the shift mode's, so the flow
builds the tree for load and slew and still repairs its hold against the
same budget that sign-off times.

Sign-off slack of the paths from ``scan_en`` in the shift mode, on the routed
layouts:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup at SS
     - Hold at SS
     - Setup at FF
     - Hold at FF
     - Worst hold end at FF
   * - band slice
     - 8,076.4 ps
     - 116.4 ps
     - 8,674.4 ps
     - 25.6 ps
     - ``u_terms.g_sample[1].cube_q[11]`` SE
   * - adaptation
     - 8,079.8 ps
     - 130.7 ps
     - 8,651.7 ps
     - 39.4 ps
     - ``u_correlator.selected_q[0][30]`` SE
   * - top, own flops and gates
     - 8,530.6 ps
     - 105.3 ps
     - 9,059.7 ps
     - 41.4 ps
     - ``basis_forward_data[191]`` SE

Hold is the figure that matters. At the top at FF, ``scan_en`` leaves the
port at the reference register's clock arrival (275 ps early), and its tree,
which holds three hold buffers from the flow's repair, brings it to the SE
pin at 365 ps. The capturing register's clock comes at 307 ps late, and with
uncertainty and the hold time the pin needs 320 ps. Flat timing in the shift
mode agrees (+44.4 ps at FF on the same end), and it reaches the
partitions' trees from the top's port too, with +164.6 ps of hold at FF
(``u_slice1``) and +7,536 ps of setup at SS (``u_adapt``).

Note that the budget counts from the mean clock arrival and not from the
``clk`` pin. At the top this asks the tester to hold ``scan_en`` for the
mean arrival of the top's registers after each ``clk`` edge at the pin
(482 ps at SS, 291 ps at FF). Launched at the pin instead, the worst end
above would miss hold by about 230 ps at FF. The protocol changes
``scan_en`` only in dead cycles, at least 10 ns from any edge, so it meets
the budget by far.

Open items
----------

- The partition pins are judged on the top's extraction. The flat report
  measures them at the first cells inside each partition, with the top's and
  the partition's parasitics read apart.
- Latency at FF is reported, not balanced.
- The partitions' views are written with ``scan_en`` at 0 and carry no arc
  from it, so the top's shift mode times ``scan_en`` only to the top's own
  flops and gates. Each partition times its own tree against its budget, and
  flat timing in the shift mode covers the whole chip.
