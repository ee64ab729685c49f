Lockhart-NLC timing budgets
===========================

Every partition port is registered on its own side of the boundary, so each
path between levels is one register-to-register path that crosses one channel.
We split the 909 ps period of ``clk`` at SS (1.1 GHz, release 1.3; release 1.2 and
earlier ran at 1,000 ps) between the launching partition,
the channel and the receiving partition, and give each partition its share as
port delays in its own constraints. The budget report sets every budget
beside its figure on the routed layouts (see Budget report below), so the
figures come from that report. Only the partitions' input margins, and the
top's port margins with each level's clock reference, are shown here, in
tables that make writes from the reports.

Reference of a port budget
--------------------------

A port delay counts from the mean clock arrival at the registers behind the
port, as the sign-off command defines it, and not from the ``clk`` pin.
Sign-off gives that arrival as the latency of the register clock pin nearest
to it, which is tabulated for every run (see Port margins and clock references
below). The chip's clock tree is balanced to that arrival, so the insertion
delay of our own tree does not come out of a port budget. The top's locked
budgets (550 ps on ``band_in``, 400 ps on the notch-side ports) therefore
leave the output registers about 480 ps at 909 ps (570 ps at 1,000 ps) for
clock-to-output, buffer and wire, whatever the common latency target is. The spread of the port registers'
arrivals around their mean does come out of the budget, which is why the top's
own window (+-35 ps) and the partitions' windows (+-20 ps inside, +-15 ps at
the clock port) are kept small.

The minimum input delay of 0 ps on the top's inputs is also counted from that
mean. A ``band_in`` bit is captured in a slice, whose mean arrival the clock
plan keeps within a few picoseconds of the top's own. The flat design put
the earliest ``band_in`` arrival at -7.5 ps from a slice's mean at FF
(release 1.2's release run), so the slice's minimum input budget is -20 ps.

Port budgets of the partitions
------------------------------

Partition inputs
~~~~~~~~~~~~~~~~

The first budgets gave every partition input a blanket 700 ps (300 ps left
to the first register) and -40 ps for hold. Release 1.0 signed off with the
slice's worst setup path on ``coef_in`` (+1.4 ps, 253.5 ps of the 300 ps
used, behind hold buffers for the -40 ps) and the adaptation partition's
worst hold path on ``basis_in`` (+3.7 ps), while the flat design had
+55.9 ps of setup and +36.0 ps of hold at those pins. The blanket figures
asked the partitions for margin that the top never takes away. Each input
budget now follows the arrivals that the flat design gives at the
partition's pins, measured from the partition's own mean register clock
arrival on the release 1.0 layouts, with margin. The scan inputs keep the
first budget of 700 ps, except ``scan_en``, which is derived from the shift
cycle under Scan enable below.

At 909 ps an input's setup and hold requirements leave it a window of
909 ps less the spread between its maximum and minimum budgets, and less the
uncertainties (30 and 8 ps), setup and hold times and the clock's on-chip
variation at the receiving register. For ``band_in``, and for the scan
inputs, which the functional mode then still timed to the chain heads' SI
pins, the first minimum budgets of -40 ps asked for hold buffers that took
120 to 140 ps at SS (three to five buffers) out of that window, and the
909 ps trial missed setup and hold on them together. Their minimum budgets
now follow the flat arrivals of release 1.2's release run too:

.. list-table::
   :header-rows: 1

   * - Inputs
     - Earliest flat arrival at FF
     - Minimum budget
     - Latest flat arrival at SS
     - Maximum budget
   * - slices' ``band_in``
     - -7.5 ps (``u_slice3``)
     - -20 ps (was -40)
     - 623.1 ps
     - 650 ps
   * - slices' ``scan_in``
     - +7.0 ps (``u_slice0``)
     - -10 ps (was -40)
     - 651.0 ps
     - 700 ps
   * - adaptation partition's ``scan_in``
     - -0.6 ps
     - -15 ps (was -40)
     - 522.4 ps
     - 700 ps

The slice's flow repairs ``band_in`` hold 5 ps above its minimum budget,
since the 10 ps hold margin that the flow keeps at every end is already in
part of the budget's margin to the flat arrival, and sign-off times it at
the budget itself.

