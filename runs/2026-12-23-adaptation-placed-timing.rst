Adaptation partition placed timing
==================================

The placed adaptation partition missed setup at SS by 225.5 ps (TNS
-150 ns), against a target of -50 ps after placement. Five runs of synthesis
and placement, at 6 threads, decided the fix. Each repeats exactly, and the
kept run gave the same DEF twice.

Flops and the synthesis estimate
--------------------------------

The worst ends were the correlator lanes' one-cycle accumulate, from the
registered partial products to the 40-bit accumulator. Synthesis had built
them as ripple chains of ``FAx1`` because its estimate gave them 9 ps of
slack::

    Path from u_correlator.term_q[0][1][0][0]$_SDFF_PP0_/QN to ...u_lane.low_q[23]$_SDFF_PP0_/D:
      starts at 13.442, arrives at 943.955, is needed at 953.432, slack 9.477

The estimate counts neither the 30 ps of setup uncertainty nor the 5% derate,
and 90% of the flops came out RVT, which the layout then swapped for
``SDFHx1_ASAP7_75t_R``::

     2    9.0  148.4  137.0  137.0 ^ ...u_lane.low_q[2]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)
                      -42.4  927.6   library setup time

Each level can now give synthesis its own estimate figures and extra barred
cells. The adaptation partition aims at 95% of the period with a 5% derate,
and bars the RVT flops, so its flops are LVT or SLVT. Into 9 fF at SS the
LVT scan flop has 104 ps of clock-to-output and 28 ps of setup, against 136
and 42 for the RVT one. The slice gives neither, and its
netlist is unchanged.

Barring the RVT flops alone brought the placed WNS to +19.1 ps. The estimate
figures alone left -105.1 ps, because the RVT flops stayed. Both together gave
+35.3 ps, for 250 more cells. The accumulate now closes in one cycle as
written, so the lane's RTL is unchanged.

Outline, scan ends and register access
--------------------------------------

The outline was widened from 123.984 to 159.408 so that the routed partition
lands at 52% as sign-off counts utilization (see the floorplan note). On the
same netlist the old outline gave +26.7 ps, so the width adds about 9 ps.

The scan outputs had missed by 150 ps, because every chain ended at the
east edge and the scan pins are on the west edge. The stitcher can now turn
each serpentine so that it ends at the corner of its band nearest its own
``scan_out`` pin. The worst scan output is now ``scan_out[3]``, whose band is
the northern one, at +35.3 ps.

The ``cfg_in_*`` budget went from 700 to 450 ps, since the top's forward
register stands right above the north pins. Those paths now meet with
62.6 ps to spare. The floorplan check now counts SRAMs by instance. The
widest ``scan_en`` net had 43 loads on the old outline. On the new one it has
32 with a design-wide fanout limit of 40 in the flow's constraints and 33
without it, so the limit is kept as a guard. It cost no area and no slack
(+35.3 ps with it, +30.6 ps without).

.. list-table::
   :header-rows: 1

   * - Run
     - Cells
     - Setup WNS, TNS at SS
     - Hold WNS at FF
     - Utilization
   * - before: RVT flops allowed, no allowance, 123.984 wide
     - 34,525
     - -225.5 ps, -150,041 ps
     - -25.1 ps
     - 62.1%
   * - estimate figures only, 159.408 wide
     - 34,896
     - -105.1 ps, -6,373 ps
     - -23.5 ps
     - 48%
   * - LVT and SLVT flops only, 159.408 wide
     - 33,202
     - +19.1 ps, 0 ps
     - -26.2 ps
     - 47%
   * - both, 123.984 wide
     - 35,336
     - +26.7 ps, 0 ps
     - -30.0 ps
     - 62%
   * - both, 159.408 wide (kept)
     - 35,336
     - +35.3 ps, 0 ps
     - -29.7 ps
     - 48.1%

Cells are those of the synthesized netlist. Utilization counts cells, taps
and SRAMs over the core after placement. The first row is the placement run
before these changes, with the 700 ps ``cfg_in_*`` budget.

Top on the new outline
----------------------

The top was floorplanned again on the new partition outline and the slice's
131.436 x 58.59, which made the die 316.008 x 271.89, and its own four chains
were stitched as chains 20 to 23 (272 flops each). It placed at +74.3 ps WNS
at SS and +12.1 ps hold at FF. Its worst end is its own subtraction register
(``corr_out_data[96]``), a ripple of 16 full adders.

Unchecked
---------

- Hold at FF is not repaired at this stage. The clock tree, routing and the
  partition's views after routing have not run on the new outline.
- Sign-off's early run passed on the placed partition. At the top it passed
  on the synthesized netlist only. On the placed DEF it stopped at the
  partitions' supply pins, which its view of each partition from the RTL
  ports does not have.
