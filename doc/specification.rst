Lockhart-NLC specification
==========================

Lockhart-NLC removes the second- and third-order products that the four
analog bands of one oscilloscope channel fold into each other. Each band is
aligned in a deskew line, its squared and cubed terms are formed, and two
polyphase kernel filters estimate the products that stay in the band and those
that fold into the band above. The top subtracts each band's own estimate and
its lower neighbour's fold estimate and sends the corrected bands to the
recombiner. The recombiner's residuals come back on the residual link, and the
adaptation partition correlates them with captured terms to update the
coefficients.

The engine runs on one clock, ``clk``, at 1.1 GHz (909 ps) in ASAP7, at two
samples per band per cycle. Release 1.2 is the 1.0 GHz grade of the same
function and cycle timing. What is seen at the ports and registers is given in the
Lockhart-NLC interface document. This document gives the structure, the
pipeline and the physical plan.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - SRAMs
   * - band slice
     - ``band_slice``
     - ``u_slice0`` to ``u_slice3``
     - one ``fakeregfile_32x46`` (deskew line)
   * - adaptation
     - ``adaptation``
     - ``u_adapt``
     - four ``fakeram_256x64`` (basis), one ``fakeram_256x128`` (residual),
       four ``fakeram7_64x28`` (coefficients)
   * - top
     - ``lockhart_nlc``
     -
     - none

``TAPS`` is set in the shared package and is 2 in this build. No instance
overrides a parameter, so each hardened level is the RTL that the top names.

Partition ports
---------------

Every partition port is registered on its own side of the boundary. The
cycle offsets below count from the band pair in ``band_in`` in cycle 0, with D
the band's ``DESKEW_CYCLES``, or from a packet in ``resid_in`` in cycle p.

.. list-table:: Band slice
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Timing
   * - ``clk``, ``rst_n``
     - 1, 1
     - in
     - ``rst_n`` is the top's registered reset
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 1, 4, 4
     - in, in, out
     - shift mode
   * - ``band_in_valid``, ``band_in_data``
     - 1, 32
     - in
     - straight from the top's pins, cycle 0
   * - ``cfg_in_deskew_write``
     - 1
     - in
     - one-cycle strobe in cycle p+3 with the new deskew
   * - ``cfg_in_deskew_cycles``, ``cfg_in_deskew_half``
     - 5, 1
     - in
     - levels from the top's BAND_DESKEW register, from cycle p+3
   * - ``cfg_in_inband_enable``, ``cfg_in_fold_enable``
     - 1, 1
     - in
     - levels from the top's BAND_ENABLE register, from cycle p+3
   * - ``coef_in_valid``, ``coef_in_index``, ``coef_in_data``
     - 1, 4, 28
     - in
     - one shadow word per cycle
   * - ``coef_in_commit``
     - 1
     - in
     - one-cycle strobe; shadow set in use for pairs entering the multiply two cycles later
   * - ``est_out_valid``, ``est_out_aligned``
     - 1, 32
     - out
     - cycle 12+D
   * - ``est_out_own``, ``est_out_fold``
     - 32, 32
     - out
     - cycle 12+D, estimates of the same pair
   * - ``basis_out_valid``, ``basis_out_data``
     - 1, 64
     - out
     - cycle 8+D, terms of the same pair

``basis_out_data`` holds the square of the earlier sample in [15:0], the square
of the later in [31:16], the cube of the earlier in [47:32] and the cube of the
later in [63:48].

.. list-table:: Adaptation partition
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Timing
   * - ``clk``, ``rst_n``
     - 1, 1
     - in
     - ``rst_n`` is the top's registered reset
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 1, 4, 4
     - in, in, out
     - shift mode
   * - ``basis_in_valid``, ``basis_in_data``
     - 4, 256
     - in
     - cycle 9+D, band b in bits [64b+63:64b], through the top's pipeline register
   * - ``resid_in_valid``, ``resid_in_config``, ``resid_in_data``
     - 1, 1, 128
     - in
     - one cycle after the top's pin, through its input register
   * - ``cfg_in_valid``, ``cfg_in_write``
     - 1, 1
     - in
     - forwarded packet in cycle p+2 (write 1, read 0), from the top's
       forward register
   * - ``cfg_in_address``, ``cfg_in_data``
     - 9, 16
     - in
     - bit 8 selects the coefficient banks (0x400 to 0x4FF), else 0x100 to 0x1FF
   * - ``cfg_out_valid``, ``cfg_out_status``, ``cfg_out_data``
     - 1, 4, 28
     - out
     - response in cycle p+6, exactly four cycles after ``cfg_in_valid``
   * - ``coef_out_valid``, ``coef_out_index``, ``coef_out_data``
     - 1, 4, 112
     - out
     - word ``coef_out_index`` of band b's set in bits [28b+27:28b], at the
       slices one cycle later through the top's pipeline register
   * - ``coef_out_commit``
     - 1
     - out
     - one-cycle strobe after the last word of a load, at the slices one
       cycle later

