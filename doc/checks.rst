Lockhart-NLC project checks
===========================

The sign-off command judges timing, layout and function, but it does not
trace scan chains, does not look for unknown values after reset and has no
bars for the Vt mix, the hold buffers, the partitions' utilization, the
channels at the top or the timing of the whole design linked flat. We
measure these with short checks of our own, run from the root ``Makefile``.
Each reads what the flow has built so far and builds nothing, so a missing
netlist, layout or report fails the check instead of starting a flow run.
Each fails on a time-out, a crash, a missing file or a line that it cannot
read, and passes only when it printed its own PASS line and exited cleanly.

.. list-table::
   :header-rows: 1

   * - Target
     - Measures
     - Limit
   * - ``lockhart_nlc-xcheck``
     - control outputs of the top and of every partition after the minimum
       reset, in four states, on the RTL
     - 0 or 1 in every cycle from c+5
   * - ``lockhart_nlc-xcheck-gates``
     - the same on the netlists (the last stage of each level that exists)
     - as above
   * - ``LEVEL-scancheck``
     - shift, capture and unload through every scan chain of a stitched
       netlist
     - each chain returns the pattern after exactly its traced length,
       ``scan_en`` keeps the protocol, and every register of every netlist
       is on a chain or listed with its reason in
       ``scripts/checks/unchained.txt`` (empty)
   * - ``LEVEL-figures``
     - SLVT share, hold-buffer area, utilization, channel width
     - the limits below
   * - ``LEVEL-spares``
     - spare cells of each type, those in use, and the distance from every
       logic cell to the nearest free spare of each type; at the top, the
       metal revision pairs
     - every type present, within ``SPARE_REACH_UM`` (45 um), free spares
       tied low; see Spare cells
   * - ``bumps-check``
     - the committed bump list against the one written by the top's grid
       step
     - no difference
   * - ``LEVEL-route``, route gate
     - before detailed routing, the global route overflow after the
       stage's last route, which ``flow/common/route_overflow.tcl`` counts
       from the router's gcell capacity and usage in the database, and setup
       and hold on the global routes
     - no track over the adjusted capacity at any level, setup at SS no
       worse than -20 ps and hold at FF no worse than -5 ps; a missing or
       unreadable overflow figure fails
   * - ``flat-timing``, ``flat-clock``
     - setup and hold of every corner and mode, and clock insertion and skew,
       on the routed netlists and extractions linked flat
     - see the Flat timing notes
   * - ``test-checks``, ``test-flat``, ``test-flow``, ``test-route-gate``
     - every check on its bad input
     - each must fail, with the message that it was made for
   * - ``test-port-margins``
     - the port margin table's generator on small sign-off trees, and on
       copies with a missing reference row, an empty port group and a
       malformed slack row
     - the good trees pass, and each bad one must fail with its message and
       leave the old table as it was
   * - ``test-power``
     - the SS leakage run and the power breakdown on a slice sign-off
       folder, the leakage run with a missing Liberty file, and the
       breakdown on copies with a missing or extra instance, a cut netlist
       line, sums that do not add up and a missing clock report
     - the folder passes, and each bad input must fail with its message and
       write no table
   * - ``test-grade-figures``
     - the speed grade's figure table on two small runs, and on copies with a
       failed verdict, a missing report, a missing figure and a figures
       report without its SLVT line
     - the good runs pass, and each bad one must fail with its message
   * - ``test-path-classes``
     - the setup path class table on the placed slice, on copies with no
       database, a broken SDC line and band inputs without input delays,
       and on session logs with a garbled row and no closing line
     - the slice passes, and each bad input must fail with its message and
       write no table
   * - ``checks-record``
     - the logs and reports of the last run of all the above
     - every check read and passed

The route gate is a step of the layout flow, not a target of its own. It
stops the level's route before detailed routing, and it logs its reading as
FLW-0921. Its overflow used to come from the first global route's final
report, which the repairs' incremental routes can change.

CI runs ``test-port-margins`` among its checks. ``test-power`` runs at
sign-off alone, because it needs the slice's sign-off folder.
``test-path-classes`` runs by hand on a build with a placed slice
(``PATH_CLASS_BUILD`` names another build).

Reports go to ``build/checks/LEVEL/`` and ``build/lockhart_nlc/flat/``. The
simulator's command lines are in ``tools/`` (see the tools README).

Runs at sign-off
----------------

``make signoff`` builds every level, runs the sign-off command at every
level and then ``signoff-scripts``. That target runs every target of
``SIGNOFF_SCRIPTS`` (the checks above and the band slice's equivalence
proof, ``band_slice-equiv``) one after another. Each target's output and
exit status are kept in ``build/checks/logs/TARGET.log``, and the run ends
with ``checks-record``. Every target runs even when an earlier one failed,
and the sign-off fails at the end if any of them did.

``checks-record`` runs ``scripts/checks/record.py``, which writes
``runs/checks.rst`` (``CHECKS_RECORD`` moves it). The record gives the
commit, whether the tree was clean and the date, then each check's verdict,
its inputs (routed, placed or synthesized) and its key report lines, with
tables of the layout figures, the scan chain lengths, the spare cells and
the flat timing and clock figures. A check is recorded as passed only when:

