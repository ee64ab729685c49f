Lockhart-NLC power
==================

Lockhart-NLC's power is the sign-off command's power check at the workload:
the final netlist of each level with its TT extraction, the activity of the
bench's ``workload`` run over its whole 1,790 ns, at the TT corner, in the
functional mode. The top counts each partition at its own run's figure. An
SRAM counts twice: its Liberty power, and the specification's fixed figure
(2 mW per 32x46 and 64x28 macro, 5 mW per 256x64 and 9 mW per 256x128),
which no change can move. Release 1.2 lowered the power at the workload from
release 1.1.1's 158.06 mW to the figures below, with the corner, mode,
workload and window unchanged.

Where the power went
--------------------

The breakdown of release 1.1.1 below comes from its release run. The
macros, not the standard cells, were the largest part:

- SRAM power was 92.5 mW of the 158.06 mW. Of that, 45 mW was the fixed
  figures and 45.7 mW was the macros' Liberty power, almost all of it on
  their clock pins. Each macro's Liberty charges 1.345 pJ on every clock
  edge, with or without an access, which is 2.69 mW per clock pin at 1 GHz.
  All 17 clock pins toggled in every cycle.
- The adaptation partition's coefficient banks were accessed in 6.3 to 6.7%
  of the workload's cycles and its capture banks in 60 to 61%, so most of
  their 24.2 mW of clock pin power bought nothing.
- Standard cells drew about 65.6 mW: 11.6 mW in each slice, 14.2 mW in the
  adaptation partition and 5.1 mW in the top's own cells.
- In each slice, the coefficient registers (482 flops) drew 0.58 mW, nearly
  all of it the clock pins of flops that load once in a few hundred cycles.
  The kernels' clock gates were open in 99.94% of the cycles, and the
  correlators' in 58%.
- Standard-cell leakage was 0.24 mW at TT over the whole chip and about 1.7
  mW at SS, so sizing and Vt by slack had little to give at the goal's
  corner.

.. include:: power_release_1.1.1.rst

Measures
--------

Each measure follows from the breakdown. The expected figure was worked out
from release 1.1.1's tables before the layouts were made, and the measured
one is the sign-off figure of release 1.2 against release 1.1.1.

.. list-table::
   :header-rows: 1
   :widths: 30 30 20 20

   * - Measure
     - Reason in the breakdown
     - Expected saving
     - Measured saving
   * - a clock gate in each capture and coefficient SRAM's wrapper, enabled
       by the access (``sram_basis``, ``sram_residual``, ``sram_coef``)
     - 2.69 mW per clock pin, coefficient banks accessed in 7% of cycles
       and capture banks in 61%
     - 10.0 mW on the coefficient banks and 5.3 mW on the capture banks,
       15.3 mW at the adaptation partition
     - 15.46 mW at the adaptation partition (76.64 to 61.17 mW)
   * - a clock gate for each shadow coefficient word and one for the active
       set in every slice (``coef_registers``)
     - 448 registers that load once in a few hundred cycles drew 0.58 mW of
       clock pin power in each slice
     - 0.55 mW a slice, 2.2 mW at the top
     - 0.90 mW a slice (19.08 to 18.18 mW), 3.6 mW at the top
   * - the gated SRAMs' clock taps, placed by latency (Lockhart-NLC clock
       plan, Gated SRAM clocks)
     - a gate at the end of a long branch wire clocked its bank 25 to 38 ps
       late
     - none, this keeps the clock budgets
     - none

The slice saved more than expected. Its registers fell by 0.50 mW, as
expected, but the tree under the nine small gates also needs fewer buffers
than the one that drove 448 flops directly (clock network 1.48 to 1.21 mW),
and the enable multiplexers of the old registers are gone (combinational
logic 6.01 to 5.87 mW, and 495 fewer cells after synthesis). With less cell
area the slice fell under its 55% utilization, so its outline lost four
rows (Lockhart-NLC floorplan).

These candidates were weighed and not taken:

- Gates higher in each tree, with enables that close in idle phases: the
  kernels' gates are open in 99.94% of the workload and the correlators' in
  58%, exactly in their compute phases, and only 475 of the adaptation
  partition's 4,489 registers are ungated (sequencer, configuration and
  port registers, about 0.35 mW in all).
- Fewer and smaller clock buffers: the slice's tree is 95 buffers over 80
  leaves of 20 to 40 flops, and most of its switching power is the flops'
  own clock pin load, which no tree change removes. The 60 ps clock slew
  limit at TT and the 25 ps skew aim bound the leaves.
- Operands held where their result is not used: the correlators' products
  are already behind their gate, and the slices' terms and kernels work on
  every valid pair (97.8% of cycles).
- Sizing and Vt by slack after routing: standard-cell leakage at TT is 0.24
  mW in all, so even halving it saves about 0.1 mW at the goal's corner.
- Gating the slices' deskew line: its write and read run on every valid
  pair, so gating would save about 0.12 mW a slice, within the spread of a
  new layout, for two more gates at its SRAM pins.

Release 1.2
-----------

.. include:: power_figures.rst