A START taken from ``cfg_in`` in cycle s captures ``basis_in`` from cycle s+2
and ``resid_in`` from cycle ``s + 2 + RESID_DELAY``, 256 cycles each. An
attempt whose row 0 is on ``basis_in`` in cycle A and whose last residual row
is on ``resid_in`` in cycle E is discarded when a BAND_ENABLE write is on
``resid_in`` in any cycle from A-4 to E. Such a write changes the estimates
from the ``basis_in`` row five cycles after its beat, so a kept capture never
holds rows corrected with two enable settings.

Pipeline
--------

Band slice, for the pair in ``band_in`` in cycle 0:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - 0
     - input register loads the pair and its valid
   * - 1
     - write into the deskew line, valid into the valid shift register
   * - 1+D
     - read of the line
   * - 2+D
     - read register, with the half-sample shift and the valid tap; zero samples where invalid
   * - 3+D to 6+D
     - terms: clamp and square product, square rounding, cube product, cube rounding
   * - 7+D
     - coefficient multiply, with the enables and the set in use
   * - 8+D to 10+D
     - product sums over taps and terms, rounding and saturation
   * - 11+D
     - output register (``est_out`` in cycle 12+D)

Top, for the same pair: subtraction register loaded in cycle 12+D and
``corr_out`` register in cycle 13+D, so the pair is in ``corr_out`` in cycle
14+D.

Top configuration path, for a packet in cycle p: input register (p), decode
register and forward register (p+1), top register write (p+2), so a top
register and the slices' configuration ports change in cycle p+3 and the
adaptation partition sees the packet on its ports in cycle p+2. The adaptation
partition registers it at the port (p+2), registers it again with its address
decode (p+3), accesses its register or bank (p+4, the SRAM read data in p+5),
and registers its response (p+5). The top registers that response (p+6) and
loads ``status_out`` (p+7). The top's own responses are delayed to the same
cycle, so every answer is in ``status_out`` in cycle p+8.

Reset
-----

``rst_n`` passes a two-stage synchronizer (``sync_cell``) in the top, then the
top's reset register, whose output drives every partition's ``rst_n`` and the
top's own local reset register. Each partition registers its ``rst_n`` once
more. Every flop then resets synchronously, since no ASAP7 scan flop has an
asynchronous reset.

Adaptation
----------

The correlator has one lane for each coefficient that is updated: 4 bands x 2
filters x 2 terms x TAPS, less the 2 x TAPS fold coefficients of band 3, so 28
lanes at TAPS = 2. A lane multiplies one basis term by one residual sample and
adds the product into its 40-bit accumulator in the same cycle, as a
single-cycle loop. Each row is held for two cycles, one for each sample, so a
pass over 256 rows takes 512 cycles and reads each bank once.

With every term and residual clamped to +-32767, the largest accumulated sum
is 512 x 32767^2 = 549,722,259,968, which is below 2^39, so the accumulator
never wraps.

The update then runs on the four coefficient banks side by side, with a read,
an add and a write for each of the 4 x TAPS words of the latched range. The
load reads the same words of the active range from all four banks together and
sends one word of each band per cycle on the coefficient bus.

SRAMs
-----

Every SRAM is instantiated in a wrapper (``sram_deskew``, ``sram_basis``,
``sram_residual``, ``sram_coef``). The kit ships no usable model for some of
them and ORs each write into the old word in the others, so simulation uses
the project's own models, with a plain write and a registered read. The kit's
Verilog is in no file list.

The basis, residual and coefficient wrappers clock their macro through a
clock gate, enabled by the access enable that drives the macro's ``ce_in``
and opened by ``scan_en`` in test. The deskew line's clocks run freely.