- its target exited with status 0;
- its report exists and was written after the run's start stamp
  (``build/checks/logs/started``), so a report left by an earlier run is
  never read as this run's;
- the report parses and ends with its own PASS line, and holds every figure
  that the check measures.

Anything else is recorded as FAIL or NOT READ, and the target fails. A
target in ``SIGNOFF_SCRIPTS`` for which the script has no reader is NOT
READ as well. ``make checks-record`` on its own writes the record again from
the last run's logs.

The figures quoted for the project's checks come from ``runs/checks.rst``
alone, which is generated again whenever the layouts are rebuilt and signed
off. We do not copy them into the documents.

Reset check
-----------

The testbench drives ``rst_n`` low for the minimum reset of three cycles from
power-up (cycles 1 to 3), with every other input at 0, and runs 400 cycles
past the release. That covers the initialization of the coefficient banks
and the first load and commit. By the Reset section of the interface
document, the valid outputs are low from cycle c+5, so from cycle 6 on these
must be 0 or 1 in every cycle:

- ``corr_out_valid``, ``status_out_valid`` and ``scan_out``;
- ``est_out_valid`` and ``basis_out_valid`` of each slice;
- ``cfg_out_valid``, ``coef_out_valid`` and ``coef_out_commit`` of the
  adaptation partition, read at its ports through the hierarchy.

The reset starts at power-up on purpose. Idle cycles ahead of it would let
constant inputs flush a pipeline register that has lost its reset before the
check begins. The testbench also fails when no output was unknown before
cycle 6, which would mean that the simulation does not run in four states.
``corr_out_data`` and ``status_out_data`` are counted and reported, but are
not judged.

The gate run takes the top's latest netlist with the partitions' latest
netlists, the kit's cell models with their timing blocks off, and our SRAM
models. After the layouts are built these are the routed netlists. The kit
ships Verilog for its RVT cells only, so the LVT and SLVT models are made
from it at run time under ``build/checks/``.

Note that the RTL run is optimistic where the reset itself is unknown (an
``if`` on an unknown condition takes the ``else`` branch), so a register that
loses its reset is caught only when its unknown value survives to an output.
The gate run has no such gap.

Scan check
----------

The chains are traced in the netlist, through the hierarchy, from
``scan_in[i]`` to ``scan_out[i]``. The trace passes over buffers and
inverters, counts the scan flops and the inversions (every ``SDFHx`` stage
inverts through QN), and fails on a chain that ends, forks or leaves on
another port, and on a scan flop that is on no chain. The top has 24 chains,
each partition 4.

The same trace proves the two premises of the partitions' functional-mode
false path on the setup paths from ``scan_in`` (Lockhart-NLC timing
budgets, Partition inputs). Each ``scan_in`` bit must reach nothing but
repeaters and scan flops' SI pins, and every scan flop's SE pin must be
driven from ``scan_en`` through repeaters alone, with an even number of
inversions, so that ``scan_en`` at 0 makes every scan flop load its D
input. A partition kept as a black box takes the port on its own
``scan_in`` pin and is proved on its own netlist.

The shift testbench then drives an independent random bit stream into every
chain with ``scan_en`` high, lowers ``scan_en`` for one capture edge and
shifts again. It checks that the bit driven in cycle k leaves in cycle k+L,
inverted where the chain inverts, and that the capture changed the unloaded
bits. The output in cycle L must still be unknown, since the chain still
holds its start state then, so a chain that is shorter than traced fails as
well as one that is longer.

The layout flow gives the paths from ``scan_en`` ten functional cycles for
setup. That holds only if ``scan_en`` is steady for a whole shift period on
both sides of every capture edge, so the testbench fails on any change
closer to a capture edge than that, and on any change on a clock edge.

Layout figures
--------------

The figures are measured in OpenROAD on the level's DEF (``6_final.def``
once it exists, else ``3_place.def``) with the platform's LEFs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Reckoned as
     - Band slice
     - Adaptation
     - Top
   * - SLVT share
     - SLVT cells over all standard cells, by count (taps, fill and decap
       left out)
     - at most 32%
     - at most 32%
     - at most 32%
   * - hold buffers
     - area of hold repair's buffers and delay cells over the standard-cell
       area
     - under 8%
     - under 10%
     - under 8%
   * - utilization
     - cells, taps and macros over the core, as the sign-off's placement
       check reckons it
     - at least 55%
     - at least 52%
     -
   * - plain channel
     - gap between two facing partitions with no third between them
     -
     -
     - at most 12 um

The utilization figures are targets that the outlines were sized for, so
the routed layout must reach them. A routed figure below its target means
that the outline is larger than it needs to be.

The router's hold repair names its cells ``hold`` and a number, and only
buffers and delay cells are counted. A flow that renames them can pass a
list in ``HOLD_LIST``. A hold cell of any other kind fails the check.

A channel that the top's cells fill to 30% or more (``STRIP_DENSITY_PCT``)
and that is wider than the limit is a strip of top logic rather than a plain
channel. It is listed as a note without a width limit. Every other gap is
held to the limit, and the floorplan cannot exempt a gap by drawing it.

