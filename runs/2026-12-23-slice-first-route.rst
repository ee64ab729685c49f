First routed band slice
=======================

The placed slice (+14.9 ps setup at SS, hold not yet repaired) was taken
through the clock tree, routing, an ECO and the final report, then signed off
in full. Four findings decided the flow. All ran at 6 threads, and each
repeats exactly.

Clock tree over its latency target
----------------------------------

The first tree used the LVT buffers that the builder picks by itself. Before
any padding its mean latency at SS was already 199.5 ps, above the 190 ps
target, and the deskew line's leaf ran 40 ps late::

    latency_slow_ps min 196.4 mean 199.4 max 241.2 spread 44.8 sinks 2494
    u_deskew.u_line.u_mem/rclk 241.243

The line's clock pins had been hung on the leaf of the nearest flop, but each
pin loads 25 fF (the macro's Liberty is in pF), as much as a whole leaf of
flops. We now build the tree of SLVT buffers, which gives 141 ps bare, pad it
at the root, and give the line a ``BUFx12`` leaf of its own on the branch
that feeds its neighbours. All 2,494 sinks then fell inside the +-20 ps
window.

Latency lost in extraction
--------------------------

The tree padded to 190 ps on placement estimates read 179.2 ps after
extraction, 10.5 ps low, though still inside the window. The padding now aims
10 ps higher, and its last buffer takes the size and flavour that lands
nearest the aim, since one pad step is about 20 ps. The next run read a mean
of 190.1 ps at SS after extraction.

Hold left after routing
-----------------------

Hold was repaired with 10 ps of margin at the tree and at global route, and
one end still missed at FF after extraction, in the flow and in sign-off
alike::

    fail hold/func/FF: -0.001813 ns (at least 0), cfg_in_deskew_cycles[0] to
      u_deskew.read_cycles_q[0]$_SDFF_PP1_/D; 1 of 5022 endpoints miss

A larger margin was not an option, because the configuration and coefficient
inputs have only a few picoseconds of setup to spare at SS once their hold
buffers are in (see the slice's flow notes). The route stage now ends with an
ECO on its own extraction, which added 26 hold buffers and routed 52 nets
again without a router violation.

.. list-table::
   :header-rows: 1

   * - Run
     - Latency at SS, mean (spread)
     - Setup WNS at SS
     - Hold WNS at FF
     - Hold buffers
   * - LVT tree, line on a flop leaf (at the tree)
     - 199.4 ps (44.8 ps)
     - +6.8 ps
     - +10.0 ps
     - 586
   * - SLVT tree, padded to 190 ps (routed)
     - 179.2 ps (15.9 ps)
     - +9.0 ps
     - +8.0 ps
     - 640
   * - padded to 200 ps on estimates (routed)
     - 190.1 ps (15.5 ps)
     - +2.2 ps
     - -1.0 ps
     - 660
   * - the same with the ECO (routed, final)
     - 190.1 ps (15.5 ps)
     - +2.2 ps
     - +8.5 ps
     - 686

Sign-off's own timing of the run before the ECO agreed with the flow's to
about 2 ps (setup +3.95 ps, hold -1.8 ps).

Drop along the deskew line's supply bars
----------------------------------------

The first full sign-off failed the static drop, at the deskew line alone::

    fail drop/VDD: 1.9197 % (at most 1), 13.4 mV at u_deskew.u_line.u_mem (3.58, 29.472)
    fail drop/VSS: 1.8857 % (at most 1), 13.2 mV at u_deskew.u_line.u_mem (3.58, 28.704)

Every other cell of the slice stayed under 3.8 mV. The line's supply pins are
M4 bars 0.096 um wide and 5.9 um long, and the core's M5 straps, 5.4 um apart,
cross them only near both ends, so the line's 2 mW ran half a bar's length to
reach a via. The line's own grid now has M5 straps every 1.08 um, joined to
M6 as well. The drop fell to 4.99 mV (0.71%) on VDD and 4.83 mV on VSS, and
the slice's timing moved by less than a picosecond (setup +1.7 ps at SS, hold
+8.5 ps at FF).

Sign-off
--------

The full sign-off of the final slice (eight minutes at six jobs, 4.6 GB at
its peak) ends open on one item, which belongs to the RTL::

    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    OPEN  structure    5 of 6 items passed
            fail constant_output: 2 constant outputs ...: basis_out_data[15], basis_out_data[31]
    SIGNOFF OPEN band_slice (not signed off): 26 passed; open: structure

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - setup slack
     - +4.1 ps
     - +90.2 ps
     - +116.3 ps
   * - hold slack
     - +26.3 ps
     - +15.3 ps
     - +7.6 ps
   * - mean clock arrival
     - 190.2 ps
     - 141.8 ps
     - 115.2 ps
   * - port register skew
     - 2.7 ps
     - 3.7 ps
     - 4.7 ps

The worst setup end is ``coef_in_index[0]``, which needs its hold buffers
at FF. Sign-off's slacks were within 2.5 ps of the flow's final report.
Its first run also failed ``equiv`` and ``rtl`` on every register and on the
scan outputs, because the scan that the layout adds was not declared; the
configuration now lists it as inserted in the layout, with ``scan_en`` held
low. The two constant outputs are the sign bits of the squares, which the
specification makes never negative.