The partitions' functional constraints take the setup paths from their
``scan_in`` ports as false: ``scan_en`` is 0 in that mode, so the chain
heads load their D inputs, and the ports reach nothing but the heads' SI
pins. The scan chain check proves both premises on every netlist
(Lockhart-NLC project checks, Scan check), and the shift mode times the
ports in full. Their hold checks stay in both modes. The views keep the
setup checks, so the top's shift mode times the chain hops into the
partitions, and the top's flow bounds them by the budgets (see Partition
inputs in the top's flow).

The table below is written by ``make budget-margins`` from the flat input
section of the budget report on the layouts of the last release run. It
gives every partition instance and input group with its binding budgets, its
latest arrival at SS and earliest arrival at FF, all in ps, and the margin to
each budget. The margin is the maximum budget less the latest arrival, or the
earliest arrival less the minimum budget.

.. include:: budget_margins.rst

Partition outputs and the channel
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every output keeps the first budget's share of the period: a maximum of
659 ps at 909 ps (750 ps at 1,000 ps) and a minimum of 0 ps. Every output
leaves a register, so the partition needs the same 250 ps for
clock-to-output, buffer and wire at either period, and the receiving side
takes the whole 91 ps. The
``[[timing.port]]`` entries of each partition's sign-off settings hold these
budgets, with ``*`` at the loosest pair, and the budget report reads them
from there.

An output budget of 659 ps means that the value leaves the partition's edge
within 250 ps of the clock at its registers. An input budget of 600 ps
leaves 309 ps for the path from the edge to the first register, setup
included. The slice's ``band_in`` comes straight from the top's west pins,
so its budget is the top's 550 ps plus the port buffer and the short run
from the pin to the slice's west edge, 73 ps in the flat design, rounded up.
The adaptation partition's minimum for ``rst_n`` is 10 ps, below the 40 ps
of the slices, because the top's reset buffers reach its pin sooner (31.7 ps
at FF on the layout after the outline change, against 81.0 ps before).

A budget derived this way is true only while the top delivers within it.
The budget report therefore measures every partition input in the flat
design and fails on an arrival outside its budget (see Flat input figures
below). A layout change that moves the top's registers is judged there.

The basis and coefficient buses run up to 200 um between the west arm and
the south arm. Each has a pipeline register in the top, so each half of the
path has one channel budget. Neither bus is latency-critical. The terms and
coefficients of bands 2 and 3 enter the adaptation partition on its north
edge, over the coefficient banks, and those of bands 0 and 1 on its west
edge, so that the buses of slices 2 and 3 leave the inner channel at the
link strip (Lockhart-NLC floorplan, Top).

Clock latency budgets
---------------------

The top builds one trunk from the south pin to the five partition clock pins
and to its own leaf clusters. Each partition pads its own tree to a target
latency, so every sink of the flat design sees about the same delay.

.. list-table::
   :header-rows: 1

   * - Segment
     - Target at SS
     - Window
   * - top pin to each partition clock pin
     - 290 ps
     - +-15 ps
   * - band slice clock pin to each flop and to the deskew line's clock pins
     - 190 ps
     - +-20 ps
   * - adaptation clock pin to each flop and SRAM clock pin
     - 190 ps
     - +-20 ps
   * - top pin to each of the top's own flops
     - 480 ps
     - +-35 ps

Every sink then lies between 445 and 515 ps, below the 600 ps insertion limit,
with at most 70 ps of skew against the 100 ps limit. The SRAM clock pins are
budgeted like flops, because they hang on the register tree and not on a
separate macro tree, the adaptation partition's through their own clock gates
(Lockhart-NLC clock plan, Gated SRAM clocks). Skew is the spread of propagated
arrivals over every flop and SRAM clock pin of the flat design, without
derates, at SS and at FF. The 5% derates act in the setup and hold checks.

Scan enable
-----------

``scan_en`` must settle at every SE pin and clock gate test enable of the
chip within one shift cycle of 10 ns, counted like every port budget from
the mean clock arrival at the capturing registers. Its path runs from the
chip's pin through the top's tree to each partition's ``scan_en`` pin, and
on through the partition's own tree. The layout flows time the same paths
with a multicycle of ten functional cycles, which at 909 ps is 9,090 ps. We
split that shorter window, so that a layout that passes its flow passes the
shift mode at sign-off with 910 ps more.

