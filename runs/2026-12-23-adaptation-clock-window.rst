Adaptation clock window
=======================

The adaptation partition's tree must put every flop and SRAM clock pin at
190 +-20 ps from its ``clk`` pin at SS. On the RTL with the commit settle the
routed tree read 187.5 / 199.5 / 246.9 ps (min / mean / max over 4,448 sinks),
so the latest sinks were 37 ps out. Reading the latest paths in the final
database showed the cause::

     4   27.1   64.8   49.1  699.8 v clkbuf_3_4__f_clk/Y (BUFx4_ASAP7_75t_SL)
     1   25.2   33.2   75.8  775.7 v clock_macro3970/Y (BUFx12_ASAP7_75t_SL)
                25.3    2.4  778.0 v u_capture.g_basis[2].u_bank.u_mem/clk (fakeram_256x64)

The tree builder had sized ``clkbuf_3_4__f_clk`` as a BUFx4 for its two flop
leaves. The flow then hangs SRAM clock pins on the register tree, each behind
a leaf buffer of its own, and this branch took the two eastern basis banks,
145 um of wire away (driver at 60.4, 109.4 um, leaf buffers at 138.6 um by
the banks). Its slew rose to 65 ps and the two banks landed 45 ps after the
mean.

Runs
----

Figures are the flow's own, on its extraction of the final database, at SS
for latency and setup and at FF for hold. Each run went from the floorplan to
the final report in about four minutes.

.. list-table::
   :header-rows: 1

   * - Run
     - Latency at SS
     - Setup
     - Hold
     - Hold buffers
   * - settle RTL, tree as before
     - 187.5 / 199.5 / 246.9 ps
     - +2.7 ps
     - +5.2 ps
     - 4,186
   * - late SRAM leaves moved one level up the tree
     - stopped at the route gate (hold -5.1 ps after global route); 198.0 /
       206.6 / 233.5 ps after the tree
     -
     -
     -
   * - branches with SRAM leaves sized to BUFx12f
     - 184.1 / 198.5 / 217.6 ps
     - +4.7 ps
     - +0.8 ps
     - 3,766
   * - and the mean brought to the target: the pad that overshot taken out,
       root buffer trimmed to BUFx8, estimate gap 7 ps
     - 175.1 / 190.0 / 210.6 ps
     - +0.6 ps
     - +5.1 ps
     - 4,096
   * - and BUFx16f for the SRAM leaves (kept)
     - 176.5 / 190.5 / 207.4 ps
     - +8.0 ps
     - +0.9 ps
     - 3,841

Moving a late SRAM leaf one level up added its load to the upper nets, so
every branch below them slowed and the resid_in capture flops missed hold at
the route gate. Sizing the branches that carry SRAM leaves cured the slew at
its source. The padding had added one 14 ps pad to a bare tree 6 ps short of
its aim. It now takes out a pad that overshoots further than the bare tree
fell short, and the root buffer takes the nearest of five sizes instead. The
flow's estimate gap for this level is the 7 ps that the estimate after the
tree read above the final extraction in the runs before.

In the kept run eleven sinks are later than 200 ps: the basis banks 2 and 3
(207.4 and 203.4 ps) and nine flops on one leaf (up to 200.3 ps). The worst hold end at FF is an input of the residual capture
register (+0.9 ps against the partition's -40 ps minimum input budget).
The window is now met, and its row has left the pending list.