Spare cells
-----------

The layout flow adds clusters of spare cells after global placement at
every level, each cluster with its own tie-low cell, whose net holds every
input of the cluster (Lockhart-NLC floorplan note, Spare cells). A metal
fix can only use a spare that is close to the logic it mends, so the check
reads the level's DEF (``6_final.def`` once it exists, else
``3_place.def``) with the kit's cell LEFs and the level's macro or
partition abstracts, and measures for each spare type the largest
Manhattan distance from any logic cell's centre to the centre of the
nearest free spare of that type.

Logic cells are the placed standard cells of the kit, tie cells included,
but not spares, spare ties, taps, fill or decap cells. A spare is in use
once its output drives a load, and it then counts neither as a free spare
nor as logic. The check fails on:

- a type with no free spare, or a distance over the level's reach
  (``band_slice_SPARE_REACH_UM`` and so on, 45 um by default);
- a free spare input that is unconnected or not on a net driven by a spare
  tie cell;
- a spare whose master is not the one of its type, or a spare tie that is
  not a tie-low cell;
- at the top, a revision bit whose pair is missing, whose two cells are more
  than 2 um apart centre to centre, or that has both or neither cell
  driving the revision logic;
- a missing LEF or DEF, a DEF without components or nets, a component or
  net line that does not parse, a section whose entry count differs from
  its header, a master with no LEF, an unplaced component, and a layout
  with no logic cells or no spares.

The report lists each type's master, count, spares in use and distance with
the farthest logic cell, and at the top each revision bit, the cell that
drives it and the revision number. Two notes give the widest cluster after
legalization and the cluster whose middle lies farthest from logic.

Bad inputs
----------

.. list-table::
   :header-rows: 1

   * - Bad input
     - Check
     - Failure expected
   * - ``lost_reset.sed``: the top's answer shift register loses its reset
     - reset, RTL
     - ``XCHECK FAIL: control outputs unknown``
   * - ``scan_cut.sed``: the first scan flop of the slice's netlist loses its
       scan input
     - scan trace
     - ``SCAN TRACE FAIL: chain``, with the scan flops left on no chain
   * - ``scan_stuck.sed``: the first scan flop of the netlist has its scan
       enable tied low
     - scan trace, premises
     - ``SCAN TRACE FAIL: the SE pin of``
   * - ``scan_noclock.sed``: the first scan flop of the netlist loses its
       clock, so its chain traces whole but never shifts
     - scan shift
     - ``SCAN FAIL``
   * - ``scan_in_logic.sed``: ``scan_in[0]`` also drives the first D pin of
       the netlist, a logic gate's
     - scan trace, premises
     - ``SCAN TRACE FAIL: scan_in[0] reaches``
   * - ``scan_en`` falling on the capture edge
     - scan protocol
     - ``SCAN PROTOCOL``
   * - ``bad_top.def`` with ``partitions.lef``: four of six cells SLVT, a
       large hold buffer and a 20 um empty channel
     - figures
     - ``FIGURES FAIL (3)``
   * - the same with its two rows moved to the die's lower and upper edges,
       so the core is mostly empty
     - figures
     - ``FAIL utilization``
   * - no DEF at all
     - figures
     - ``FAIL: DEF``
   * - ``spares/good_top.def``, a top with one cluster, a spare in use and
       the revision at 5, checked at a 20 um reach
     - spares
     - none, the check must pass and read revision 5
   * - ``missing_type.sed``: the only xor2 spare is renamed as a fix's cell
     - spares
     - ``FAIL xor2: no free spare``
   * - ``far_logic.sed``: a logic cell is moved 40 um from the cluster
     - spares
     - ``FAIL inv:`` (and every other type), naming the cell
   * - ``untied_input.sed``: one input of a free spare is moved onto a logic
       net
     - spares
     - ``FAIL: spare_nor4_0_0 input C is on net n_d``
   * - ``wrong_master.sed``: the nand4 spare is of the LVT flavour
     - spares
     - ``FAIL: spare_nand4_0_0 is NAND4xp75_ASAP7_75t_L``
   * - ``bad_revision.sed``: revision bit 1 drives nothing, bit 3 drives from
       both cells and the tie-high of bit 2 is 5 um from its tie-low
     - spares
     - ``SPARES FAIL (3)``
   * - ``unparsable.sed``, ``no_nets.sed`` and no DEF at all
     - spares
     - ``cannot read``, ``has no NETS section`` and ``is missing``
   * - a figures report with a FAIL line, a missing scan log, a report
       older than the run's start, a target that exited with status 2 and
       a spares report with a FAIL line
     - record
     - ``record: FAIL`` or ``record: not read``, naming the check

The scan check's count of registers fails on a slice netlist with a plain
flop added off the chains and on a list line that matches nothing (both in
``test-checks``), and on release 1.1's top, whose 109 clip counter
registers were on no chain.

The failure lines themselves are in the ``test-checks`` lines of
``runs/checks.rst``. The flat checks' bad inputs are listed in the Flat
timing notes, and the floorplan check's in the flow's tests.