The trees are built for load and slew alone, with no fast cells, so their
delay follows the repair's buffering and can move a long way between
layouts. We therefore give the top's tree and a partition's tree the same
allowance, a quarter of what the fixed shares leave, and keep the other
half free.

.. list-table::
   :header-rows: 1

   * - Share of the 9,090 ps
     - At SS
     - Reason
   * - chip's external delay
     - 400 ps
     - the top's port budget for ``scan_en``
   * - top's tree, from the port to each partition's ``scan_en`` pin
     - 2,100 ps
     - a quarter of the 8,490 ps left after the fixed shares, rounded down
   * - partition's tree, from its pin to its SE pins and test enables
     - 2,100 ps
     - the same quarter
   * - SE setup, setup uncertainty and early capture clock
     - 200 ps
     - up to 100 ps of setup on the flops' and clock gates' SE pins at SS,
       30 ps of uncertainty and up to 35 ps of clock window, rounded up
   * - margin
     - 4,290 ps
     - 5,200 ps at sign-off

Every partition's maximum ``scan_en`` budget is therefore 400 + 2,100 =
2,500 ps, the slices' and the adaptation partition's alike, because the
top's allowance does not depend on the partition it reaches. This replaces
the slices' 1,500 ps, which followed release 1.1.1's measured arrivals
rather than the shift cycle, and the adaptation partition's 700 ps, the
first blanket budget, which left +62.4 ps on the release 1.2 layouts. The
top's own SE pins and test enables lie at the far ends of its tree, so they
take the top's and a partition's allowance together, 4,200 ps.

The minimum budget is +40 ps at every partition. The chip's ``scan_en``
arrives at the earliest 0 ps after the mean clock arrival, and the top's
tree only adds to that. The blanket -40 ps had made the slices' hold repair
put two buffers at their ``scan_en`` port, for arrivals that the top never
delivers.

The top's flow holds both budgets at every partition pin, counted from the
instance's own mean clock arrival as for ``rst_n`` (see Partition inputs in
the top's flow): the latest arrival at that mean at SS plus 2,500 ps, the
earliest at the mean at FF plus 40 ps. The partitions' views
hold ``scan_en`` at 0, so without these bounds the top's tree to them would
not be timed in its flow at all. The budget report's flat input section
checks every partition's ``scan_en`` arrival against its budgets in the
shift mode.

The release 1.2 release run (commit 1bd0e14) fits the split with room in every
share. The partition pin figures are the budget report's flat input
section, the partitions' trees its partition input section (setup
included). The top's own tree was timed in OpenSTA on the routed top with
its extraction, the kit's SS Liberty and the partitions' SS views, in the
shift mode.

.. list-table::
   :header-rows: 1

   * - Path, release 1.2 at SS
     - Allowance
     - Measured
   * - chip's pin to the slices' pins
     - 2,500 ps
     - 705.0 to 1,206.8 ps
   * - chip's pin to the adaptation partition's pin
     - 2,500 ps
     - 637.6 ps
   * - slice's pin to its SE pins, setup included
     - 2,300 ps
     - 894.0 ps
   * - adaptation partition's pin to its SE pins, setup included
     - 2,300 ps
     - 1,402.9 ps
   * - chip's pin to the top's own SE pins
     - 4,600 ps
     - 1,737.1 ps

At FF the same run reaches the slices' pins at +106.7 to +307.4 ps and the
adaptation partition's at +67.5 ps, all above the +40 ps minimum.

Partition inputs in the top's flow
----------------------------------

The top's flow times most partition inputs through the partitions' views,
which check them against the partition's own internal paths. Those checks
are looser than the budgets, and on two release 1.2 layouts the top's paths
went past a budget while every check of the flow passed: slice 3's
``rst_n`` arrived 52.7 ps late, and hold buffers that the views' hold check
asked for took the adaptation partition's ``basis_in`` 57.7 ps past its 600
ps. For ``basis_in`` and every ``rst_n`` the flow therefore takes the views'
checks off and bounds the arrival by the budget itself.

