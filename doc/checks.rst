Lockhart-NLC project checks
===========================

The sign-off command judges timing, layout and function, but it does not
trace scan chains, does not look for unknown values after reset and has no
bars for the Vt mix, the hold buffers, the partitions' utilization or the
channels at the top. We measure these with three short checks of our own,
run from the root ``Makefile``. Each reads what the flow has built so far and
builds nothing, so a missing netlist, layout or report fails the check
instead of starting a flow run. Each fails on a time-out, a crash, a missing
file or a line that it cannot read, and passes only when it printed its own
PASS line and exited cleanly.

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
     - a shift through every scan chain of a stitched netlist
     - each chain returns the pattern after exactly its traced length
   * - ``LEVEL-figures``
     - SLVT share, hold-buffer area, utilization, channel width
     - the targets below
   * - ``test-checks``
     - every check on its bad input from ``tests/checks/``
     - each must fail, with the message that it was made for

Reports go to ``build/checks/LEVEL/``. The simulator's command lines are in
``tools/`` (see the tools README).

Reset check
-----------

The bench drives ``rst_n`` low for the minimum reset of three cycles from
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
check begins. The bench also fails when no output was unknown before cycle
6, which would mean that the simulation does not run in four states.
``corr_out_data`` and ``status_out_data`` are counted and reported, but are
not judged.

The gate run takes the top's latest netlist with the partitions' latest
netlists, the kit's cell models with their timing blocks off, and our SRAM
models. The kit ships Verilog for its RVT cells only, so the LVT and SLVT
models are made from it at run time under ``build/checks/``.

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
another port, and on a scan flop that is on no chain. The shift bench then
holds ``scan_en`` high, drives an independent random bit stream into every
chain and checks that the bit driven in cycle k leaves in cycle k+L, inverted
where the chain inverts. The output in cycle L must still be unknown, since
the chain still holds its start state then, so a chain that is shorter than
traced fails as well as one that is longer.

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
     - at most 55%
     - at most 52%
     -
   * - plain channel
     - gap between two facing partitions with no third between them
     -
     -
     - at most 12 um

The router's hold repair names its cells ``hold`` and a number. We
confirmed this in a trial repair on the placed slice with a raised hold
uncertainty, where the check found all 254 inserted cells. A flow that
renames them can pass a list in ``HOLD_LIST``.

A gap that lies inside a strip of top logic drawn by the floorplan (the
inner strip between the slices and the adaptation partition, given to the
check as a rectangle), or that the top's cells fill to 30% or more, is not a
plain channel and is listed without a width limit. The routed top's inner
strip is 18.7 um wide between the partitions' edges and 8 to 15% filled, so
it is the first rule that applies to it. The
utilization targets hold for the routed layout, so a placed figure close to
its target already leaves no room for the tree and hold repair.

Last results
------------

.. list-table::
   :header-rows: 1

   * - Check
     - Input
     - Result
   * - reset, RTL
     - RTL with the SRAM and clock-gate models
     - PASS, 398 cycles from cycle 6, last unknown output in cycle 5
   * - reset, gates
     - top's synthesized netlist, slice and adaptation placed netlists
     - PASS, same cycles, one coefficient commit seen
   * - scan, band slice
     - placed netlist
     - PASS, chains of 624, 624, 624 and 621 flops (chain 3 inverts)
   * - scan, adaptation
     - placed netlist
     - PASS, chains of 1,109, 1,109, 1,109 and 1,108 flops (chains 0 to 2
       invert)
   * - figures, band slice
     - placed DEF
     - PASS: SLVT 12.4%, hold buffers 0%, utilization 48.2%
   * - figures, adaptation
     - placed DEF
     - FAIL: utilization 61.8% of a 16,117 um2 core against 52%, with SLVT
       at 12.5% and hold buffers at 0%

The adaptation outline is 123.984 x 134.46 um in these runs, and the flow's
own floorplan targets for it allow 55 to 66% at placement, so the flow and
the specification disagree on this figure and one of them must move.

Not run yet:

- The top has no layout, so ``lockhart_nlc-scancheck`` and
  ``lockhart_nlc-figures`` fail for want of a netlist with the top's chains
  and a DEF. A trial trace of the top's synthesized netlist over the placed
  partitions found chains 0 to 19 whole through the hierarchy, with the
  slices' and the adaptation's lengths, and chains 20 to 23 empty, as they
  stay until the top's own flops are stitched.
- No level has had hold repair yet, so the hold figure is 0% everywhere.

Bad inputs
----------

.. list-table::
   :header-rows: 1

   * - Bad input
     - Check
     - Failure seen
   * - ``lost_reset.sed``: the top's answer shift register loses its reset
     - reset, RTL
     - ``status_out_valid`` unknown in cycles 10 and 11
   * - ``scan_cut.sed``: the first scan flop of the slice's netlist loses its
       scan input
     - scan trace
     - chain 2 ends after 214 flops, 410 scan flops on no chain
   * - ``scan_stuck.sed``: the same flop has its scan enable tied low
     - scan shift
     - chain 2 wrong or unknown in all 64 checked bits
   * - ``bad_top.def`` with ``partitions.lef``: four of six cells SLVT, a
       large hold buffer, a tiny core and a 20 um empty channel
     - figures
     - SLVT 66.7%, hold buffers 25%, utilization far over, channel 20 um
   * - no DEF at all
     - figures
     - DEF not found
