Release 1.4
===========

Release 1.4 is commit f4facae: release 1.3's 1.1 GHz grade with spare cells
at every level and the metal revision field ``ID[27:24]`` in the top, which
reads 0. Its RTL is frozen at e161ca4.

The run
-------

We made a shallow clone of f4facae (``git clone --depth 1``) with an empty
build folder and ran ``make signoff RELEASE=1``, then ``make handoff``, with
6 threads a sign-off run.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - layouts of every level, views
     - 6 min 40 s
     - every route gate passed with no overflow at the reserves
   * - ``band_slice`` and ``adaptation`` sign-off, side by side
     - 15 min 42 s
     - SIGNOFF PASS, 30 checks each
   * - ``lockhart_nlc`` sign-off
     - 34 min 47 s
     - SIGNOFF PASS, 31 checks
   * - project checks
     - 5 min 0 s
     - 21 of 21 pass, budget report 94 of 94 rows
       (``runs/checks_release_1.4.rst``)
   * - ``make signoff`` in all
     - 62 min 10 s
     - exit 0
   * - ``make handoff``
     - 9 min 30 s
     - ``test-handoff-sdc`` 25 of 25 (``runs/excerpts/release_1.4_handoff.txt``)

The release run's final DEF, netlist and database of every level equal
those of the working build that wrote ``runs/signoff.csv`` byte for byte:
``eco/release_1.4.sha256`` was written from the release run's layouts and
the working build passes ``make frozen-digests`` against it. The GDS files
differ only in the time they were written, so the list leaves them out.

Each sign-off's whole verdict list is kept as
``runs/excerpts/release_1.4_signoff_LEVEL.txt`` (``band_slice``,
``adaptation`` and ``lockhart_nlc``), a byte-for-byte copy of
``build/signoff-logs/LEVEL.log`` of the release run. The first line of each
keeps the path of the release build as the sign-off printed it. The flat
timing, flat clock and budget reports of the run are in
``runs/excerpts/release_1.4_flat-timing.txt``, ``release_1.4_flat-clock.txt``
and ``release_1.4_budgets.txt``, each below a line that names its source.
``make handoff`` wrote these three reports again a few minutes after
``make signoff``, and the kept files equal the tables that ``make signoff``
printed.

The sign-off excerpts committed first with this record were tails of
release 1.4.1's logs, cut by hand and kept under level names
(``band_slice-signoff.txt`` and so on), and release 1.4 had no sign-off
excerpt of its own. Both releases now have their whole lists, and the tails
are gone.

Figures, from each level's sign-off report of the release run (setup at SS,
hold at FF, power at the workload), beside release 1.3's:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup / hold (ps), 1.3 and 1.4
     - Power (mW), 1.3 and 1.4, goal
   * - band_slice
     - +15.8 / +6.4 and +16.1 / +5.8
     - 19.83 and 19.83, 20.0
   * - adaptation
     - +24.6 / +9.9 and +25.3 / +8.4
     - 63.80 and 63.68, 67.3
   * - lockhart_nlc
     - +42.3 / +7.3 and +41.9 / +6.6
     - 149.15 and 148.96, 153.3

The full table of sign-off figures against release 1.3 is
``doc/release_1.4_figures.rst``.

How the layouts were reached
----------------------------

The flow changes went in over two builds of every level and four of the
slice alone, before they were committed. Rows ``release-1.4`` of the run
table give each.

- The first slice with 12 ps kept in the flavour swaps ended its routed ECO
  at +11.1 ps, under the kept slack. The slack that each swap read on its
  own cell was higher than the whole design read afterwards (a fresh
  session read 11.08 ps on the same database). A check of the cell's
  drivers and a swap taken from the SS library changed nothing (+11.1 ps).
  The step now undoes the swaps on the worst path until the design keeps
  the slack: 77 of 9,862 swaps were undone, +12.0 ps.
- The first top stopped in detailed placement: the flow's check found the
  revision pairs apart, since legalization had moved them. The pair is now
  put into the nearest free stretch of the row of the cell in use.
- The top's spare check then failed at 124 um: the spares were placed
  before the port buffers, which are logic too. The top places them after.
