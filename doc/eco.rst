Clip counter ECO
================

Release 1.1.1 adds the clip counters (Lockhart-NLC specification, Release
1.1) to the routed top of release 1.0.1 by a functional ECO. The tree holds
release 1.0.1, the frozen design, and ``make`` rebuilds its databases
unchanged. The change itself lives in ``eco/`` as patches, and the ECO is a
script that applies them to a copy, synthesizes the copy and patches the
result into the frozen top. The partitions are not touched.

The frozen design
-----------------

``make frozen-digests`` builds every level from the tree and compares the
routed DEF, netlist and extraction of each with ``eco/release_1.0.1.sha256``.
That list holds the digests of the release 1.0.1 build, a clean clone of
commit 7b81554 built with an empty build folder (Release 1.0.1 run record).
The ECO starts only once the list matches, and a clean build of the tree
matched it in full.

The files that differ from release 1.0.1's commit, and why:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Files
     - Reason
   * - ``eco/clip_counters_rtl.patch``, ``eco/clip_counters_bench.patch``,
       ``eco/clip_counters_model.patch``, ``eco/clip_counters_cases.patch``
     - The clip counters' change to ``rtl/``, ``tb/``, ``model/`` and
       ``tests/cases/``, applied to a copy by ``make lockhart_nlc_eco-source``
       and written back by ``make eco-patches``.
   * - ``eco/release_1.0.1.sha256``
     - Digests of the release 1.0.1 build that the tree's build must equal.
   * - ``flow/lockhart_nlc_eco/`` (``level.mk``, ``config.mk``,
       ``checks.mk``, ``source.py``, ``dump.tcl``, ``patch.py``,
       ``functional.tcl``, ``congestion.tcl``, ``net_slack.mk``,
       ``net_slack.tcl``, ``net_slack.py``)
     - The ECO: patched copy, its synthesis, the patch, the layout steps on
       the frozen top, the log, the slack of rerouted start nets, and the
       checks of the patched top. Its layout steps run on the top's own
       settings under the level name ``lockhart_nlc_eco``.
   * - ``signoff/lockhart_nlc-eco.toml``
     - The ECO's sign-off configuration.
   * - ``signoff/lockhart_nlc.toml``, ``signoff/lockhart_nlc_shared.toml``
     - The entries that both tops share (partitions, modes, scan, crossings,
       port budgets) moved into an included file. The frozen top's
       configuration is otherwise release 1.0.1's.
   * - ``signoff/band_slice.toml``, ``constraints/band_slice/shift.sdc``
     - The slices' ``scan_en`` budget in the shift mode rises from 700 to
       1,500 ps, which the flat shift timing of the budget report showed to
       be needed (Lockhart-NLC timing budgets, Partition inputs). The
       layout's constraints are unchanged.
   * - ``views/lockhart_nlc_eco/``
     - Abstract and timing views of the patched top, which the hand-off
       carries.
   * - ``Makefile``, ``flow/handoff.mk``, ``scripts/flat/flat.mk``
     - The hand-off, flat timing and README picture take the patched top
       (``RELEASE_TOP``); ``make signoff`` signs off both tops; CI runs the
       ECO configuration's function checks and the ECO's tests.
   * - ``scripts/checks/scan_chains.py``, ``scripts/checks/checks.mk``,
       ``scripts/checks/unchained.txt``, ``tests/checks/scan_unchained.sed``,
       ``tests/checks/unchained_stale.txt``
     - The scan check counts every register and fails on one off the
       chains; the patched top's checks.
   * - ``scripts/checks/record.py``
     - Readers for the new checks in the checks record.
   * - ``scripts/budgets/budget_report.py``, ``scripts/budgets/budgets.mk``,
       ``scripts/budgets/flat_inputs.tcl``, ``scripts/budgets/budget_margins.py``,
       ``tests/budgets/run.sh``, ``tests/budgets/margins.sh``,
       ``tests/budgets/margins.rpt``, ``tests/budgets/margins_table.rst``,
       ``doc/budget_margins.rst``
     - The budget report times the scan inputs too and writes the table of
       input margins into the budgets note.
   * - ``scripts/handoff/registers.py``
     - The register map in the hand-off, with the clip counters.
   * - ``tests/eco/eco.mk``, ``tests/eco/first_clip.py``,
       ``tests/resets/file_list.py``, and in ``tests/eco/net_slack/`` the
       files ``nets.txt``, ``start_setup.tsv``, ``start_hold.tsv``,
       ``eco_setup.tsv`` and ``eco_hold.tsv`` of ``clean/`` and ``loss/``,
       and ``unparsed/eco_hold.tsv``
     - ``make test-clip`` and the bad-input test of the net slack check.
   * - ``tests/handoff/run.sh``
     - The hand-off constraint test compares the top's reference pins with
       the sign-off run of the patched top.
   * - ``scripts/docs/release_figures.py``, ``scripts/docs/worst_paths.py``
     - The release figures and worst paths of the integration notes and run
       records, with the ECO's sign-off run and each run's clock edge.
   * - ``.gitignore``; ``scripts/checks/__pycache__/`` removed
     - Compiled Python is not tracked.
   * - ``README.rst``, ``doc/`` (specification, interface, sequence timing,
       budgets, clocking, floorplan, integration, verification, checks,
       design review, release figures, this note, picture), ``tools/README.rst``
     - Documents of release 1.1.1.
   * - ``runs/README.rst``, ``runs/checks.rst``,
       ``runs/2026-12-24-release-1.0.1.rst``,
       ``runs/2026-12-24-hand-off-corrections.rst``,
       ``runs/2026-12-24-release-1.1.rst``,
       ``runs/2026-12-24-release-1.1.1.rst``, ``runs/signoff.csv``, and in
       ``runs/excerpts/`` ``adaptation-signoff.txt``, ``band_slice-signoff.txt``, ``budgets.txt``, ``ci.txt``, ``eco.txt``, ``flat-clock.txt``, ``flat-timing.txt``, ``lockhart_nlc-eco-signoff.txt``, ``lockhart_nlc-signoff.txt``, ``scan-release-1.1.txt``, ``worst-paths.txt``
     - Records of the runs after release 1.0.1.