Release 1.2 counted those bounds from a fixed 480 ps at SS and 300 ps at FF,
while the budget report counts from each instance's own mean clock arrival,
and slice 2's mean at 474.2 ps let the flow allow 5.8 ps more than its
budget. The bounds now count as the report does. After the tree is built,
the flow takes each instance's arrival at its ``clk`` pin, midway between
early and late, at SS for the latest bound and at FF for the earliest, and
adds the mean arrival at the partition's registers from its own ``clk``
port, which each partition's view session writes beside its Liberty view
(``LEVEL_ss.clock`` and ``LEVEL_ff.clock``, from sign-off's own
``mean_clock_arrival``). Before the tree, the clock plan's 480 ps at SS and
290 ps at FF stand in. On the 909 ps trial layout the latest bounds of the
four slices' ``rst_n`` came out between 1,073.2 and 1,081.4 ps, where a
fixed 480 ps gave 1,080 ps to every one. Sign-off keeps the views' checks,
and the budget report judges every input group.

Speed grade at 909 ps
---------------------

Release 1.3 runs ``clk`` at 909 ps with release 1.2's RTL, and every budget
above is set for that period. The top's external delays stay the
specification's picoseconds (550 ps on ``band_in``, 400 ps in and out on the
notch side), so the band input path gives up the whole 91 ps. The clock
windows and latency targets stay in picoseconds too (290, 190 and 480 ps
with their windows), since no path class below was short for a clock
window. To find what binds at 909 ps, we synthesized
and placed every level of release 1.2 with only the clock changed (the
909 ps trial: commit 638c6b9 with the clock at 909 ps and the output
budgets at 659 ps) and classed the setup paths at placement, at SS with
scan flops, clock gates, OCV and uncertainty in. The table below gives each
class's worst path. The full tables, with the matching rules, are written
by ``make path-classes`` (Lockhart-NLC project checks): the trial's in
``doc/path_classes_trial.rst``, release 1.2's routed layouts in
``doc/path_classes_1.2.rst`` and release 1.3's in ``doc/path_classes.rst``.

.. list-table:: Worst setup path of each class at placement, 909 ps trial
   :header-rows: 1

   * - Level and class
     - Slack (ps)
     - Failing ends
     - Cells, logic + buffers
     - Cell / wire delay (ps)
   * - slice, band inputs to the deskew registers
     - +113.8
     - 0 of 33
     - 1 + 1
     - 67.3 / 2.1
   * - slice, scan-in and SI paths
     - -2.3
     - 1 of 2497
     - 0 + 1
     - 204.9 / 17.4
   * - slice, deskew line reads and writes
     - +304.8
     - 0 of 42
     - 5 + 2
     - 522.7 / 1.6
   * - slice, term squares and cubes
     - -12.9
     - 6 of 560
     - 17 + 4
     - 845.6 / 4.8
   * - slice, in-band and fold kernels
     - -28.0
     - 74 of 2468
     - 19 + 4
     - 862.1 / 4.7
   * - slice, coefficient load
     - +150.8
     - 0 of 34
     - 1 + 1
     - 79.5 / 2.7
   * - slice, other paths
     - +38.3
     - 0 of 2065
     - 0 + 4
     - 174.7 / 7.0
   * - adaptation, scan-in and SI paths
     - +25.1
     - 0 of 4493
     - 0 + 1
     - 141.7 / 53.2
   * - adaptation, capture and coefficient banks
     - +569.8
     - 0 of 581
     - 0 + 1
     - 238.9 / 20.3
   * - adaptation, correlator accumulate loop
     - -132.9
     - 163 of 2242
     - 23 + 2
     - 986.2 / 2.0
   * - adaptation, correlator products (other)
     - -80.6
     - 201 of 5672
     - 23 + 3
     - 904.2 / 18.8
   * - adaptation, configuration decode and sequencing
     - -17.9
     - 6 of 1235
     - 14 + 4
     - 866.0 / 7.0
   * - top, band inputs
     - +172.9
     - 0 of 132
     - 0 + 1
     - 28.3 / 0.6
   * - top, scan inputs and chain hops
     - +68.9
     - 0 of 1224
     - 0 + 4
     - 538.5 / 61.6
   * - top, notch-side ports
     - +194.3
     - 0 of 205
     - 0 + 3
     - 269.2 / 15.5
   * - top, coefficient load into the slices
     - +397.0
     - 0 of 138
     - 0 + 4
     - 346.5 / 25.4
   * - top, subtraction, links and decode
     - -535.3
     - 11 of 1764
     - 9 + 7
     - 1444.0 / 120.7
   * - top, other paths
     - +127.0
     - 0 of 1032
     - 0 + 1
     - 99.6 / 150.4

