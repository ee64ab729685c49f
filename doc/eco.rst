Lockhart-NLC metal-only ECO
===========================

Release 1.4.1 changes release 1.4's routed top in metal alone. Each
``CLIP_COUNT[b]`` holds at 0xFFFF instead of wrapping to 0, and the metal
revision ``ID[27:24]`` reads 1 (Lockhart-NLC interface, Clip counters and
Metal revision). Every other behaviour is release 1.4's. The partitions are
not touched, and their final layouts are release 1.4's byte for byte.

Form
----

The tree holds release 1.4 and builds it. The change is four patches in
``eco/``, which ``make lockhart_nlc_eco-source`` applies to a copy of the
RTL, bench, model and cases under ``build/lockhart_nlc_eco/source``:

.. list-table::
   :header-rows: 1

   * - Patch
     - Change
   * - ``clip_saturate_rtl.patch``
     - ``METAL_REVISION`` is 1; a band's clip flag takes a clamped pair
       only while the count will not be 0xFFFF in the next cycle
   * - ``clip_saturate_model.patch``
     - the reference model's count holds at 0xFFFF and its ``ID`` carries
       revision 1
   * - ``clip_saturate_bench.patch``
     - the bench reads its cases from ``CASE_FOLDER``, and its time limit
       follows the period's rounding over long runs
   * - ``clip_saturate_cases.patch``
     - every case written again by the patched model; ``rails`` gains a
       second part after a reset, in which band 2 clamps for 65,840 valid
       pairs and holds at 0xFFFF while the other bands count, with reads
       of ``ID`` after each reset

The bench keeps its twelve runs. ``make test-clip-saturate`` runs the
patched ``rails`` case with the patched bench three times:

- on the tree's RTL, where it must fail first at the ``ID`` answer (cycle
  20), then at the first count answer past 0xFFFF (cycle 68486), and again
  while band 2 clamps past 0xFFFF in the second part;
- on the patched copy, where it must pass;
- on a planted copy, the RTL patch without the look-ahead term
  ``|| clip_flag[band]`` (``tests/eco/clip_saturate_no_lookahead.patch``),
  where its first mismatch must fall while band 2 clamps past 0xFFFF.

Only the second part needs the look-ahead term. The first part pauses
every band for four pairs after the pair that makes 0xFFFF, and the
planted copy passes it. In the second part band 2 clamps in every cycle,
so the pair after the one that makes 0xFFFF arrives while the count is
0xFFFE and the flag is set. The test takes that window from the case file
(``tests/eco/first_answers.py``). It starts at the first pair past 0xFFFF
of a band's unbroken run of clamped pairs and ends at the answer of a read
issued with the run's last pair. The bench prints only its first 20
mismatches, which the tree's RTL uses up in the first part, so the tree's
run takes a copy of the patched bench that prints them all. The planted
patch must differ from the RTL patch in the flag's line alone, and the
test checks that too.

In the run of the test on this tree (``build/lockhart_nlc_eco/clip_saturate``)
the window was cycles 134248 to 134555. The first mismatch inside it was in
cycle 134255 for the tree's RTL and for the planted copy alike, the answer
of the read that sees band 2's first pair past 0xFFFF, and the planted
copy had no mismatch before it. With ``SATURATE_PLANTED`` set to the ECO's
own RTL patch, the planted run passed and the test failed.

The ECO is a level of its own, ``lockhart_nlc_eco``, with its own sign-off
configuration, ``signoff/lockhart_nlc-eco.toml``. It includes the top's
locked limits, holds the layout to release 1.4's top in a [frozen] table
and sets goals of 0 on cells added, removed, moved and resized. Its
[[rebuilt]] entries hold the patched top's abstract and SS and FF Liberty
views, which the hand-off carries, to the copies committed under
``views/lockhart_nlc_eco/``. The synthesized patched RTL is its
``files.synth``, against which ``equiv`` proves the patched top. ``make
frozen-digests`` holds the tree's build to the digests of release 1.4's
release run (``eco/release_1.4.sha256``).