Floorplan
---------

The die is an L around the recombiner, which holds the notch in the northeast
corner. The partitions' outlines below are sized from their routed areas at
the RTL freeze, for their utilization targets, and the top's die follows
from them. Their derivation, the macro placement and the power grids are in
the Lockhart-NLC floorplan note and the band slice's flow notes.

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (um)
     - Target utilization
     - Sized from
   * - band slice
     - 106.92 x 64.26
     - 55%
     - 3,738 um2 of routed cells, taps and the deskew line, at most
       6,950 um2 of die
   * - adaptation
     - 151.2 x 134.46
     - 52%
     - 10,360 um2 of routed cells, taps and SRAMs, at most 20,600 um2 of die
   * - top
     - 276.48 x 272.16, notch 152.28 x 120.42
     -
     - four slices stacked in the west arm with 4.32 um channels, an
       11.88 um inner channel, the adaptation partition in the south arm and a
       16.2 um link strip above it

Band inputs enter on the west edge, each band facing its slice. The corrected
outputs leave on the notch's vertical inner edge, and the residual link and
the status stream use its horizontal inner edge. Clock, reset and scan enter
on the south edge below the inner corner. The notch is blocked for
placement, for routing on every layer and for the grid. The partitions route
on M1 to M6, the top up to M7, and M8 and M9 carry the top's power mesh.

Clocking
--------

There is one functional clock, ``clk``, at 1.1 GHz, and scan shift runs at
100 MHz as its own mode on the same port. Each partition pads its own tree to
190 ps at SS from its clock pin, the top's trunk brings 290 ps to every
partition clock pin, and the top's own flops are balanced to 480 ps, so every
sink lies between 445 and 515 ps. The budgets and their windows are given in
Lockhart-NLC timing budgets. The SRAM clock pins hang on the register tree of
their partition, the adaptation partition's through their own clock gates,
and are budgeted like flops.

RTL freeze
----------

The RTL was frozen at commit 275e0ed. One change followed, at commit 9ae32f7,
for the second review's finding S4 (a capture could begin while the slices
still used the previous coefficient set): the adaptation sequencer now holds
its load state for four cycles after every commit. Every level was routed and
signed off on that RTL. A later change to the RTL needs a reason from a
report, a review or a failing test, and the testbench's coverage runs in CI
with its mutants.

Two such changes followed, in the adaptation partition and in the top's
forwarding. A BAND_ENABLE write whose packet came between a START and the
residual window changed the estimates of rows that the capture kept, so a
BAND_ENABLE write from A-4 to E now discards the attempt. The partition also
decoded its ``cfg_in`` ports through logic, although every partition port is
meant to be registered, so those ports and the capture window's valid and
configuration qualifiers now enter a plain register and the top forwards
each request a cycle earlier. The RTL is frozen again at commit b4eb509,
and every level was routed on it on the outlines below.

The routed partitions of 9ae32f7, as the sign-off command measures them:

.. list-table::
   :header-rows: 1

   * - Level
     - Cell area
     - Core
     - Die
     - Utilization
     - Core at the target
   * - band slice
     - 3,611 um2
     - 7,567 um2
     - 7,701 um2
     - 49.4%
     - 6,801 um2 at 55%
   * - adaptation
     - 5,711 um2 and 4,565 um2 of SRAMs
     - 20,804 um2
     - 21,434 um2
     - 49.8%
     - 19,940 um2 at 52%

The outlines were then sized from those areas. On b4eb509 the routed levels
stand as follows (runs/, closure on the specified outlines):

.. list-table::
   :header-rows: 1

   * - Level
     - Cell area
     - Core
     - Die
     - Utilization
     - Goal on the die
   * - band slice
     - 3,595 um2
     - 6,744 um2
     - 6,871 um2
     - 55.2%
     - at most 6,950 um2
   * - adaptation
     - 5,721 um2 and 4,565 um2 of SRAMs
     - 19,718 um2
     - 20,330 um2
     - 52.6%
     - at most 20,600 um2

The routed top of b4eb509 had 916 um2 of its own cells in a die of
74,953 um2 (275.4 x 272.16 um). Release 1.0.1 widened its inner channel to
11.88 um, which makes the die 75,247 um2 (276.48 x 272.16 um), of which the
notch takes 18,338 um2 and the partitions 47,813 um2. It has no utilization target of its own. Utilization counts
cells, taps and macros over the core.