Wire delay is at most 8% of the worst path of every class that failed, so
the floorplan is not what binds. Two classes of the top carry more, its scan
chain hops (10%) and its other paths (60%, one buffer on the long ``rst_n``
net to the reset synchronizer), with 68.9 and 127.0 ps to spare. The logic
classes at placement were short by 13 to 133 ps on ideal clocks, and the
timing repairs after the tree closed every one of them with sizing and
flavour alone. On the trial's global routes (trial 1 below) the slice's
worst kernel end read +10.5 ps, no term end was among its 30 worst ends (all
at +14.5 ps or more), and the adaptation partition's worst logic end, a
correlator product, read +19.0 ps, with the release 1.2 RTL and no change to
any stage. The top's subtraction and links read 535 ps short at placement
only because its clock is still ideal there while the slices' views carry
their trees' 190 ps. Once the trunk is built they pass with the level
(+43.1 ps in release 1.3's routed top, ``doc/path_classes.rst``). What the
trial could not close were the port paths that its budgets asked too much
of: the band inputs and the scan inputs, whose -40 ps minimum budgets took
three to five hold buffers (120 to 140 ps at SS) into a window that had lost
91 ps, so that their global routes missed setup and hold together (hold
-23.0 ps at FF in the slice), and the route gate stopped the trial there.
The fixes follow from this.

Each fix was measured on the layouts of the speed grade, numbered as in the
release 1.3 run record (What decided the layouts). Trials 1 to 10 ran in the
working build on changes not yet committed, of which commit fcdac6f kept the
ones below, and the release layouts are trial 9's slice and trial 8's
adaptation partition with the routed ECO as commit 646b5bb left it. Where
several fixes entered one layout, their gain is joint, since no layout
separates them. Global route figures are those of the route gate (setup at
SS, hold at FF), sign-off figures those of the sign-off command, and clock
figures those of the budget report of the top built on the layout. The
trials' routed reports were overwritten by the next trial and were not
kept.

.. list-table:: Fixes and their gains
   :header-rows: 1

   * - Fix
     - Layouts compared
     - Expected
     - Measured
   * - minimum input budgets from the flat arrivals (``band_in`` -20 ps,
       ``scan_in`` -10 and -15 ps; see Partition inputs)
     - trial 1 to trial 2, alone
     - one to three hold buffers fewer, 30 to 80 ps of setup back on those
       paths
     - global route: slice hold -23.0 to +5.7 ps and setup +0.6 to
       +4.4 ps, adaptation hold -19.4 to +8.7 ps and setup +11.1 to
       +6.9 ps
   * - the functional mode's setup paths from ``scan_in`` false, with the
       scan check's proof
     - trial 4 to trial 6, joint with ``scan_en`` from the shift cycle,
       the derived routing reserves and the port buffers held after the
       tree (trial 5), a power recovery pass that changed no cell, and in
       the adaptation partition its root trim
     - the scan class out of the functional setup, hold kept
     - joint, global route: slice setup +6.4 to +8.8 ps with hold 10.0 to
       9.2 ps, adaptation setup +14.9 to +26.4 ps with hold 10.0 ps. A
       ``scan_in`` path was the slice's worst functional setup path at
       sign-off in trials 2 and 3 (+7.0 and +1.4 ps) and the adaptation
       partition's in trial 2 (+10.3 ps). In the release run the worst are
       a band input (+15.8 ps) and a correlator path (+24.6 ps)
   * - ``band_in`` hold repaired 5 ps above its budget in the slice's flow
     - after trial 4, whose flow repaired every input 10 ps above its
       budget; no layout separates it
     - up to 10 ps of setup back on the band inputs
     - not measured alone. The worst band input at sign-off read +6.3 ps
       of setup in trial 3, and +15.8 ps of setup with +6.4 ps of hold at
       FF in the release run (``band_in_data[21]`` and
       ``band_in_data[18]``)
   * - partition trees balanced behind the top's tap cell (trial 4), the
       adaptation root trimmed before padding (trials 5 and 6), its SRAM
       taps trimmed (trial 8)
     - trials 3, 4, 6 and 8 in turn, then the release run
     - the adaptation partition's sinks back in the 190 +-20 ps window
     - adaptation sinks at SS from its ``clk`` pin, min / mean / max:
       156.7 / 170.3 / 180.1 ps (trial 3), 187.2 / 200.6 / 211.3 ps
       (trial 4), 167.2 / 189.1 / 202.7 ps (trial 6), 178.8 / 188.0 /
       202.7 ps (trial 8), 178.7 / 188.0 / 202.6 ps (release run). In the
       release run the extremes are SRAM clock pins, which its flat clock
       report puts at 471.1 to 495.0 ps at SS, 178.7 to 202.6 ps after
       ``u_adapt/clk`` (292.4 ps). The adaptation partition's global route
       setup read +12.3 ps in trial 8 against +26.4 ps in trial 6
   * - port buffers held or added after the tree's repair
     - held at placement in trials 3 and 4, after the tree from trial 5
     - the sign-off port buffer check met on every layout
     - trial 2's adaptation partition failed it (``basis_in_data[206]``
       straight on logic); every later sign-off that ran the check passed
       it, the release run at every level
   * - slower flavours by slack in the slice's routed ECO (40 ps kept)
     - trial 9 to trial 10, alone (their global routes are the same,
       +9.4 / +9.3 ps)
     - 0.1 to 0.2 mW of the slice's logic power
     - 6,191 of 11,891 logic cells took the slower flavour in the release
       run's ECO, and the slice drew 19.83 mW at the workload in trial 10
       and in the release run. Trial 9's power was not measured. Without
       the ECO the slice drew 20.04 mW at trial 6's sign-off, whose report
       was not kept

