First routed adaptation partition
=================================

The placed adaptation partition (+35.3 ps setup at SS) was taken through the
slice's clock tree, routing, ECO, final and view stages, then signed off in
full. Five runs at 6 threads decided the changes below. Each stage repeats
exactly, and the whole flow from the floorplan to the views takes about 70 s.

SRAM clocks behind clock gates
------------------------------

The shared tree hook hangs each SRAM clock pin on the branch that feeds the
leaf of the nearest flop. In this partition most flops sit behind the
capture, row and coefficient clock gates, so six of the nine SRAMs were
hung on gated branches, although every SRAM clock pin is on ``clk`` in the
netlist::

    cts_repair: u_capture.g_basis\[1\].u_bank.u_mem on a leaf of its own under clknet_0__04939_
    cts_repair: u_coef_banks.g_bank\[0\].u_bank.u_mem on a leaf of its own under clknet_0__04935_

``_04939_`` is the output of ``u_capture.u_basis_gate.u_icg``, so the bank
would have been clocked only while the basis gate was open. The hook now
takes only flops whose clock comes from the SRAM's own net through tree
buffers alone, which stops at a port or at a cell with more than one input.

That left five branches of ``clk`` with ungated flops, and the first run put
all five capture banks on one of them. The branch's flops and banks read
215 ps at SS against a mean of 193 ps. One bank a branch does not fit nine
banks on five branches, so the hook now takes ``CLOCK_MACROS_PER_BRANCH``
banks on a branch (the partition sets 2), and joins the nearest branch once
every branch is full. On the kept placement the tree had three such
branches, and the four coefficient banks share the one next to them.

The slice has one macro and the default of one a branch. Its tree database
came out byte-identical with the changed hook (SHA-1 ``fe68a90d65b6``
before and after).

Spacing at the stacked banks
----------------------------

The first detailed route closed with five M4 spacing violations, all at the
lower edge of a stacked bank::

    violation type: Metal Spacing
        srcs: net:_04464_ inst:u_coef_banks.g_bank\[0\].u_bank.u_mem
        bbox = (15.6740, 115.3440) - (15.7100, 115.3920) on Layer M4

Each SRAM has a pin 0.048 above its lower edge, and the wire to it came
within spacing of the abutted bank below. The banks now stand 0.24 apart,
and every later route had no violation.

Drop at the coefficient banks
-----------------------------

The first full sign-off failed the static drop at the coefficient banks
alone::

    fail drop/VDD: 1.0909 % (at most 1), 7.64 mV at u_coef_banks.g_bank[2].u_bank.u_mem (8.395, 124.224)
    fail drop/VSS: 1.0576 % (at most 1), 7.4 mV at u_coef_banks.g_bank[2].u_bank.u_mem (8.395, 123.84)

Every other instance stayed under 2 mV. The coefficient banks now have a
macro grid of their own with M5 straps at 1.08, half the core pitch.

Runs
----

Latency is the flow's figure on its own extraction at SS, the midpoint of
early and late arrival over every flop and SRAM clock pin (min / mean / max).
Setup is at SS, hold at FF, after the routed ECO.

.. list-table::
   :header-rows: 1

   * - Run
     - Latency at SS
     - Setup WNS
     - Hold WNS
     - Hold buffers
     - DRC
   * - SRAMs on the nearest flop's branch, banks abutted
     - 183.9 / 192.0 / 209.8 ps
     - -1.6 ps
     - +7.7 ps
     - 3,878
     - 5
   * - ungated branches only, banks 0.24 apart
     - 180.9 / 192.9 / 234.7 ps
     - +7.6 ps
     - +1.7 ps
     - 4,144
     - 0
   * - one bank a branch
     - stopped at the tree, five branches for nine banks
     -
     -
     -
     -
   * - two banks a branch (first sign-off)
     - 180.6 / 193.3 / 244.2 ps
     - +3.8 ps
     - +3.0 ps
     - 4,376
     - 0
   * - coefficient bank grid at 1.08, nearest branch when full (kept)
     - 183.5 / 194.8 / 229.5 ps
     - +2.9 ps
     - +8.8 ps
     - 4,367
     - 0

In the first run the ECO added 63 hold buffers for two ends at -6.1 ps and
repaired setup only from -1.1 to -1.6 ps. None of the later runs needed
the ECO.

Sign-off
--------

The first full sign-off (the fourth run) passed 26 checks and failed ``ir``
and ``record``. The second (the kept run, with ``--record``) passed all 27
that apply::

    PASS  ir           2 of 2 items passed, 771 s
    PASS  drc          3 of 3 items passed, 780 s
    PASS  rtl          7 of 7 items passed, 878 s
    SIGNOFF PASS adaptation: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - First sign-off
     - Second sign-off
     - Flow, kept run
   * - setup slack at SS
     - +3.4 ps
     - +8.6 ps
     - +2.9 ps
   * - hold slack at FF
     - +2.5 ps
     - +6.3 ps
     - +8.8 ps
   * - clock latency, mean at SS
     - 192.4 ps
     - 195.7 ps
     - 194.8 ps
   * - clock skew, port skew
     - 42.2 ps, 30.3 ps
     - 27.8 ps, 16.8 ps
     -
   * - static drop on VDD
     - 7.64 mV (1.09%)
     - 5.34 mV (0.76%)
     -
   * - utilization
     - 50.3%
     - 50.2%
     -
   * - router violations, DRC
     - 0, 0
     - 0, 0
     - 0
   * - run time, peak memory at ``-j 6``
     - 13 min 6 s, 5.9 GB
     - 14 min 44 s, 5.8 GB
     -

Its ``equiv`` (6 items) and ``rtl`` (7 items) checks passed both times. The
project's own proof (``make adaptation-equiv``) was not run again here.

Unchecked and open
------------------

- The latency window (190 +-20 ps at SS) holds for the mean but not for the
  latest sinks. In the kept run the two eastern basis banks and the
  coefficient write registers read up to 229.5 ps, on branches that a BUFx4
  drives over a long wire. Sign-off's clock checks pass (skew 27.8 ps).
- The flow's latency figures depend on the session. Read from the SPEF
  alone, the same database read 166 to 215 ps. With the extraction in the
  session they read 180 to 244 ps, and sign-off's mean agreed with the
  second.
- Setup at SS is held by the ``resid_in_*`` inputs, whose six hold buffers
  take about 175 ps at SS.
- Every global route ended with one to three gcell edges over the adjusted
  capacity, each with free tracks left (the router's own words), and every
  detailed route that followed had no violation.
