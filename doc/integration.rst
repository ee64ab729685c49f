Lockhart-NLC integration notes
==============================

Lockhart-NLC is placed on the chip as one hard block, ``lockhart_nlc``, an
L-shaped die around the recombiner, which sits in the notch in its northeast
corner. It runs on one clock, ``clk``, at 1.1 GHz (909 ps) in ASAP7, and contains four
band slices in its west arm and the adaptation partition in its south arm.
These notes give what the chip needs to place, clock, reset, test and power
the block, and what it receives from ``make handoff``.

The figures of the released layouts are in Release figures below, each
with the run that gave it. Design rules, budgets and protocols are given in
full.

Since release 1.1.1 the block has a read-only clip counter for each band,
``CLIP_COUNT[b]`` at 0x030 + b, so that firmware can tell when a band's
corrected output clips. It is defined in the Lockhart-NLC interface
(Register map, Clip counters). Release 1.0.1 answers these addresses with
UNKNOWN_ADDRESS. Release 1.1.1 patched the counters into release 1.0.1's
routed top by a functional ECO. Release 1.2 builds the top from its RTL,
with the counters in it, like the partitions, and the hand-off carries that
top. Release 1.1.1 can still be built from its commit a617c07, and its
hand-off constraint test passes only with the fix of commit f806ed6.

Release 1.2 also gates the clocks of the adaptation partition's SRAMs (see
Clock). Release 1.3 is the 1.1 GHz grade of release 1.2's function and
cycle timing, with the same RTL, so the trigger path's calibration carries
over between the grades. Release 1.2 stays the 1.0 GHz grade, buildable
from its commit 1bd0e14. In release 1.3 every partition budgets
``scan_en`` at 2,500 ps and +40 ps in the shift mode, derived from the
shift cycle (Lockhart-NLC timing budgets, Scan enable).

Release 1.4 adds spare cells at every level and the metal revision field
``ID[27:24]``, and reads revision 0. Release 1.4.1 is a metal-only change
of release 1.4's top: each clip counter holds at 0xFFFF, and ``ID`` reads
revision 1 (0x14C4E02 at ``TAPS = 2``). Its base layers, and every shape
from V4 up, are release 1.4's, and the partitions are release 1.4's byte
for byte. The hand-off carries release 1.4.1's top, with the ECO's report
(``reports/eco.txt``). Firmware tells the two apart by ``ID[27:24]``.

Outline
-------

The die is a rectangle with the notch cut out of its northeast corner. The
outline follows from the partitions' outlines and the top's strips, and is
derived in the Lockhart-NLC floorplan note:

.. list-table::
   :header-rows: 1

   * - Item
     - Value (um)
   * - band slice, placed four times
     - 106.92 x 64.26
   * - adaptation partition
     - 151.2 x 134.46
   * - bounding box
     - 276.48 x 272.16
   * - notch
     - from (124.2, 151.74) to the northeast corner, 152.28 x 120.42
   * - west arm, x 0 to 124.2
     - margin 1.08, port buffer column 4.32, slice 106.92, inner channel
       11.88
   * - south arm, y 0 to 151.74
     - margin 1.08, adaptation 134.46, link strip 16.2
   * - height
     - margins 2 x 1.08, four slices and three 4.32 channels

The notch is at least 120 um tall for the recombiner. The LEF in the
hand-off folder gives the outline of the layout that it belongs to, and it
prevails over this table.

The kit's technology LEF has no overlap layer, so the LEF's ``SIZE`` is the
bounding box. The L is drawn by the obstructions: every layer that the top
uses is obstructed over the two arms alone, and nothing of the block lies in
the notch. The chip must treat the notch as free only for the recombiner.
Routing over the arms is closed on every layer up to M9.

Pins
----