Release 1.1: clip counters
~~~~~~~~~~~~~~~~~~~~~~~~~~

The top saturates every corrected sample to -32768..+32767, and up to release
1.0.1 nothing counted it, so the chip's firmware could not tell when a band's
corrected output clipped. Release 1.1 adds one read-only register for each
band, ``CLIP_COUNT[b]`` at 0x030 + b (Lockhart-NLC interface, Clip
counters). This is the reason for the fourth change to the RTL. It touches
the top alone:

- the saturation of each corrected sample also gives a clamp bit;
- a clip flag register for each band, loaded beside ``corr_out`` with the
  pair's valid and either sample's clamp bit;
- a 16-bit count for each band that adds the flag and wraps, cleared by the
  top's reset;
- the decode register gains a select for 0x030 to 0x033, and the top's answer
  path carries 16 bits of read data in place of 6, with the same cycles (a
  write in p+3, an answer in p+8).

The partitions do not change. Releases 1.1 and 1.1.1 patched the counters
into release 1.0.1's routed top by a functional ECO and kept the tree's RTL
at b4eb509. Release 1.2 builds them from the RTL.

Release 1.2
~~~~~~~~~~~

Release 1.2 makes two changes to the RTL. The first puts the clip counters
into the tree: the RTL, the reference model, the testbench and the cases
(commit 956d820). The bench and the cases equal the locked function of
release 1.1.1.

The second saves power. The SRAM macros' Liberty charges 1.345 pJ for every
clock edge whether the macro is accessed or not, which is 2.69 mW per clock
pin at 1 GHz. The workload accesses the coefficient banks in about 7% of its
cycles and the capture banks in about 61%, and every other edge draws that
charge for nothing. The clocks are therefore gated:

- each capture bank (the four 256x64 basis banks and the 256x128 residual
  bank) and each 64x28 coefficient bank is clocked through a clock gate in
  its wrapper (``sram_basis``, ``sram_residual``, ``sram_coef``), enabled by
  the access enable that drives the macro's ``ce_in``;
- in each slice, ``coef_registers`` clocks each of the eight 28-bit shadow
  words through a gate of its own, enabled when the input register holds a
  load of that word (``valid_q`` and ``index_q`` equal to the word), and the
  active set through one gate enabled by ``commit_q``. The input register
  stays ungated.

Every gate takes ``scan_en`` as its test enable. The slice's gates are also
enabled while ``rst_n`` is low, because the registers behind them reset
synchronously and must see clock edges in reset. A register under a gate
loads on every edge that the gate passes. The gate counts per level are in
the Lockhart-NLC clock plan (Clock gates).

The RTL of release 1.2 is frozen at commit 820d8b6.

Release 1.4: metal revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 prepares the 1.1 GHz grade of release 1.3 for a change in metal
alone. The function and the cycle timing are release 1.3's, and the one RTL
change is the metal revision field of ``ID`` (Lockhart-NLC interface, Metal
revision):

- ``metal_revision`` in rtl/common holds four bits. Each bit instantiates a
  tie-low and a tie-high cell of the kit and takes its value from one of
  them, chosen by the parameter ``REVISION`` (``METAL_REVISION`` in the
  package, 0 in this release);
- the top's ``ID`` answer takes bits [27:24] from it and bits [23:0] from
  ``ID_VALUE`` as before.

Synthesis keeps both cells of every bit, the one with no load too, and the
layout puts them side by side and holds them in place, so that flipping a
bit moves one connection from one cell's output to the other's. With the
revision at 0 ``ID`` reads 0x4C4E00 + TAPS, and the locked testbench and
cases pass unchanged. The spare cells that a later metal change takes into
use are added by the layout flow, not the RTL (Lockhart-NLC floorplan note,
Spare cells).

A metal-only change keeps the tree's RTL as it is and states its own RTL as
a patch, against which its layout is proved equal. Release 1.4.1's patch sets
``METAL_REVISION`` to 1 and makes each count hold at 0xFFFF, and its
reference model and cases follow the same patch.

The RTL of release 1.4 is frozen at commit e161ca4, after its review
(Lockhart-NLC design review, V1 to V3).
