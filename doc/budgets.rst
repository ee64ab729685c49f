Lockhart-NLC timing budgets
===========================

Every partition port is registered on its own side of the boundary, so each
path between levels is one register-to-register path that crosses one channel.
We split the 1,000 ps period of ``clk`` at SS between the launching partition,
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
leave the output registers about 570 ps for clock-to-output, buffer and wire,
whatever the common latency target is. The spread of the port registers'
arrivals around their mean does come out of the budget, which is why the top's
own window (+-35 ps) and the partitions' windows (+-20 ps inside, +-15 ps at
the clock port) are kept small.

The minimum input delay of 0 ps on the top's inputs is also counted from that
mean. A ``band_in`` bit is captured in a slice, whose flops arrive within
+-35 ps of the top's own mean, so the slice's minimum input budget of -40 ps
covers it.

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
first budgets of 700 ps and -40 ps under the 10 ns test clock, except the
slices' ``scan_en``, which is derived under Scan enable below.

The table below is written by ``make budget-margins`` from the flat input
section of the budget report on the layouts of the last release run. It
gives every partition instance and input group with its binding budgets, its
latest arrival at SS and earliest arrival at FF, all in ps, and the margin to
each budget. The margin is the maximum budget less the latest arrival, or the
earliest arrival less the minimum budget.

.. include:: budget_margins.rst

Partition outputs and the channel
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every output keeps the first budget, 750 ps maximum and 0 ps minimum, since
every output leaves a register and none of them was short of margin. The
``[[timing.port]]`` entries of each partition's sign-off settings hold these
budgets, with ``*`` at the loosest pair, and the budget report reads them
from there.

An output budget of 750 ps means that the value leaves the partition's edge
within 250 ps of the clock at its registers. An input budget of 600 ps
leaves 400 ps for the path from the edge to the first register, setup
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

The slices budget ``scan_en`` at 1,500 ps in the shift mode. The figure is
set once, in ``constraints/band_slice/budgets.sdc``, which the layout flow
and sign-off both read. The shift mode's constraints do not override it,
and the slice's sign-off settings give the same 1.50 ns. It is derived from
the chip's budget and the top's tree:

- The chip's ``scan_en`` arrives 400 ps after the mean clock arrival at the
  top's registers, which is the top's port budget.
- The top's scan enable tree to the four slices is given 1,100 ps, since it
  fans out across the L with buffers to slices up to about 300 um away.
- The slices' registers are clocked at the same 480 ps from the ``clk`` pin
  as the top's own (see Clock latency budgets), so the two mean arrivals
  coincide.

A slice therefore sees ``scan_en`` at most 400 + 1,100 = 1,500 ps after the
mean clock arrival at its registers. That is 15% of the 10 ns shift period,
and it leaves about 8.5 ns for the slice's own tree to its SE pins and the
test enables of its clock gates.

The partitions' views hold ``scan_en`` at 0, so the top's flow bounds its
tree to their pins directly, with a maximum delay from the ``scan_en`` port
of 1,980 ps to the slices (1,500 ps plus the 480 ps clock arrival) and of
1,180 ps to the adaptation partition (its 700 ps plus 480 ps), in
``constraints/lockhart_nlc/flow.sdc``. With the slices bounded alone, the
tree reached the adaptation partition at 1,564 ps. The budget report's flat
input section checks each partition's ``scan_en`` arrival against its budget
in the shift mode.

Partition inputs in the top's flow
----------------------------------

The top's flow times most partition inputs through the partitions' views,
which check them against the partition's own internal paths. Those checks
are looser than the budgets, and on two release 1.2 layouts the top's paths
went past a budget while every check of the flow passed: slice 3's
``rst_n`` arrived 52.7 ps late, and hold buffers that the views' hold check
asked for took the adaptation partition's ``basis_in`` 57.7 ps past its 600
ps. For ``basis_in`` and every ``rst_n`` the flow therefore takes the views'
checks off and bounds the arrival by the budget itself: the latest arrival
at 480 ps plus the maximum budget, the earliest at 300 ps plus the minimum
budget, 300 ps being 10 ps past where the trees put the registers at FF.
Sign-off keeps the views' checks, and the budget report judges every input
group.

Release 1.1.1 had raised the budget from 700 ps in sign-off's shift mode
alone, after the flat shift sessions showed the top's tree reaching the
slices 868 to 1,154 ps after the edge at SS, while the layouts kept 700 ps.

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
