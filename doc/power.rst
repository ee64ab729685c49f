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
workload and window unchanged. Most of that fall rests on the stand-in
memories' clock energy (SRAM clock energy).

Where the power went
--------------------

The breakdown of release 1.1.1 below comes from its release run. The
macros, not the standard cells, were the largest part:

- SRAM power was 92.5 mW of the 158.06 mW. Of that, 45 mW was the fixed
  figures and 47.5 mW was the macros' Liberty power, of which 45.7 mW was
  on their clock pins. Each macro's Liberty charges 1.345 pJ on every clock
  edge, with or without an access, which is 2.69 mW per clock pin at 1 GHz.
  All 17 clock pins toggled in every cycle.
- The adaptation partition's coefficient banks were accessed in 6.3 to 6.7%
  of the workload's cycles and its capture banks in 60 to 61%, so most of
  their 24.2 mW of clock pin power bought nothing.
- Standard cells drew 65.5 mW: 11.6 mW in each slice, 14.2 mW in the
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
     - 15.32 mW in the SRAM group (62.47 to 47.15 mW), within a fall of
       15.46 mW at the adaptation partition (76.64 to 61.17 mW)
   * - a clock gate for each shadow coefficient word and one for the active
       set in every slice (``coef_registers``)
     - 448 registers that load once in a few hundred cycles drew 0.58 mW of
       clock pin power in each slice
     - 0.55 mW a slice, 2.2 mW at the top
     - the slice fell 0.90 mW (19.08 to 18.18 mW), its registers 0.50 mW
       of it (see below), and the top 3.6 mW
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

SRAM clock energy
-----------------

Of the 18.73 mW that the top fell, 15.32 mW is the fall of the adaptation
partition's SRAM Liberty power (25.47 to 10.15 mW), nearly all of it clock
pin energy. The
stand-in memories' Liberty charges 1.345 pJ on each clock edge with no
condition on the chip enable, so the saving of the gated SRAM clocks is
only as real as that figure. A memory whose clock energy is drawn only in
enabled cycles would have given release 1.1.1 most of the saving without
any gate.

To bound this we recomputed the release runs of a617c07 (release 1.1.1)
and 1bd0e14 (release 1.2) with each SRAM clock pin charged 2.69 pJ a cycle
only while its enable is asserted. The clock pins' toggle rates and the
enables' duties are those that each run's sign-off power check annotated
at the workload (``workload`` over its 1,790 ns). In
release 1.1.1 every SRAM clock ran in every cycle, so a pin's conditioned
power is 2.69 mW times its enable duty. In release 1.2 each adaptation SRAM
clock is gated by the macro's own chip enable, so it already toggles only
in enabled cycles, and its figure does not change. The deskew lines' read
and write enables are held high through the workload, so their two pins
in each slice draw 2.69 mW each under both readings.

.. list-table::
   :header-rows: 1

   * - SRAM clock pins
     - Enable duty
     - Release 1.1.1, signed off / conditioned (mW)
     - Release 1.2, signed off / conditioned (mW)
   * - deskew lines, 8 pins (``rclk``, ``wclk``)
     - 100%
     - 21.52 / 21.52
     - 21.52 / 21.52
   * - capture banks, 5 pins
     - 60.42 to 60.98%
     - 13.45 / 8.19
     - 8.18 / 8.18
   * - coefficient banks, 4 pins
     - 6.26 to 6.70%
     - 10.76 / 0.71
     - 0.71 / 0.71
   * - all 17 pins
     -
     - 45.73 / 30.42
     - 30.41 / 30.41
   * - top at the workload
     -
     - 158.06 / 142.75
     - 139.33 / 139.33

With the clock energy conditioned on the enable, release 1.1.1 would have
drawn 142.75 mW and release 1.2 139.33 mW. The gated SRAM clocks would then
save under 0.01 mW, and the top would fall by 3.42 mW (2.4%), mostly from
the coefficient register gates. Release 1.2 stays within its goal of
142.2 mW under either reading, but its 11.9% fall below release 1.1.1 holds
only for the stand-in memories' Liberty. The figures are computed from the
two runs' power reports and were not simulated with a changed Liberty file.

Release 1.2
-----------

.. include:: power_figures.rst

Release 1.3 at 909 ps
---------------------

The 1.1 GHz grade keeps release 1.2's RTL, activity and [power] settings,
so its power at the workload rises with the clock, and its goal at each
level is 1.1 times release 1.2's figure, which holds the energy per sample:
20.0 mW for the slice, 67.3 mW for the adaptation partition and 153.3 mW at
the top. The specification's fixed SRAM figures do not scale with the clock,
and the leakage hardly moves, so a level whose logic is sized as at
1,000 ps lands below 1.1 times.

The slice did not. Its first sign-off at 909 ps drew 20.29 mW, and 20.04 mW
once the scan inputs' hold padding had gone (trials 4 and 6 of the release
1.3 run record, whose sign-off reports were not kept). Against release 1.2
at the same clock, its logic drew 0.35 mW more, in cells that the timing
repairs had left in faster flavours, while its clock network, registers and
SRAM drew what the clock alone adds. We tried three measures:

- the router's power recovery, after the tree's repair and after the
  global route's, changed no cell (tools/README.rst, Notes on the tools);
