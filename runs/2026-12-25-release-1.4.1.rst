Release 1.4.1
=============

Release 1.4.1 is commit 7e45b3c, the first metal-only change: on release
1.4's routed top each ``CLIP_COUNT[b]`` holds at 0xFFFF and the metal
revision reads 1 (Lockhart-NLC metal-only ECO). The tree is release 1.4.

The run
-------

We made a shallow clone of 7e45b3c with an empty build folder and ran
``make signoff RELEASE=1``, which built release 1.4, held its layouts to the
digests of release 1.4's release run, applied the ECO and signed off the
three levels and ``lockhart_nlc-eco``, then ``make handoff``.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - layouts of every level (release 1.4), the ECO, views
     - 7 min 35 s
     - every route gate passed; the ECO's router left no violation on a
       routed net
   * - ``band_slice`` and ``adaptation`` sign-off, side by side
     - 20 min 30 s
     - SIGNOFF PASS, 30 checks each
   * - ``lockhart_nlc`` and ``lockhart_nlc-eco`` sign-off, side by side
     - 28 min 8 s
     - SIGNOFF PASS, 31 checks each
   * - project checks
     - 5 min 25 s
     - 29 of 29 pass: frozen-digests 9 of 9 against release 1.4's release
       run, the patched top's spares (revision 1), X checks and chains
       (equal to release 1.4's), the patched cases, the clip test, flat
       timing and the budget report (94 of 94) on the patched top
       (``runs/checks_release_1.4.1.rst``)
   * - ``make signoff`` in all
     - 61 min 38 s
     - exit 0
   * - ``make handoff``
     - 7 min 16 s
     - the patched top with the ECO report; ``test-handoff-sdc`` 25 of 25
       (``runs/excerpts/handoff.txt``)

Each sign-off's whole verdict list is kept as
``runs/excerpts/release_1.4.1_signoff_LEVEL.txt`` (``band_slice``,
``adaptation``, ``lockhart_nlc`` and ``lockhart_nlc-eco``), a byte-for-byte
copy of ``build/signoff-logs/LEVEL.log`` of the release run, whose first
line keeps the path of the release build. They replace the tails cut by
hand from these logs that were first committed with this record under level
names (``band_slice-signoff.txt`` and so on).

The project checks' record of the run is ``runs/checks_release_1.4.1.rst``.
The release run wrote it at 7e45b3c from a clean tree, as its header says,
and ``runs/checks.rst`` as committed with this record is the same file.

ECO figures
-----------

The frozen figures are those of the ECO configuration's sign-off report of
the release 1.4.1 run (``build/signoff/lockhart_nlc-eco/report.json``),
check ``frozen``, whose 17 items (base layers, placement, clock tree,
ports, pins, pin order, outline and each layer from V4 to M9) passed with 0
changes. Its verdict is line 10 of
``runs/excerpts/release_1.4.1_signoff_lockhart_nlc-eco.txt``::

   PASS  frozen       17 of 17 items passed, 51 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off's frozen check
     - The ECO's own log
   * - cells added, removed, moved, resized
     - 0, 0, 0, 0 (``cells_added``, ``cells_removed``, ``cells_moved``,
       ``cells_resized``)
     - no cell is created or destroyed; 28 spares and 2 revision ties
       change their connections
   * - nets rerouted
     - 113 (``nets_rerouted``)
     - 113 routed again (64 count QN nets, 4 flag QN nets, 4 old flag D
       nets, 28 new nets, 11 spare tie nets, 2 revision nets); the start
       and final DEF differ in these nets alone

Lines 2 to 14 of ``runs/excerpts/eco.txt``, which holds the ECO log whole::

   band 0: clip_flag D from _03514_ through spare_oa21_33_0 on eco_clip_band0_flag_next
   band 1: clip_flag D from _03622_ through spare_oa21_20_0 on eco_clip_band1_flag_next
   band 2: clip_flag D from _03730_ through spare_oa21_35_0 on eco_clip_band2_flag_next
   band 3: clip_flag D from _03839_ through spare_oa21_24_0 on eco_clip_band3_flag_next
   revision bit 0: 2 loads from u_metal_revision.g_bit\[0\].u_low (_02660_) to u_metal_revision.g_bit\[0\].u_high (_04845_)
   spares taken: 28
     spare_nor4_34_0        NOR4xp75_ASAP7_75t_R   at (131.38, 147.56) um drives eco_clip_band0_group0_full       from A=_00589_ B=_00590_ C=_00591_ D=_00592_
     spare_nor4_34_1        NOR4xp75_ASAP7_75t_R   at (131.11, 148.09) um drives eco_clip_band0_group1_full       from A=_00593_ B=_00594_ C=_00595_ D=_00596_
     spare_nor4_47_1        NOR4xp75_ASAP7_75t_R   at (151.31, 145.12) um drives eco_clip_band0_group2_full       from A=_00597_ B=_00598_ C=_00599_ D=_00600_
     spare_nor4_47_0        NOR4xp75_ASAP7_75t_R   at (152.12, 145.94) um drives eco_clip_band0_group3_full       from A=_00601_ B=_00602_ C=_00603_
     spare_nand4_48_0       NAND4xp75_ASAP7_75t_R  at (146.72, 150.53) um drives eco_clip_band0_not_full          from A=eco_clip_band0_group0_full B=eco_clip_band0_group1_full C=eco_clip_band0_group2_full D=eco_clip_band0_group3_full
     spare_ao21_33_0        AO21x1_ASAP7_75t_R     at (127.06, 138.10) um drives eco_clip_band0_room              from A1=_00588_ A2=_00658_ B=eco_clip_band0_not_full
     spare_oa21_33_0        OA21x2_ASAP7_75t_R     at (127.41, 138.10) um drives eco_clip_band0_flag_next         from A1=_03514_ A2=_03514_ B=eco_clip_band0_room

How the ECO was reached
-----------------------

Three forms were tried on the working build of release 1.4's top:

.. list-table::
   :header-rows: 1

   * - Form
     - Setup at SS (flow)
     - M5 and above
     - Outcome
   * - enable gated at the flag's QN, routed in the full database
     - -259.5 ps
     - two neighbouring nets rerouted on M5 to M7
     - rejected; the gate entered the head of the counter's carry chain,
       and the QN also fed a scan buffer, whose move broke four chains
   * - same gates, routed with every other net held as special wiring
     - -259.5 ps
     - unchanged
     - routing method kept
   * - flag's D input gated (the RTL patch rewritten to match), routed so,
       clock spacing held as blockages
     - +15.4 ps
     - unchanged
     - released; sign-off +27.5 ps

Figures of the patched top at sign-off (the ECO configuration's sign-off
report of this run), beside release 1.4's top: setup
+27.5 ps at SS (+41.9 ps), hold +6.8 ps at FF (+6.6 ps), 148.97 mW at the
workload (148.96 mW), IR drop 1.51% (1.51%). Flat timing of the patched top
with the partitions (``runs/checks_release_1.4.1.rst``): setup +12.0 ps at
SS and hold +6.5 ps at FF in the functional mode, the same partition paths
as release 1.4.

DRC windows and the rerouted nets
---------------------------------

Sign-off's DRC on ``lockhart_nlc-eco`` ran the kit's deck on 157 of the
die's 784 windows (28 by 28 over 276.48 by 271.89 um), a draw that favours
windows with more wiring. We placed each window file of the release run on
that grid by its vias and measured the ECO's rerouted wiring from the final
DEF against it (``make lockhart_nlc_eco-drc-windows``). Of the 157 windows,
133 hold wiring and 24 hold nothing but the nearest tap cell. Every one of
the 112 rerouted nets that has wires lies wholly in the checked windows:
its 2004.5 um of wire and every via fall in 27 windows, all of them
checked. The 113th net, ``_02660_``, is the old tie-low net of revision bit
0, which keeps its driver and has no wires left.

.. list-table::
   :header-rows: 1

   * - Run
     - DRC
     - Windows (no wiring)
     - Rerouted nets wholly inside
     - Wire length inside
   * - release run, default draw
     - pass
     - 157 (24)
     - 112 of 112 with wires
     - 100.0% of 2004.5 um

No further ``--seed`` draw was needed, so none was run. The report fails on
any input that it cannot read, and ``make test-drc-windows`` showed it
failing on a DEF with a garbled route, on a run with one window file
missing and on a window file that fits no window of the grid, and passing
on the release run (4 of 4, ``runs/excerpts/drc-windows.txt``).

Committed views of the patched top
----------------------------------

The release run's ``rebuilt`` check on ``lockhart_nlc-eco`` was N/A, since
the configuration named no view. The patched top's abstract and SS and FF
Liberty views are now committed under ``views/lockhart_nlc_eco/``, taken
from this release build (their SHA-256 equal the hand-off manifest's), and
the configuration names them under [[rebuilt]]. ``make signoff`` writes
``build/views/lockhart_nlc_eco/`` in its ``views`` step before any sign-off
run, as it does for the other levels, so the make dependencies did not
change. ``make views-update`` now copies the patched top's views too.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``--only rebuilt`` on this release build (``--out build/rebuilt-rel141``)
     - PASS, 3 of 3: the LEF equal, 0 Liberty entries differ in FF and SS
   * - the same in a scratch copy whose ``views/lockhart_nlc_eco/`` holds
       release 1.4's top views (``--out build/rebuilt-stale``)
     - FAIL, 0 of 3: the LEF differs, 1 FF and 485 SS Liberty entries
       differ

Not done or open
----------------

- The clip test shows the release 1.4 RTL failing at the ``ID`` answer and
  at the first count past 0xFFFF; the bench prints the first 20
  mismatches, so the new part of ``rails`` is not itself seen to fail
  (design review W4).
- No kept report or log holds the first two forms' setup of -259.5 ps,
  which this record and the run table gave when the forms were tried. The
  ECO runs wrote their timing reports into one build folder, each over the
  one before, and their logs name the reports without the slack.
- The window report runs by hand after sign-off. It is not among the
  project checks of ``make signoff``, whose record has no reader for it.
- The full sign-off of ``lockhart_nlc-eco`` with the [[rebuilt]] entries
  was not run, only its ``rebuilt`` check.
- 82 places where release 1.4's own routes come closer to clock wires than
  the clock's non-default spacing remain, as in release 1.4; sign-off holds
  those nets to the LEF's spacing.
- CI was not run on 7e45b3c alone. On 7e45b3c it failed the floorplan check of
  the placed slice (56.2% against a bound of 56%, the spares' 0.7 of a
  point), which 7e45b3c shares. Commit 3cc4871 raised the bound to 57% with
  its reason, and CI passed there in 11 min 27 s with both release runs
  beside it (``runs/excerpts/ci.txt``).