The patched copy
----------------

``make lockhart_nlc_eco-source`` copies ``rtl/``, ``tb/``, ``model/`` and
``tests/cases/`` into ``build/lockhart_nlc_eco/source`` and applies every
patch in ``eco/`` with no fuzz. A patch that does not apply cleanly, or
changes nothing, stops the build. The copy's ``design.json`` names the
copy's files from the project's root, and gives the bench its case folder
as the define ``CASE_FOLDER``, since sign-off runs every bench from the
root. ``make eco-cases`` holds the copy's cases to what the copy's model
writes, as ``make ci-cases`` does for the tree.

``make test-clip`` runs the copy's bench on its ``rails`` case against the
frozen RTL and against the patched RTL. It passes only if the frozen RTL
fails at the first ``CLIP_COUNT`` answer, which release 1.0.1 answers
UNKNOWN_ADDRESS, and the patched RTL passes.

The ECO
-------

``make lockhart_nlc_eco-final`` runs these steps on the frozen top's routed
database:

- The copy is synthesized as the top is. The frozen database and the new
  netlist are dumped and compared by random simulation, and every endpoint
  that differs, or is new, gets its fan-in cone copied from the new
  netlist down to nets whose function the frozen top already has. Start
  cells that fed only the replaced register inputs are removed.
- New registers become scan flops. Each is put into the top's chain (20 to
  23) of its nearest chain flop, just ahead of it, so the scan ports, their
  order and every other hop stay.
- New cells are legalized into free sites with every start cell locked.
- New registers hang on new leaf buffers, at most 16 registers each, so no
  start leaf gets a sink. Each buffer is driven from the parent net of a
  start leaf near its registers whose registers arrive within the window,
  and aims 20 ps before the start registers' mean (Lockhart-NLC floorplan,
  Functional ECO).
- Setup and hold are repaired on the new logic alone, the touched nets are
  routed incrementally, and setup is repaired again on the extracted routes.
  Start fill is kept wherever no new cell took its sites.
- The ECO stops on a moved or resized start cell, on a register outside the
  clock window at SS or FF, on a touched leaf with a clock edge worse than
  the start tree's worst at either corner, and on a new leaf whose registers
  hold by less than 3 ps at FF.

The ECO log (``make lockhart_nlc_eco-log``, in the hand-off as
``reports/eco.txt``) lists by name what these steps did: the endpoints
compared, the cells added and removed, the scan insertions and new chain
lengths, the new leaves and every register's clock, the cells repaired after
routing, the nets routed, the start nets that detailed routing took up
beside them, the global routes from scratch of the start and the patched
top, and the slack of every rerouted start net against the start's.

The ECO's configuration
-----------------------

``signoff/lockhart_nlc-eco.toml`` signs off the patched top. It includes the
top's locked limits, takes its design and bench from the patched copy, holds
the patched top to the frozen top under ``[frozen]`` (ports, placement, pins,
pin order, outline and clock tree kept; the new registers, the new leaf
buffers and the removed start cells named under except), and sets its own
goals: no start cell moved or resized, and at least release 1.0.1's sign-off
setup and hold slack at the top (+55.002 ps and +5.985 ps). Its ``levels``
check holds the partitions to their own sign-off runs, so they carry no
``[frozen]``.