Budget report
-------------

``make budgets`` measures every budget above on the routed layouts, at SS and
FF, and writes ``budgets.rpt`` to ``build/lockhart_nlc/budgets/`` (the make
variable ``BUDGET_OUT``). Every table row carries its budget, its figure and
``ok`` or ``FAIL``, and the report ends with one ``FAIL`` line for each figure
outside its budget and a ``PASS budgets`` or ``FAIL budgets`` line, which
make's exit code follows. The whole run takes about 40 s.

``make budget-margins`` then writes the table of input margins
(``doc/budget_margins.rst``) from the report already in ``BUDGET_OUT``. It
fails, and leaves the old table in place, when the report is missing, has
failed, or lacks the flat input section or its shift rows.

Port figures
~~~~~~~~~~~~

The port figures are timed on each partition's own routed netlist and
extraction with its sign-off SDC, one session for each corner and mode.
Every port is timed in the functional mode except the scan ports, which are
timed in the shift mode because the functional mode holds ``scan_en`` at 0.
We chose the partition's own database over the flat chip for three reasons:

- A budget is a figure at the partition's pin, under the driver and load
  that the partition is signed off with. In the flat chip the pin is a point
  inside one net that joins the two extractions, and the timer gives it no
  arrival of its own.
- The top's SDC constrains the top's ports, not the partitions' pins.
- The four slices are one layout, so one set of slice figures stands for all
  four instances.

Each figure counts from the mean clock arrival at the partition's registers:
the mean rising arrival of ``clk`` over every register and SRAM clock pin,
midway between early and late arrival. The derates of the SDC stay in. The
clock uncertainty is taken off, because the budget split above charges it
once, to the channel, and clock reconvergence pessimism removal is turned off
so the worst path to an output is also its latest one. Sign-off is stricter
than the report, because it keeps the uncertainty (30 ps for setup, 8 ps for
hold) and counts from the derated arrival at its reference register.

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured as
     - Passes when
   * - input, edge to register
     - period + mean - required time at the pin, worst path from each pin
     - at most period - max input budget
   * - input, earliest arrival that meets hold
     - hold required time at the pin - mean
     - at most the min input budget
   * - output, latest arrival
     - arrival at the pin - mean, clock to output and wire
     - at most period - max output budget
   * - output, earliest arrival
     - arrival at the pin - mean, on the shortest path
     - at least the min output budget (0 ps)

