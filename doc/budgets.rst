Lockhart-NLC timing budgets
===========================

Every partition port is registered on its own side of the boundary, so each
path between levels is one register-to-register path that crosses one channel.
We split the 1,000 ps period of ``clk`` at SS between the launching partition,
the channel and the receiving partition, and give each partition its share as
port delays in its own constraints. These are first budgets from the plan.
They are replaced by the measured figures of the first routed partitions.

Reference of a port budget
--------------------------

A port delay counts from the mean clock arrival at the registers behind the
port, as the sign-off command defines it, and not from the ``clk`` pin. The
chip's clock tree is balanced to that arrival, so the insertion delay of our
own tree does not come out of a port budget. The top's locked budgets
(550 ps on ``band_in``, 400 ps on the notch-side ports) therefore leave the
output registers about 570 ps for clock-to-output, buffer and wire, whatever
the common latency target is. The spread of the port registers' arrivals
around their mean does come out of the budget, which is why the top's own
window (+-35 ps) and the partitions' windows (+-20 ps inside, +-15 ps at the
clock port) are kept small.

The minimum input delay of 0 ps on the top's inputs is also counted from that
mean. A ``band_in`` bit is captured in a slice, whose flops arrive within
+-35 ps of the top's own mean, so the slice's minimum input budget of -40 ps
covers it.

Port budgets of the partitions
------------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Ports
     - Input delay max
     - Input delay min
     - Output delay max
   * - band slice
     - ``band_in_*``
     - 600 ps
     - -40 ps
     -
   * - band slice
     - ``cfg_in_*``, ``coef_in_*``
     - 700 ps
     - -40 ps
     -
   * - band slice
     - ``est_out_*``, ``basis_out_*``
     -
     -
     - 750 ps
   * - adaptation
     - ``basis_in_*``, ``resid_in_*``
     - 700 ps
     - -40 ps
     -
   * - adaptation
     - ``cfg_in_*``
     - 450 ps
     - -40 ps
     -
   * - adaptation
     - ``cfg_out_*``, ``coef_out_*``
     -
     -
     - 750 ps

An output budget of 750 ps means that the value leaves the partition's edge
within 250 ps of the clock at its registers. An input budget of 700 ps leaves
300 ps for the path from the edge to the first register, setup included. At
SS the channel between two partitions then has
``1000 - 250 - 300 - 30 = 420 ps`` for wire and repeaters, after the 30 ps of
setup uncertainty. The slice's ``band_in`` comes straight from the top's west
pins, so its budget is the top's 550 ps plus 50 ps for the short run from the
pin to the slice's west edge.

The adaptation partition's ``cfg_in_*`` budget is shorter, because its paths
from the port decode the address and reach the coefficient banks' write
registers through about 230 ps of logic. The top's forward register for
``cfg_in`` stands in the link strip right above the partition's north pins,
with no channel between them. We give that register and its output buffer
250 ps and the short run to the pins a margin of 200 ps, which leaves the
partition 550 ps.

The basis and coefficient buses run up to 200 um between the west arm and the
south arm. Each has a pipeline register in the top, so each half of the path
has one channel budget. Neither bus is latency-critical.

For hold at FF every partition input has a minimum input delay of -40 ps: a
launching clock early by the whole skew window and almost no wire. The
receiving partition repairs hold at its own inputs against that figure. The
coefficient load, basis capture and fold-estimate paths are short and are
read first in the flat hold report at FF.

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
separate macro tree. Skew is the spread of propagated arrivals over every flop
and SRAM clock pin of the flat design, without derates, at SS and at FF. The
5% derates act in the setup and hold checks.
