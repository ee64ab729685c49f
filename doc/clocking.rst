Lockhart-NLC clock plan
=======================

Lockhart-NLC has one clock, ``clk``, which enters on the south edge below the
inner channel. The top builds its own trunk from that pin to the five partition
clock pins and to the leaves of its own registers. Each partition pads its own
tree to 190 ps at SS, so the trunk brings every partition pin to 290 ps and
the top's own registers to 480 ps, and every sink of the flat design sees
about 480 ps. The budgets behind these figures are in the timing budgets
note.

Trunk
-----

The trunk is placed by the clock tree hook of the top
(``flow/lockhart_nlc/clock_trunk.tcl``), before the tree builder runs. It
climbs the middle of the inner channel (x = 117.72, halfway between the
slices' east edge and the adaptation partition's west edge, both found from
the placed partitions) as a chain of four nodes, one level with each slice's
clk pin, and turns east into the link strip at the node of slice 2, which
lies just above the strip.

.. list-table::
   :header-rows: 1

   * - Cell
     - Place
     - Drives
   * - root, ``BUFx16f`` SLVT
     - beside the clk pin, y = 3, behind the root pads
     - node 0
   * - node b, ``BUFx16f`` SLVT
     - in the channel, level with slice b's clk pin
     - node b+1, the tap of slice b and the leaf tap of its zone
   * - slice tap, ``BUFx12`` SLVT
     - 2 um east of the slice's clk pin
     - that pin alone
   * - adaptation tap, ``BUFx12`` SLVT
     - 2 um west of the partition's clk pin, on node 0
     - that pin alone
   * - leaf tap, ``BUFx12`` SLVT
     - on the trunk for the four inner zones, at the middle of the registers
       for the four link strip zones
     - the leaf tree of its zone
   * - clock gate tap, ``BUFx12`` SLVT
     - at the middle of the eight clock gates, on node 2
     - the gates' clock pins