Every signal pin has its outer edge on the die edge or on a notch line. The
notch pins stand on the 0.048 um track grid of their layer.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Placement
   * - ``band_in_valid[b]``, ``band_in_data[32b+31:32b]``
     - west
     - M4
     - facing the band inputs of slice b, within 1 um of their span
   * - ``clk``, ``rst_n``, ``scan_en``, ``scan_in[23:0]``,
       ``scan_out[23:0]``
     - south
     - M5
     - below the inner channel, from 5 um west of the slices' east edge to
       5 um east of the notch line
   * - ``corr_out_valid[b]``, ``corr_out_data[32b+31:32b]``
     - notch, upright line
     - M4
     - from 2.2 um above the notch corner to 2.9 um below the top edge,
       band 0 lowest, each band's valid below its data
   * - ``status_out_valid``, ``status_out_data[31:0]``
     - notch, level line
     - M5
     - above the adaptation partition's register access pins, within 1 um
   * - ``resid_in_valid``, ``resid_in_config``, ``resid_in_data[127:0]``
     - notch, level line
     - M5
     - above the adaptation partition's residual pins, east of the status
       stream

The functions and cycle timing of the ports are given in the Lockhart-NLC
interface document. Every port but ``clk`` has a buffer next to its pin.
``make handoff`` stops when a pin on either notch line lies more than 0.2 um
off the line that the LEF's obstructions draw.

Clock
-----

``clk`` enters on the south edge. The top's trunk brings it to every
partition clock pin at 290 ps at SS, each partition pads its own tree to
190 ps, and the top's own registers are balanced to 480 ps, so every sink is
meant to lie between 445 and 515 ps at SS. The trunk is balanced at SS
alone, and the latency at FF is reported, not balanced.

The chip's tree treats ``clk`` as a pin with the block's mean insertion
delay and balances it against the chip's own registers that talk to the
block. The spread around that mean is the block's own skew.

Each SRAM of the adaptation partition (the four basis banks, the residual
bank and the four coefficient banks) is clocked through its own clock gate,
an ``ICGx8DC_ASAP7_75t_SL`` placed beside the macro. The gate is enabled in
the cycles that access the macro and is open while ``scan_en`` is high. A
chip tool that traces the macros' clocks therefore finds these cells at the
macro pins, and not a buffer. The slices' deskew lines are clocked through
a buffer leaf (Lockhart-NLC clock plan, Gated SRAM clocks).

The insertion delay at SS and FF, over every flop and all 17 SRAM clock
pins of the three levels timed flat, is given in Release figures, and its
limit is 600 ps. The spread of those arrivals, without derates, is the
block's skew, and its limit is 100 ps.

Port budgets
------------

Every port budget counts from the clock arrival at one named register of
the top, the one whose arrival lies nearest the mean arrival at the top's
registers, and not from the ``clk`` pin. A chip whose tree meets that
arrival at its own registers therefore loses none of the block's insertion
delay from the budgets. The spread of the top's port registers around that
mean comes out of the block's share.

The hand-off constraints name that register's clock pin in
``set_input_delay`` and ``set_output_delay -reference_pin``, so they read no
file and pick nothing at run time. Each level and mode has one SDC for SS
and one for FF (``LEVEL_MODE_ss.sdc`` and ``LEVEL_MODE_ff.sdc``), because
the register nearest the mean is chosen at each corner alone, as the
sign-off command chooses it. Release figures gives the pins, the mean
arrivals and the pins' own arrivals. In a flat chip run the pin must be
prefixed with the block's instance path. A chip flow that cannot read a
reference pin can instead add the pin's arrival at each corner to every
delay below and time against the ideal clock edge.

Every input is driven by a ``BUFx4_ASAP7_75t_L`` and every port carries a
5 fF load, in both modes.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input delay max / min
     - Output delay max / min
     - Modes
   * - ``band_in_*``
     - 550 / 0 ps
     -
     - func, shift
   * - ``resid_in_*``
     - 400 / 0 ps
     -
     - func, shift
   * - ``corr_out_*``, ``status_out_*``
     -
     - 400 / 0 ps
     - func, shift
   * - ``scan_in*``
     - 400 / 0 ps
     -
     - func, shift
   * - ``scan_en``
     - 400 / 0 ps
     -
     - shift
   * - ``scan_out*``
     -
     - 400 / 0 ps
     - func, shift