The change in gates
-------------------

The RTL patch saturates the count at its flag register: a clamped pair is
flagged only while ``CLIP_COUNT[15:1]`` is not all ones, or bit 0 and the
flag are both 0. The counter's own logic is untouched. In each band the
ECO takes seven spares:

- four NOR4 on the count's QN outputs, bits 1 to 4, 5 to 8, 9 to 12 and
  13 to 15 (the last one's fourth input stays on its tie);
- a NAND4 of the four, low when bits 15 to 1 are all one;
- an AO21 of bit 0's QN and the flag's QN, or the NAND4: the room left;
- an OA21 of the flag's old D net (both A inputs) and the room, which now
  drives the flag register's D pin.

Revision bit 0 moves its two loads from the tie-low cell to the tie-high
cell beside it. A first cut gated the counter's enable at the flag's QN
output instead. There the enable entered the head of the counter's carry
chain, setup missed by 259.5 ps at SS, and the flag's QN also fed a buffer
on the scan chain, which that cut moved. Gated at D, the new logic adds one
OA21 to the clamp path, whose worst slack (band 1) was 68 ps at SS.

Routing
-------

The router, left to route the changed nets in the full database, also
moved the wires of two neighbouring nets on M5 to M7. The ECO therefore
routes in a session of its own (``flow/lockhart_nlc_eco/special.py`` and
``eco_route.tcl``): the patched layout is written as DEF with the changed
nets unrouted, every other net becomes special wiring of exactly its
shapes, the clock nets' non-default spacing becomes routing blockages
around their wires on M2 to M4, and the changed nets are routed on M2 to M4
alone. Their wires are then spliced into the patched DEF, which becomes the
ECO's database. A violation of the detailed router counts where a changed
net takes part; the held nets break the spacing blockages at 82 places
where release 1.4's own routes did, which sign-off, holding clock nets to
the LEF's spacing, does not judge either.

Results
-------

The ECO configuration's sign-off in the release 1.4.1 run (lockhart_nlc-eco)
passed 31 checks. Its ``frozen`` check passed 17 of 17 items, and the
figures of that check in the run's sign-off report give the first two rows
below:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 top
     - Release 1.4.1 top
   * - cells added, removed, moved, resized
     - 
     - 0, 0, 0, 0
   * - nets routed again (sign-off's frozen figure)
     - 
     - 113
   * - setup at SS, func
     - +41.9 ps
     - +27.5 ps
   * - hold at FF, func
     - +6.6 ps
     - +6.8 ps
   * - power at the workload
     - 148.96 mW
     - 148.97 mW

The ECO log (``make lockhart_nlc_eco-log``) lists the 28 spares taken, each
with the nets it drives and reads, and the 113 nets routed again: the 64
count QN nets, which each gain a NOR4 input, the four flag QN nets (an AO21
input), the four old flag D nets (an OA21 input), the 28 new nets that the
spares drive, the tie nets of the clusters whose spares were taken, and the
two revision nets. Sign-off's 113 rerouted nets are exactly these: the
comparison of the start's and the final DEF finds no other net with changed
wires. Setup falls to +27.5 ps at the clamp path of band 1, which now passes
the OA21.

Sign-off's DRC runs the kit's deck on a fifth of the die's 10 um windows,
so a changed net can lie outside the windows of a run. ``make
lockhart_nlc_eco-drc-windows`` places the window files of the runs in
``DRC_WINDOW_RUNS`` on the grid by their vias and reports, for the union of
their windows, which rerouted nets lie wholly inside and what share of the
rerouted wire length does. A net outside calls for runs with further
``--seed`` draws until the union holds it. On release 1.4.1's release run
the 112 rerouted nets with wires lie wholly in its 157 windows, and the one
without wires is the old tie-low net of revision bit 0.