- In the adaptation partition, a bin with only three logic cells (input
  buffers in a corner) got no cluster, and one buffer was 42 um from every
  spare type. Every bin with logic now gets a cluster.
- The first build measured the second latency gap (slice 10.2 ps,
  adaptation 14.6 ps). The second build used the aims of 10 and 16 ps; its
  gaps came out at 8.3 and 14.8 ps (estimates 197.4 and 205.9 ps, flat means
  189.1 and 191.1 ps), which are recorded and move no aim.

Checks
------

The project checks of the release run passed 21 of 21, among them the three
spare checks and the budget report's 94 of 94 rows. Their record is
``runs/checks_release_1.4.rst``. The record committed with f4facae came
from the working build, in a tree at 37a2ea2 with 14 tracked files changed
and 4 untracked, so it was written again from the release run:

- a clone of f4facae (``git clone --no-local``, ``git checkout f4facae``)
  with ``build`` linked to the release run's build folder, and
  ``git status --short`` empty;
- ``make checks-record`` in it, which reads the checks' logs and reports
  that ``make signoff-scripts`` left in the build and runs no check. Its
  header gives commit f4facaeeeac2 and a clean tree.

``make signoff-scripts`` itself was not run there. The stage stamps of the
release build name the files by the paths of the clone it was built in, so
in any other clone ``band_slice-equiv`` would synthesize and place the
slice again into the release build. The record keeps the release clone's
build path (``/work/release-1.4/build``) in the log lines that printed it.
It gives the same results as the record committed with f4facae, and the
same as the lines that the release run printed for its checks (21 of 21),
save the equivalence stage, which ran in 30 s in the release run and was up
to date in the working build.

Reset input in the shift mode
-----------------------------

The top's setup slack from ``rst_n`` to ``u_reset_sync.first_stage`` in the
shift mode fell from +239.1 ps in release 1.3 to +122.0 ps in release 1.4.
The path is bounded at 500 ps without clock latency by
``constraints/lockhart_nlc/budgets.sdc``, which both modes source and which
did not change between the releases, so the functional mode shows the same
slacks.

The routed wire did not grow, and the capture clock does not enter the
check. The loss is three more buffers on the chain's northward leg in the
inner channel, seven after the port buffer instead of four, at 38 to 44 ps
each, and 2.3 ps more setup time at the first stage. After the clock tree
both chains held the same four repeaters, but the repair that follows global
routing replaced two of them with slew buffers in release 1.3, while in
release 1.4 it kept all four and added three slew buffers (``load_slew5326``,
``load_slew3506`` and ``load_slew3530``) 10 to 31 um apart. That stretch of
the channel holds 448 spare cells (52 um2) beside about 3,000 logic cells
in release 1.4 and none in release 1.3, which we take as the likely reason
for the slew repair, although it was not shown on its own.

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 1.3
     - Release 1.4
   * - ``rst_n`` pin on the south edge
     - x = 128.75 um
     - x = 107.34 um
   * - port buffer
     - (120.20, 3.24) um
     - (117.94, 1.62) um
   * - first stage
     - (229.66, 137.70) um
     - (227.07, 137.70) um
   * - buffers after the port buffer, after the clock tree
     - 4
     - 4
   * - buffers after the port buffer, after global routing and at sign-off
     - 4
     - 7
   * - routed chain, port to D pin
     - 259.2 um
     - 260.7 um
   * - arrival at the D pin
     - 224.3 ps
     - 339.2 ps
   * - setup time of the first stage
     - 36.5 ps
     - 38.8 ps
   * - clock arrival at the first stage, not counted
     - 509.7 ps
     - 501.3 ps
   * - slack
     - +239.1 ps
     - +122.0 ps

We read the sign-off timing report of each release build and ran
``scripts/timing/reset_path.tcl`` in OpenROAD on each release's sign-off
database with its SS extraction and the shift SDC, which gave the sign-off
slacks again to 0.1 ps. The same script read the flow's databases after the
clock tree and after global routing in the place-and-route tool, whose
databases OpenROAD cannot read. Its output for both releases is
``runs/excerpts/reset-path.txt``.