Thus a ``band_in`` bit must arrive within 550 ps of the mean arrival, and
each output leaves 400 ps of the cycle to the chip's path up to its
capturing register. The zero minimum delays mean that the chip's hold
paths must not be faster than a launch at the mean arrival. ``rst_n`` has no
clock and no budget (see Reset). The period is 909 ps in the functional mode
(1 ns in release 1.2) and 10 ns in the shift mode. The uncertainty is 30 ps for setup and 8 ps for
hold, and cells and nets are derated by 5% early and late.

The partitions' own budgets, against the mean arrival at their registers,
are derived in Lockhart-NLC timing budgets. The budget report gives the
worst time that each partition port uses against its budget, and the flat
timing report gives the worst setup and hold slack of the whole block in
each mode and corner.

Reset
-----

``rst_n`` is asynchronous and active low. It enters a two-stage synchronizer
(``u_reset_sync``) and nothing else, and the wire from the pin to its first
stage is held under 500 ps. The synchronized reset passes the top's reset
register and one register in each partition, so every level enters and
leaves reset in the same cycle. Every flop then resets synchronously.

The minimum reset is three cycles of ``clk`` with ``rst_n`` low and the
clock running. With ``rst_n`` low in cycle c, the logic is in reset from
cycle c+4. With ``rst_n`` high again in cycle d, the first band pair and the
first packet that are accepted are those of cycle d+4. A change that misses
the synchronizer's set-up window moves both by one cycle.

.. list-table::
   :header-rows: 1

   * - Port
     - During and after reset
   * - ``corr_out_valid``, ``corr_out_data``
     - valid low and data zero from cycle c+5, until the first accepted
       pair leaves, 14 + ``DESKEW_CYCLES`` cycles after it enters
   * - ``status_out_valid``, ``status_out_data``
     - low and zero from cycle c+5, until the answer to the first accepted
       packet
   * - ``band_in_*``, ``resid_in_*``
     - ignored up to cycle d+3
   * - ``scan_out``
     - known from cycle c+5
   * - configuration
     - every register at its reset value

A reset does not clear the SRAMs. After every reset the adaptation partition
initializes its coefficient banks to zero (64 cycles), then loads range 0
into the slices and commits it, so the slices run on the zero set. Until
that commit a coefficient access is answered BUSY, and a START is answered
BUSY until the sequence is idle.

Scan
----

The block has 24 scan chains, each from ``scan_in[i]`` to ``scan_out[i]``:

.. list-table::
   :header-rows: 1

   * - Chains
     - Runs through
   * - 4b to 4b+3
     - band slice b
   * - 16 to 19
     - the adaptation partition
   * - 20 to 23
     - the top's own registers

The registers of the clip counters are scan flops on the top's own chains,
stitched with the rest of the top's registers. Every register of every
level is on a chain.

The length of each chain, and whether it inverts, is given by the scan chain
report (``reports/scan_chains.json``, fields ``length`` and ``inverted``),
which traces the chains in the final netlists. The scan shift simulation
shifts every chain at its traced length, and its result is in the run record
of the project's checks in ``runs/``.

Shift runs on ``clk`` at 100 MHz (10 ns) through the functional clock tree.
``scan_en`` high selects the scan input of every scan flop and opens every
clock gate. In the functional mode ``scan_en`` must be held at 0. The tester
must keep ``scan_en`` steady for a whole shift cycle on both sides of every
capture edge: it falls at least 10 ns before the capture edge and rises at
least 10 ns after it. The layout times the paths from ``scan_en`` over ten
functional cycles on the strength of this rule, and the scan shift
simulation fails on any ``scan_en`` change that breaks it.

Power
-----

The block has one supply, VDD at 0.7 V, and VSS. Its supply pins are its M9
straps, and the bumps stand on them.