The budget of each pin is read from the partition's ``[[timing.port]]``
entries for the mode in which it is timed, with the largest maximum and the
smallest minimum of all matching entries binding, since a named entry can
only tighten ``*``. Pins are grouped by the first two words of their name
(``band_in_*``, ``coef_out_*``, ``rst_n``). The "timed" column counts the
pins of a group that have a path. The two constant sign bits of
``basis_out_data`` have none.

Clock figures
~~~~~~~~~~~~~

The clock figures come from the flat clock run (``make flat-clock``), which
writes the latency of every sink from the top's ``clk`` pin and of every
partition clock pin, at SS and FF without derates. The report judges them at
SS, where the tree is balanced, and lists FF beside them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Budget at SS
   * - each partition clock pin, from ``clk``
     - 290 +-15 ps
   * - each SRAM clock pin, from ``clk``
     - 480 +-35 ps (445 to 515 ps)
   * - each SRAM clock pin, from its partition's clock pin
     - 190 +-20 ps
   * - every sink of a partition, from its clock pin
     - 190 +-20 ps
   * - every register of the top, from ``clk``
     - 480 +-35 ps

The SRAM clock pins are taken by name from the SRAMs' masters: every pin
that the Liberty view of a memory marks as a clock. Each deskew line has
two (``wclk`` and ``rclk``) and each adaptation bank one, so the flat design
has 17 of them, and the report fails when the count differs from the
masters' or from 17. The ``wclk`` pins have no clocked output arc in the
view, so a register query would miss them. Each partition instance is found
by its module name in the top's netlist.

Flat input figures
~~~~~~~~~~~~~~~~~~

Four more flat sessions measure every input pin of every partition
instance, at SS and FF in the functional mode under the top's ``func.sdc``
and in the shift mode under its ``shift.sdc``. Each figure counts from that
instance's own mean clock arrival, taken over the rising-edge register clock
pins of the instance midway between early and late, with SRAMs and clock
gates left out, as the sign-off command defines the reference. The latest
arrival at SS is read at the first cells inside the partition, so it
includes the short wire from the pin, and the earliest at FF at the top's
driver. The scan inputs (``scan_in*``, ``scan_en``) are judged in the shift
mode against the partitions' scan port budgets, and every other input in the
functional mode. Each group of pins must arrive within the budget that binds
it.

Failures
~~~~~~~~

Beside a figure outside its budget, the report fails on:

- a missing, cut short or unparsed port listing, flat input listing, clock
  summary or sink list
- a session that fails or runs longer than ``BUDGET_TIMEOUT`` (600 s)
- a pin without a budget, or a group in which no pin has a path
- a partition or SRAM clock pin that the flat run does not list, or an SRAM
  clock pin count other than the masters' and 17
- a partition input group without a pin or without an arrival in the flat
  design

The sessions run with ``make -k``, so the report is still written when one of
them fails, and names the listing that it lacks. ``BUILD``, ``FLAT_OUT`` and
``BUDGET_OUT`` can be set on the make command line. ``BUDGET_FLAT_SESSIONS=``
reads a flat clock run that is already in ``FLAT_OUT`` instead of running it
again. ``make test-budgets`` runs the report on small doctored inputs (a late
SRAM clock pin, an early partition pin, a late output, an early hold, a
longer budget, a late or early scan input, a missing or cut listing, a bad
sink line), on missing layouts and on a one-second time-out, and fails if
any of them passes. ``make test-budget-margins`` runs the table's generator
on a small report and on copies of it that are missing, failed, cut or
unparsed, and fails if any of the bad ones writes a table.

Port margins and clock references
---------------------------------

The mean clock arrival that each level's port budgets count from, and the
reference pin through which sign-off gives it, are tabulated for every run
in a generated table (``doc/port_margins.rst``), beside the top's port
margins. ``make port-margins`` writes it from two sign-off runs, an earlier
one named by ``PORT_MARGINS_BEFORE`` and the build's own, so that a shift of
the reference between runs shows next to the margins that it moves.
``make test-port-margins`` checks the generator on bad inputs (Lockhart-NLC
project checks).

.. include:: port_margins.rst