Release 1.3, ``signoff/lockhart_nlc/timing/shift/SS/setup.rpt`` of its
release build, lines 1 to 26::

   Startpoint: rst_n (input port)
   Endpoint: u_reset_sync.first_stage$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: path delay
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000 ^ input external delay
        1    6.7912    0.0283    0.0118    0.0118 ^ rst_n (in)
        1    5.0431    0.0368    0.0353    0.0471 ^ port_buffer2343/Y (BUFx2_ASAP7_75t_L)
        1    7.0835    0.0436    0.0502    0.0973 ^ load_slew5408/Y (BUFx3_ASAP7_75t_R)
        1   11.5463    0.0476    0.0412    0.1385 ^ rebuffer2859/Y (BUFx3_ASAP7_75t_SL)
        1   10.5746    0.0450    0.0404    0.1789 ^ load_slew3637/Y (BUFx3_ASAP7_75t_SL)
        1    7.8695    0.0341    0.0414    0.2203 ^ rebuffer2858/Y (BUFx3_ASAP7_75t_SL)
                       0.0356    0.0040    0.2243 ^ u_reset_sync.first_stage$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                                           0.2243   data arrival time

                                 0.5000    0.5000   max_delay
                                -0.0365    0.4635   library setup time
                                           0.4635   data required time
   -------------------------------------------------------------------------------------
                                           0.4635   data required time
                                          -0.2243   data arrival time
   -------------------------------------------------------------------------------------
                                           0.2391   slack (MET)

Release 1.4, the same report of its release build, lines 1 to 29::

   Startpoint: rst_n (input port)
   Endpoint: u_reset_sync.first_stage$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: path delay
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000 ^ input external delay
        1    6.6446    0.0278    0.0115    0.0115 ^ rst_n (in)
        1    2.0080    0.0178    0.0279    0.0394 ^ port_buffer2311/Y (BUFx2_ASAP7_75t_L)
        1    5.4747    0.0337    0.0379    0.0774 ^ load_slew5326/Y (BUFx3_ASAP7_75t_R)
        1    3.0000    0.0288    0.0437    0.1211 ^ load_slew3506/Y (BUFx2_ASAP7_75t_R)
        1    2.0713    0.0216    0.0387    0.1598 ^ rebuffer2778/Y (BUFx2_ASAP7_75t_R)
        1    6.3797    0.0438    0.0385    0.1983 ^ load_slew3530/Y (BUFx2_ASAP7_75t_L)
        1    7.7571    0.0379    0.0411    0.2394 ^ rebuffer2780/Y (BUFx3_ASAP7_75t_L)
        1    6.1316    0.0371    0.0502    0.2896 ^ rebuffer2781/Y (BUFx3_ASAP7_75t_R)
        1    5.8082    0.0354    0.0474    0.3369 ^ rebuffer2779/Y (BUFx3_ASAP7_75t_R)
                       0.0358    0.0023    0.3392 ^ u_reset_sync.first_stage$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                                           0.3392   data arrival time

                                 0.5000    0.5000   max_delay
                                -0.0388    0.4612   library setup time
                                           0.4612   data required time
   -------------------------------------------------------------------------------------
                                           0.4612   data required time
                                          -0.3392   data arrival time
   -------------------------------------------------------------------------------------
                                           0.1220   slack (MET)

Not done or open
----------------

- The timer takes the revision ties as constants, so the arcs through a
  bit that reads 0 are not timed (design review V2).
- The slice's hold at sign-off is +5.8 ps, 0.6 ps under release 1.3's, on
  the band inputs.
- No worst-path excerpt of this run was kept. ``runs/excerpts/worst-paths.txt``
  is release 1.4.1's.
- The reset input keeps +122.0 ps against its 500 ps bound, and nothing
  was changed for it. The spare cells in the inner channel were not tried
  apart from the rest of release 1.4, so their part in the slew repair is
  not shown.
- CI was not run on f4facae alone. On 7e45b3c it failed the floorplan check of
  the placed slice (56.2% against a bound of 56%, the spares' 0.7 of a
  point), which f4facae shares. Commit 3cc4871 raised the bound to 57% with
  its reason, and CI passed there in 11 min 27 s with both release runs
  beside it (``runs/excerpts/ci.txt``).
