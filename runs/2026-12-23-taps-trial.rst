Trial synthesis and the choice of TAPS
======================================

Each level was synthesized alone at the SS corner with LVT, RVT and SLVT
cells, a 1,000 ps clock on ``clk``, the macros' Liberty last, ``DFFHQx4`` not
used and same-polarity registers, with ``TAPS`` set to 1, 2 and 3 in a copy of
the shared package. The top was synthesized with its partitions as black
boxes, so its figure is its own logic. Counts are cells after mapping, before
scan, the clock tree and repair.

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate
     - TAPS = 1
     - TAPS = 2
     - TAPS = 3
   * - band slice (each)
     - 24,000
     - 13,668
     - 22,637
     - 31,418
   * - adaptation
     - 20,000
     - 20,103
     - 34,024
     - 45,934
   * - top, own logic
     - 10,000
     - not run
     - 3,634
     - not run
   * - whole design
     - 126,000
     - 78,400
     - 128,200
     - 175,300

We set ``TAPS = 2``. It puts the slice within 6% of its estimate and the whole
design within 2% of 126,000. The other two levels are off their estimates at
every setting, and we report them as they are. The top's own logic has no
part that depends on ``TAPS``, so the whole-design figures at 1 and 3 use its
count at 2.



- The adaptation partition is 70% over its estimate at ``TAPS = 2``. Its
  28 correlator lanes each hold two 16 x 8 partial products and a 40-bit
  accumulator, and every flop has a synchronous reset, which the estimate did
  not allow for. It stays inside the locked size of 40,000 cells.
- The top's own logic is 64% under its estimate. It holds only the
  subtraction, the link, the slice registers and two bus pipeline registers.

At 1,000 ps the synthesis spends spare time on area, so each level ended
within a few picoseconds of zero slack. A run at 750 ps was the test of logic
depth: the slice met it by the layout estimate with 0 to 2 ps to spare, and
the adaptation partition with 3 ps. At ``TAPS = 3`` the slice's coefficient
multiply and the adaptation's term fan-out missed 1,000 ps by 57 and 86 ps.