.. list-table::
   :header-rows: 1

   * - Layer
     - Straps
     - Width
     - Pitch
   * - M7
     - upright, VDD and VSS 2.7 um apart, over the whole L and the partitions
     - 0.544 um
     - 5.4 um
   * - M8
     - level, VDD and VSS 3 um apart, over the whole L
     - 1.6 um
     - 6 um
   * - M9
     - upright pairs, VDD and VSS 4 um apart, one pair on the adaptation
       partition's centre line; the block's supply pins
     - 1.6 um
     - 30 um

Each bump stands where its rail's own M8 and M9 straps cross, so its current
goes straight down the via stack. There is one bump of each rail every 30 um
along its M9 straps, the VSS bumps 15 um above and 4 um beside the VDD ones,
and none over the notch. The bump positions are in ``lockhart_nlc/bumps.toml``
of the hand-off folder, as the top's grid step wrote them. Below M7, the
top's rows have M1 and M2 rails and M5 and M6 straps, and each partition
takes its supply on its own M6 straps.

The static drop from the bumps to any cell may take 3% of VDD, shared as 2%
in the top's grid and 1% inside each partition. The chip's drop up to the
bumps is outside that share.

The power at the workload and the drop of each level against its share are
given in Release figures. The workload is the testbench's ``workload`` run,
and the top's power includes that of the partitions.