- RVT clock buffers in the slice's tree raised it to 20.41 mW, since the
  slower tree asked for 857 hold buffers where the SLVT tree took 547;
- the routed ECO gives every logic cell that keeps 40 ps of setup slack the
  next slower flavour of the same cell, which has the same footprint, so no
  wire moves. It took 6,191 cells and left the worst setup path unchanged,
  and the slice drew 19.83 mW.

The third stands in the slice's flow (``ECO_VT_KEEP_PS``). The adaptation
partition (63.80 mW) and the top (149.15 mW) were within their goals
without it. Figures are the sign-off ``power`` of release 1.3's release run
of 7dd0e72, and the caveat of SRAM clock energy above holds for them too.

Flavour by slack
----------------

The slice's routed ECO gives each logic cell the next slower flavour
(SLVT to LVT, LVT to RVT) where the worst setup path through the cell keeps
``ECO_VT_KEEP_PS`` of slack at SS and no driver of the cell loses slack
below it. A swapped path may end where any path of the routed ECO may end,
so the released slice keeps the ECO's own setup floor, 12 ps. That floor is
set above the two gaps measured on the slice in release 1.0: sign-off's
extraction read setup 2.8 ps below the ECO, and flat timing read the
slice's inner paths 9.0 ps below its own sign-off. Release 1.3 had kept
40 ps, which nothing derived. Keeping 12 ps leaves no room for a metal
fix on a swapped path, so the next new implementation of the slice keeps
122 ps (Kept slack for a metal fix, below).

The slack that each swap reads on its own cell came out higher than the
whole design read afterwards, and with 12 ps kept the slice ended at
11.1 ps. The step therefore undoes the swaps on the worst path until the
design keeps the slack again (77 of 9,862 swaps on the layout below).

The sensitivity was run once, on one slice layout of release 1.4 (the
same routed database before the swaps for all three), with the sign-off
command's power and slack checks:

.. list-table::
   :header-rows: 1

   * - Kept slack
     - Cells swapped
     - Flow setup after the ECO
     - Sign-off setup at SS
     - Power at the workload
   * - 8 ps
     - 10,059
     - +8.0 ps
     - +11.0 ps
     - 19.811 mW
   * - 12 ps (derived)
     - 9,785
     - +12.0 ps
     - +15.8 ps
     - 19.820 mW
   * - 16 ps
     - 9,553
     - +16.0 ps
     - +19.3 ps
     - 19.826 mW

The power hardly moves with the kept slack (15 uW over 8 ps), because
most of the saving comes from cells with far more slack than any of these
values. The derived 12 ps meets the slice's 20.0 mW goal with 0.18 mW to
spare on this layout. Release 1.3's swaps (6,191 cells at 40 ps) left many
more cells in the faster flavours.

Kept slack for a metal fix
--------------------------

A metal fix at the spares' 45 um reach costs 109.8 ps of setup at SS
(Lockhart-NLC floorplan, Margin for a metal fix). A swapped path keeps room
for one if the ECO keeps the two tool gaps and that cost, 2.8 + 9.0 +
109.8 = 121.6 ps, which we round up to 122 ps. The released slice keeps
12 ps and stays as built. The next new implementation of the slice takes
122 ps.

We ran the routed ECO once at 122 ps on a copy of the working build's
slice, whose layout equals release 1.4's, from the same filled database
and on 4 threads (``make band_slice-route ECO_VT_KEEP_PS=122 NUM_CORES=4``
with the global route taken as done, then the final and GDS stages). The
sign-off command's timing and power checks ran on the result
(``--only timing,power`` into the folder ``so-u4``), so the run reads
SIGNOFF PARTIAL and its goals check did not run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (12 ps)
     - Routed ECO at 122 ps
   * - cells that took a slower flavour
     - 8,744 of 14,889, 67 swaps undone
     - 142 of 333, none undone
   * - flow setup after the ECO
     - +12.0 ps
     - +16.9 ps
   * - sign-off setup at SS, func
     - +16.1 ps
     - +20.2 ps
   * - sign-off hold at FF, func
     - +5.8 ps
     - +5.8 ps
   * - power at the workload
     - 19.83 mW
     - 20.09 mW
   * - of which combinational logic, leakage
     - 6.53 mW, 0.171 mW
     - 6.79 mW, 0.191 mW

The release 1.4 column comes from release 1.4's release run (its ECO log
and sign-off), the other from the copy's ``5_4_eco.log`` and ``so-u4``. Only 333
logic cells of the filled slice in a faster flavour keep 122 ps in the
flow's timing, against 14,889 that keep 12 ps, so nearly all of the swaps'
saving is lost. The slice draws 0.256 mW more and misses its 20.0 mW goal
by 0.088 mW, while 149 more of its setup endpoints keep room for a fix at
the reach. The next implementation must therefore find about 0.1 mW
elsewhere before it takes 122 ps, or the goal or the kept slack must be
set again. That choice is open.

The filled slice read +16.9 ps before the swaps, above the ECO's 12 ps
floor, so the ECO made no timing repair at 122 ps. ``ECO_VT_KEEP_PS`` is
not among the ECO stage's stamped inputs, so a value given on the make
command line reruns the stage only where its stamp is out of date for
another reason. In the copied build the stamps named the original build's
paths. The route and fill stages were stamped again for the copy without
running, so only the ECO and the stages after it ran.