The top's registers are gathered into eight zones: the inner channel in four
bands of the slice pitch, and in the link strip the input registers and the
others, each split west and east at their median x. The input registers are
those that capture a top input port through its port buffer and reset gate
(the residual link's 131 registers). Their taps are balanced to 462 ps
instead of 480 ps, inside the window (aimed at 455 ps, they had landed at
443 to 446 ps, below it). With the port's zero minimum delay
counted from the mean arrival, the derates and the 8 ps uncertainty, those
registers had asked for about 30 ps of hold buffers on every bit (443 of the
top's 697); clocked early they need about one.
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

Every trunk, tap and pad cell is then set dont-touch and held in place
(``FIRM``), so timing repair neither changes nor moves the tree. Left
movable, the repairs at global route moved slice 0's tap and node 31 um along
the crowded inner channel, and its clk pin read 311 ps after extraction.

The trunk's nets are marked as clock nets. Left as signal nets, they took
the signal wire estimate, and the north end of the trunk read 35 ps later on
estimates than after extraction (slice 3's pin 287 against 252 ps). Marked,
the estimates came within a few ps of extraction, and with the trunk held in
place the padding aims at the targets themselves
(``CLOCK_LATENCY_ESTIMATE_GAP`` = 0). The router keeps the clock nets on M5
to M7, the layers whose resistance the estimate uses.

Clock gates
-----------

Registers that seldom load, and the adaptation partition's SRAMs, are
clocked through the ``clock_gate`` wrapper. Every gate takes ``scan_en`` as
its test enable, so every gate is open in shift.

.. list-table::
   :header-rows: 1

   * - Level
     - Gates
     - Instances
   * - band slice
     - 11
     - ``u_inband.u_gate``, ``u_fold.u_gate``,
       ``u_coef.g_word[0..7].u_shadow_gate``, ``u_coef.u_active_gate``
   * - adaptation
     - 18
     - nine on the capture, correlator, configuration and coefficient bank
       registers, and one in each of the nine SRAM wrappers
   * - top
     - 8
     - ``u_deskew_gate`` and ``u_enable_gate`` of each band

The slices' deskew lines are not gated.

Gated SRAM clocks
~~~~~~~~~~~~~~~~~

The SRAM clock pins hang on the register tree of their partition and are
budgeted like flops. The tree builder would give them a tree of their own,
clocked well ahead of the flops, so the flow takes them off the clock net
before the tree is built (``flow/common/cts_prepare.tcl``) and hangs them on
a branch of the tree afterwards (``flow/common/cts_repair.tcl``). An
ungated macro, the slices' deskew line, gets a leaf buffer
(``CLOCK_MACRO_CELL``) on that branch.

A macro whose clock pin is driven by its own clock gate keeps the gate, and
the gate's ``CLK`` pin is taken off the clock net in place of the macro pin.
After the tree is built:

- the gate becomes the macro's leaf. It is swapped to
  ``ICGx8DC_ASAP7_75t_SL`` (``CLOCK_MACRO_GATE_CELL``) and placed beside the
  macro, where the leaf buffer used to stand;
- the gate gets a leaf buffer of its own (``CLOCK_MACRO_CELL``, a
  ``BUFx16f`` in the adaptation partition), placed beside the driver of a
  tree net, and the buffer drives the wire to the gate;
- that net is the macro's branch or one of the two nets above it, whichever
  brings the macro's clock pin nearest the mean sink latency at SS.

The gate is two stages, one more than the leaf buffer that it replaces.
Hung at the end of a long branch wire like the buffer, it clocked the far
basis banks 25 to 38 ps after the mean. The buffer beside the driver adds
only its input to the tree net, so the other sinks below that net keep
their latency.

Measured latencies
------------------

The budget report (``make budgets``) sets every latency beside its window:
each partition clock pin from the top's pin, every sink of each partition
from its own clock pin, all 17 SRAM clock pins from both, and the top's
1,071 registers, at SS where the tree is balanced and at FF beside it. The
flat clock report (``make flat-clock``) gives the insertion delay and the
skew over every sink of the three levels, without derates. Both are in the
hand-off folder, and the integration notes carry the release's insertion
and skew figures in a table written from the report. The earliest sinks at
SS are the input registers of the residual link, which are clocked early on
purpose.

The adaptation partition's tree is judged in flat timing, where it reads
below its own routed figure, which in turn reads below its placement
estimate. On release 1.0.1 the padding aims 9 ps above the 190 ps target
(``CLOCK_LATENCY_ESTIMATE_GAP``), which the tree meets with its root buffer
alone, and its sinks read 173.9 to 200.2 ps from its pin at SS.

Each partition's tree is balanced behind the top's tap cell (``BUFx12``
SLVT), which drives its ``clk`` pin, and not behind the port constraints'
BUFx4. On the 909 ps trial the adaptation partition's large root buffer
read 14 ps slower behind the BUFx4 than behind the tap, and its sinks came
out up to 33 ps short in flat timing. The adaptation partition's root buffer
is trimmed before any pad is added, among SLVT, RVT and LVT flavours, since
one pad step (25.6 ps) overshot the target by 8 ps, and its gated SRAMs'
tap buffers take the SLVT, RVT or LVT flavour of ``BUFx12`` or ``BUFx8``
that lands each nearest the mean.

Latency aims
~~~~~~~~~~~~

Each partition pads its tree to the 190 ps target plus its
``CLOCK_LATENCY_ESTIMATE_GAP``, the amount by which flat timing reads the
partition's sinks below the flow's placement estimate behind the tap cell.
The gap is measured on layouts that were built behind the tap cell, as the
flow's mean at SS (``cts_repair``, FLW-0913 in the tree step's log) less the
mean of the partition's sinks from its pin in the budget report:

.. list-table::
   :header-rows: 1

   * - Layout
     - Slice estimate / flat mean / gap
     - Adaptation estimate / flat mean / gap
   * - release 1.3 (7dd0e72, the release run's layouts)
     - 198.2 / 189.2 / 9.0 ps
     - 204.5 / 188.0 / 16.5 ps
   * - release 1.4, first build (aims 7 and 15 ps)
     - 197.0 / 186.8 / 10.2 ps
     - 204.2 / 189.6 / 14.6 ps

The aims are the means of the two, rounded to a picosecond: 10 ps in the
slices and 16 ps in the adaptation partition. The release 1.4 layouts, built
at those aims, give a third measurement (Release 1.4 run record), which is
recorded and moves no aim. The 909 ps trial of release 1.3, which first set
7 and 15 ps, had no tap cell model in the partitions' flows and could not
measure this gap.

FF against SS
-------------

The trunk is balanced at SS. A group whose path holds more wire and fewer
pads comes out later at FF, since wire delay scales less than cell delay
between the corners. The partition pins spread over 17.9 ps at FF against
7.9 ps at SS, with slice 3, at the far end of the trunk, the latest at FF. The spread stays far inside the skew limit, so the trunk
is not balanced at FF as well.

Hold margins
------------

The top's inputs are budgeted from the mean clock arrival, and the derates
act on the whole latency of the capturing register without credit for the
shared trunk. Each ``resid_in`` bit therefore needed about 30 ps at FF before
its link register, which is why the input registers are clocked early (see
Trunk). The tree's repair keeps 5 ps of hold margin at the top, half the
shared one, because the top's own paths time alike in flat timing. At global
route, hold is repaired only where it fails
(``flow/lockhart_nlc/route_prepare.tcl``).

Margins of the routed ECO
~~~~~~~~~~~~~~~~~~~~~~~~~

The routed ECO, the flow's timing repair on the routed database
(``flow/common/eco.tcl``), repairs the ends under its floor up to its margin,
on its own extraction before metal fill. Two gaps were measured on release
1.0: between the ECO's figure and sign-off's extraction after fill, and
between each partition's own sign-off and the flat run on its paths. The
floors stand above the larger gap, so sign-off keeps at least that gap.

.. list-table::
   :header-rows: 1

   * - Level
     - Gap, ECO to sign-off (setup SS / hold FF)
     - Gap, own sign-off to flat (setup SS / hold FF)
     - ECO floor and margin, setup / hold
   * - band slice
     - 2.8 / -1.0 ps
     - 9.0 / -0.4 ps
     - 12 and 12 / 3 and 5 ps
   * - adaptation
     - -6.8 / 2.4 ps
     - 10.3 ps / (the flat hold was read at the pins)
     - 12 and 12 / 5 and 8 ps
   * - top
     - -5.7 / 0.1 ps
     -
     - 0 and 5 / 3 and 5 ps

A negative gap means that sign-off read better. The partitions' thin
release 1.0 margins (slice setup +1.4 ps, adaptation hold +3.7 ps) sat on
input ports whose blanket budgets the flat design never used, so their
budgets now follow the flat arrivals (Lockhart-NLC timing budgets,
Partition inputs). Release 1.0.1 signed off the slice at +22.8 ps of
setup and +8.4 ps of hold, the adaptation partition at +25.5 and +9.9 ps,
and the top at +55.0 and +6.0 ps, each above its gap.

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
     - Clock gate test enables
   * - band slice
     - +40 / 2,500 ps
     - 11
   * - adaptation
     - +40 / 2,500 ps
     - 18
   * - top
     - 0 / 400 ps
     - 8

Each level has one SE pin for every flop on its chains, whose lengths are in
the scan chain report. The shift mode thus times the ``scan_en`` tree, the
chains from ``scan_in`` through every SI pin to ``scan_out``, and the
functional D paths at 10 ns, which is capture at the shift clock.

The test protocol keeps ``scan_en`` steady for a whole shift cycle on both
sides of every capture edge: it falls at least 10 ns before the capture edge
and rises at least 10 ns after it. The scan shift simulation loads every
chain, drops ``scan_en`` in a dead cycle, captures, waits a second dead cycle
and unloads, and it fails on any capture edge or ``scan_en`` change that
breaks the rule. Its own test moves the fall of ``scan_en`` onto the capture
edge and must fail.

The protocol is what lets the layout flow give the paths from ``scan_en``
ten functional cycles for setup (``set_multicycle_path -setup 10``, with hold
back at the launching edge). Ten cycles of 909 ps are 9,090 ps, within the
shift mode's one cycle of 10 ns, and the flow's hold check is the shift
mode's, so the flow
builds the tree for load and slew and still repairs its hold against the
same budget that sign-off times.

The partitions' budgets of 2,500 ps and +40 ps are derived from the shift
cycle in Lockhart-NLC timing budgets (Scan enable). Sign-off slack of the paths from ``scan_en`` in the shift
mode, on the routed layouts before release 1.2, with the slices' budget
still at 700 ps:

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
  flops and gates. Each partition times its own tree against its budget, the
  top's flow bounds its tree to the slices' pins (Lockhart-NLC timing
  budgets, Scan enable), and flat timing in the shift mode covers the whole
  chip.