The drop figures rest on the following current model. Each partition's drop
is analysed on its own layout, with every cell drawing its own power at
the workload and each SRAM its figure from the specification. At the top
the analysis traces the grid down to each partition's M6 supply pins and
does not look inside. Each partition counts as one instance that draws its
whole power (its own sign-off run's figure at the workload), and the
analysis lists one node for it, near its centre (58.86, 31.97 um for
``u_slice0`` on release 1.0), rather than spreading the current over its
cells. The top's M7 straps are placed so that one strap of each rail runs
1.35 um from each slice's centre line, next to that node. Moved by half their
pitch, 2.7 um, the straps gave a worst drop of 1.73%, and moved by a
quarter, 1.35 um, 1.84%, against 1.81% as placed, so the top's share does
not rest on that placement
(Lockhart-NLC design review, H8).

Hand-off folder
---------------

``make handoff`` builds every level to its views, runs the flat timing and
clock reports, the scan chain check and the budget report, and writes
``build/handoff/`` (``HANDOFF_DIR``). The folder replaces the old one only
when every file is present, and the target fails if any is missing.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``LEVEL/LEVEL.gds``
     - the routed layout; the top's merges the partitions'
   * - ``LEVEL/LEVEL.lef``
     - the abstract; the top's is the L, with the notch open
   * - ``LEVEL/LEVEL_ss.lib``, ``LEVEL/LEVEL_ff.lib``
     - timing views at SS and FF
   * - ``LEVEL/LEVEL.v``
     - the final netlist; the top's instantiates the partitions
   * - ``LEVEL/LEVEL_ss.spef``, ``LEVEL/LEVEL_ff.spef``
     - the final extraction
   * - ``LEVEL/sdc/LEVEL_MODE_CORNER.sdc``
     - stand-alone constraints for the modes ``func`` and ``shift`` at
       ``ss`` and ``ff``, each with its clock reference written in; they
       read no file
   * - ``lockhart_nlc/bumps.toml``
     - bump positions of each rail
   * - ``reports/flat_timing.rpt``, ``reports/flat_clock.rpt``
     - flat timing and clock of the whole block
   * - ``reports/budgets.rpt``
     - partition ports and clock latencies against their budgets
   * - ``reports/scan_chains.json``
     - the traced scan chains
   * - ``lockhart_nlc/registers.csv``
     - the register map, written from the interface note's tables
   * - ``manifest.txt``
     - the commit, whether the tree was clean, and for each file its
       SHA-256, the target that wrote it and its source

The levels are ``band_slice``, ``adaptation`` and ``lockhart_nlc``. The
chip needs the partitions' files only for flat analysis, since the top's
views already hold them.

The LEF and the SS and FF Liberty views of every level are also committed
under ``views/LEVEL/``, written by ``make views`` from the routed levels, so
that an integrator can read them without a build. Each level's sign-off
configuration names them, and the sign-off command's ``rebuilt`` check
compares them with the views of the build that it signs off. The GDS,
netlists and extractions are built and not committed. The hand-off folder's
LEF and Liberty files are the same files as ``views/``. The top's are the
release top's, by default the patched top of the metal-only ECO under
``views/lockhart_nlc_eco/``, which the ECO's sign-off configuration names.

SS is the slow corner, for setup, and FF the fast corner, for hold. Each
Liberty view is written from the routed level on the flow's final
extraction, in a session of its own for its corner, with ``scan_en`` at 0
and no driving cell on any input, since the chip adds its own. The shipped
extractions are the sign-off command's own, on which the shipped
constraints reproduce the sign-off port slacks (``make test-handoff-sdc``
times every level, mode and corner from the hand-off folder alone and
compares them within 1 ps). The kit has one set of extraction rules, so the
SS and FF extractions are the same file under two names.
``HANDOFF_PARASITICS=flow`` ships the flow's final extraction instead, on
which the Liberty views and the flat reports were computed.

Slot derivative
---------------

The slot derivative (release 1.5, ``make handoff-slot`` into
``build/handoff_slot/``) is the same top, ``lockhart_nlc`` at metal revision
0, with the same ports, port budgets, modes, reset and scan, laid out in a
rectangle for a slot 170.0 um wide with the recombiner east of it. Its
hand-off folder holds the same files as the L top's, from the slot's own
layout, sign-off extraction, flat reports and budget report, and the
partitions' files are release 1.4's. The Slot derivative floorplan note
derives the outline.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - outline
     - 170.0 x 403.38 um, a plain rectangle; the LEF obstructs every layer
       up to M9 over the whole die
   * - adaptation partition
     - mirrored (MY) on the south edge, from (1.08, 2.16)
   * - band slices
     - R0, x 5.40, band b from y 144.72 + 64.80 b
   * - band inputs
     - west edge, level with their own slice's input pins
   * - ``corr_out_*``
     - east edge, band b level with slice b
   * - ``resid_in_*``, ``status_out_*``
     - east edge, y 113.7 to 143.7 and 99.7 to 112.7
   * - ``clk``, ``rst_n``, ``scan_*``
     - south edge, x 155.3 to 167.9
   * - supply
     - M9 straps, VDD and VSS pairs every 30 um; 84 VDD and 78 VSS bumps in
       ``lockhart_nlc/bumps.toml`` of the folder

Insertion delay, skew and the partition clock windows are given in the
slot's checks record (``runs/checks_slot.rst``); the slices'
clock pins land between 282 and 299 ps at SS, inside the 290 +-15 ps window.

Release figures
---------------

.. include:: release_figures.rst

Estimates
---------

Some figures rest on estimates and not on the layout:

- The SRAMs (the slices' deskew lines and the adaptation partition's basis,
  residual and coefficient banks) are the kit's stand-in memories. Their
  timing views are typical-only and are used at every corner, so the slack
  of every path through an SRAM is an estimate.
- Their power is the specification's figure (2 mW for each deskew line and
  coefficient bank, 5 mW for each basis bank and 9 mW for the residual
  bank) plus the stand-ins' typical Liberty power, which is 1.345 pJ on
  every clock edge. The block's power, current and drop are estimates too,
  and the saving of the gated SRAM clocks rests on that Liberty figure
  (Lockhart-NLC power).
- The stand-in memories have no drawn layout, and the GDS holds them as
  empty cells. The chip must merge the real memories' layouts, and their
  pins and obstructions must match the stand-ins' LEFs.

Known limits and open items
---------------------------

- Every report in the hand-off folder belongs to the commit that its
  manifest gives. Reports of an earlier build do not apply.
- The partitions' views carry no arc from ``scan_en``. The top's shift mode
  therefore times ``scan_en`` only to the top's own flops and gates, and the
  flat timing report in the shift mode covers the whole block.
- The trunk is balanced at SS. At FF the spread of the partition pins is
  reported and stays well inside the skew limit.
- The timing views at TT are written but are not handed over.
