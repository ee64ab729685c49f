Run records
===========

Each record in this folder covers a run, or a short series of runs, that
decided something in the design or the flow. The table below gives the main
figures of every layout run that a record draws on. Setup is read at SS and
hold at FF, on the flow's own extraction from the routed stages on.

.. list-table::
   :header-rows: 1

   * - Record
     - Level and run
     - Stage reached
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area
   * - slice-first-route
     - band slice, LVT tree, line on a flop leaf
     - clock tree
     - +6.8 ps
     - 0 ps
     - +10.0 ps
     - not routed
     - not routed
     - 3,601 um2
   * - slice-first-route
     - band slice, SLVT tree padded to 190 ps
     - final, GDS
     - +9.0 ps
     - 0 ps
     - +8.0 ps
     - 0
     - 0
     - 3,593 um2
   * - slice-first-route
     - band slice, padded to 200 ps on estimates
     - final, GDS
     - +2.2 ps
     - 0 ps
     - -1.0 ps
     - 0
     - 0
     - 3,594 um2
   * - slice-first-route
     - band slice, the same with the routed ECO
     - final, GDS, views, sign-off
     - +2.2 ps
     - 0 ps
     - +8.5 ps
     - 0
     - 0
     - 3,597 um2

   * - slice-first-route
     - band slice, denser M5 straps over the deskew line
     - final, GDS, views, sign-off
     - +1.7 ps
     - 0 ps
     - +8.5 ps
     - 0
     - 0
     - 3,606 um2
   * - adaptation-placed-timing
     - adaptation, RVT flops, 123.984 wide
     - placement
     - -225.5 ps
     - -150,041 ps
     - -25.1 ps
     - not routed
     - not routed
     - 5,232 um2
   * - adaptation-placed-timing
     - adaptation, LVT and SLVT flops, estimate figures, 159.408 wide
     - placement
     - +35.3 ps
     - 0 ps
     - -29.7 ps
     - not routed
     - not routed
     - 5,351 um2
   * - adaptation-placed-timing
     - top on the new outline, chains 20 to 23 stitched
     - placement
     - +74.3 ps
     - 0 ps
     - +12.1 ps
     - not routed
     - not routed
     - 673 um2
   * - adaptation-first-route
     - adaptation, SRAM leaves on the nearest flop's branch, banks abutted
     - route, ECO
     - -1.6 ps
     - -2.3 ps
     - +7.7 ps
     - 0
     - 5
     - 5,748 um2
   * - adaptation-first-route
     - adaptation, ungated branches only, banks 0.24 apart
     - route, ECO
     - +7.6 ps
     - 0 ps
     - +1.7 ps
     - 0
     - 0
     - 5,803 um2
   * - adaptation-first-route
     - adaptation, two SRAM leaves a branch
     - final, GDS, views, sign-off
     - +3.8 ps
     - 0 ps
     - +3.0 ps
     - 0
     - 0
     - 5,801 um2
   * - adaptation-first-route
     - adaptation, coefficient bank grid at 1.08
     - final, GDS, views, sign-off
     - +2.9 ps
     - 0 ps
     - +8.8 ps
     - 0
     - 0
     - 5,793 um2
   * - top-first-route
     - top, placed adaptation view, at the tree
     - clock tree
     - +46.7 ps
     - 0 ps
     - -42.2 ps
     - not routed
     - not routed
     - 798 um2
   * - top-first-route
     - top, trunk on the signal estimate
     - final
     - +51.4 ps
     - 0 ps
     - +12.4 ps
     - 0
     - 0
     - 809 um2
   * - top-first-route
     - top, trunk as clock nets, hold margin 5 ps
     - final
     - +58.9 ps
     - 0 ps
     - +9.2 ps
     - 0
     - 0
     - 825 um2
   * - top-first-route
     - top, hold repaired only where it fails at global route
     - final
     - +59.0 ps
     - 0 ps
     - +0.8 ps
     - 0
     - 0
     - 783 um2
   * - top-first-route
     - top, with the ECO under 3 ps
     - final, GDS, sign-off
     - +58.0 ps
     - 0 ps
     - +11.1 ps
     - 0
     - 0
     - 788 um2
   * - top-first-route
     - top, port buffers, bumps on the crossings
     - final, GDS, sign-off
     - +59.0 ps
     - 0 ps
     - +6.8 ps
     - 0
     - 0
     - 776 um2
   * - top-grid-port-buffers
     - top, denser grid, port buffer column
     - final, GDS
     - +26.4 ps
     - 0 ps
     - +2.2 ps
     - 0
     - 0
     - 790 um2
   * - commit-settle
     - adaptation, settle RTL, ECO without setup margin
     - final, sign-off slack only
     - -2.0 ps
     - -2.8 ps
     - +5.2 ps
     - 0
     - 0
     - 5,730 um2
   * - commit-settle
     - band slice, ECO with 5 ps setup margin
     - final, GDS, views, sign-off
     - +3.4 ps
     - 0 ps
     - +8.6 ps
     - 0
     - 0
     - 3,608 um2
   * - commit-settle
     - adaptation, ECO with 5 ps setup margin
     - final, GDS, views
     - +2.7 ps
     - 0 ps
     - +5.2 ps
     - 0
     - 0
     - 5,730 um2
   * - adaptation-clock-window
     - adaptation, SRAM leaves one level up
     - global route (stopped)
     - +0.2 ps
     - 0 ps
     - -5.1 ps
     - 0
     - not routed
     - 5,722 um2
   * - adaptation-clock-window
     - adaptation, SRAM branches at BUFx12f
     - final
     - +4.7 ps
     - 0 ps
     - +0.8 ps
     - 0
     - 0
     - 5,688 um2
   * - adaptation-clock-window
     - adaptation, root trim, estimate gap 7 ps
     - final
     - +0.6 ps
     - 0 ps
     - +5.1 ps
     - 0
     - 0
     - 5,767 um2
   * - adaptation-clock-window
     - adaptation, BUFx16f SRAM leaves (kept)
     - final, GDS, views, sign-off
     - +8.0 ps
     - 0 ps
     - +0.9 ps
     - 0
     - 0
     - 5,710 um2
   * - top-signoff
     - top on the kept partitions
     - final, GDS, sign-off
     - +26.2 ps
     - 0 ps
     - +10.4 ps
     - 0
     - 0
     - 822 um2
   * - specified-outlines
     - band slice, 106.92 x 64.26 um
     - final, GDS
     - +2.5 ps
     - 0 ps
     - +7.7 ps
     - 0
     - 0
     - 3,592 um2
   * - specified-outlines
     - adaptation, 151.2 x 134.46 um, qualifiers from the ports
     - global route, stopped at the route gate
     - 0.0 ps
     - 0 ps
     - -17.7 ps
     - 0
     - not routed
     - 5,761 um2
   * - specified-outlines
     - adaptation, qualifiers registered, ECO keeps 12 ps of setup
     - final, GDS
     - +5.4 ps
     - 0 ps
     - +3.9 ps
     - 0
     - 0
     - 5,721 um2
   * - specified-outlines
     - top on the new die, trunk movable, gap +5 ps
     - final, GDS
     - +54.6 ps
     - 0 ps
     - +4.2 ps
     - 0
     - 0
     - 907 um2
   * - specified-outlines
     - top, trunk held in place, gap 0
     - final, GDS
     - +53.0 ps
     - 0 ps
     - +9.1 ps
     - 2,031 tracks over the adjusted capacity, all with free tracks
     - 0
     - 916 um2
   * - release-1.0
     - band slice, clean checkout of e1626ef
     - final, GDS, views, release sign-off
     - +2.5 ps
     - 0 ps
     - +7.7 ps
     - 0
     - 0
     - 3,592 um2
   * - release-1.0
     - adaptation, clean checkout of e1626ef
     - final, GDS, views, release sign-off
     - +5.4 ps
     - 0 ps
     - +3.9 ps
     - 0
     - 0
     - 5,721 um2
   * - release-1.0
     - top, clean checkout of e1626ef
     - final, GDS, views, release sign-off
     - +53.0 ps
     - 0 ps
     - +9.1 ps
     - 2,031 tracks over the adjusted capacity, all with free tracks
     - 0
     - 916 um2
   * - hand-off-corrections
     - band slice, budgets from flat arrivals, fanout capped at 40
     - final, GDS
     - +23.5 ps
     - 0 ps
     - +9.2 ps
     - 0
     - 0
     - 3,599 um2
   * - hand-off-corrections
     - adaptation, bands 2 and 3 on the north edge, padding 9 ps
     - final, GDS
     - +22.5 ps
     - 0 ps
     - +10.3 ps
     - 0
     - 0
     - 5,712 um2
   * - hand-off-corrections
     - adaptation, padding 10 ps
     - global route
     - not read
     - not read
     - not read
     - 1 track, stopped by the route gate
     - not routed
     - not read
   * - hand-off-corrections
     - top, 11.88 um inner channel
     - final, GDS
     - +57.1 ps
     - 0 ps
     - +8.9 ps
     - 0
     - 0
     - 863 um2
   * - release-1.1
     - top ECO, repairs aimed at 5 ps of setup, nearest leaf buffer
     - ECO, routed
     - +15.8 ps
     - 0 ps
     - +11.6 ps
     - not read
     - 0
     - 933 um2
   * - release-1.1
     - top ECO, setup aimed at the start's worst, nearest leaf buffer
     - ECO, routed
     - +52.3 ps
     - 0 ps
     - +6.9 ps
     - not read
     - 0
     - 932 um2
   * - release-1.1
     - top ECO, at most six new sinks a leaf, reference leaf loaded
     - ECO, routed
     - +41.6 ps
     - 0 ps
     - +8.9 ps
     - not read
     - 0
     - 932 um2
   * - release-1.1
     - top ECO, release rules (reach 20 um, edge 50 ps, reference leaf free)
     - final, GDS
     - +52.3 ps
     - 0 ps
     - +8.9 ps
     - 0
     - 0
     - 927 um2
   * - release-1.1.1
     - top ECO, new registers on start leaves within their largest load and worst edge
     - ECO, routed
     - -31.1 ps
     - not read
     - +8.9 ps
     - 0
     - 0
     - not read
   * - release-1.1.1
     - top ECO, second setup repair on the extraction, area rate 30
     - ECO, routed
     - +52.3 ps
     - 0 ps
     - +8.9 ps
     - 2 (from scratch)
     - 0
     - not read
   * - release-1.1.1
     - top ECO, new leaf buffers at the clusters' centres, aimed at the mean (sign-off setup +54.43 ps)
     - final, GDS
     - +52.3 ps
     - 0 ps
     - +8.9 ps
     - 0
     - 0
     - 940 um2
   * - release-1.1.1
     - top ECO, release: leaves midway, aimed 20 ps early (sign-off setup +56.69 ps)
     - final, GDS
     - +52.3 ps
     - 0 ps
     - +8.9 ps
     - 1 (from scratch)
     - 0
     - 941 um2
   * - release-1.2
     - adaptation, SRAM clock gates in the leaf buffers' place, 25% routing reserve
     - global route (gate)
     - not read
     - not read
     - not read
     - 1 to 3
     - not routed
     - 5,712 um2
   * - release-1.2
     - adaptation, gates moved up the tree by the SRAM pin's latency
     - final, GDS
     - +15.0 ps
     - 0 ps
     - +10.4 ps
     - 0
     - 0
     - 5,748 um2
   * - release-1.2
     - adaptation, placement density 58% against 62%
     - final, GDS
     - +10.7 ps
     - 0 ps
     - not read
     - 0
     - 0
     - 5,706 um2
   * - release-1.2
     - adaptation, gates beside the branch driver
     - final, GDS
     - +9.4 ps
     - 0 ps
     - +10.3 ps
     - 0
     - 0
     - 5,932 um2
   * - release-1.2
     - adaptation, no routing reserve, each gate fed by its own leaf buffer beside a tree net's driver (release)
     - final, GDS
     - +21.2 ps
     - 0 ps
     - +10.4 ps
     - 0
     - 0
     - 5,712 um2
   * - release-1.2
     - band slice, coefficient registers gated, 238 rows (utilization 54.4%)
     - final, GDS
     - +11.9 ps
     - 0 ps
     - not read
     - 0
     - 0
     - 3,538 um2
   * - release-1.2
     - band slice, 234 rows (release)
     - final, GDS
     - +13.7 ps
     - 0 ps
     - +9.5 ps
     - 0
     - 0
     - 3,527 um2
   * - release-1.2
     - top, partition reset tree unbounded (slice 3 rst_n 52.7 ps over budget)
     - final, GDS
     - +41.3 ps
     - 0 ps
     - +12.4 ps
     - 0
     - 0
     - 945 um2
   * - release-1.2
     - top, reset tree bounded, 5.67 um slice channels (release)
     - final, GDS
     - +43.3 ps
     - 0 ps
     - +14.9 ps
     - 0
     - 0
     - 1,075 um2
   * - release-1.3
     - band slice, trial 1 on fe98b4e: the clock at 909 ps and release 1.2's
       other constraints, uncommitted (repeated in a clean clone of 638c6b9)
     - global route, stopped at the route gate
     - +0.6 ps
     - 0 ps
     - -23.0 ps
     - 0, by the former report reader
     - not routed
     - 3,626 um2
   * - release-1.3
     - adaptation, trial 1, as the slice
     - global route
     - +11.1 ps
     - 0 ps
     - -19.4 ps
     - 0, by the former report reader
     - not routed
     - 5,692 um2
   * - release-1.3
     - band slice, trial 2 on fe98b4e: minimum input budgets from the flat
       arrivals, uncommitted
     - final, GDS, views, sign-off slack (passed)
     - +4.4 ps at global route
     - 0 ps
     - +5.7 ps at global route
     - 0, by the former report reader
     - 0
     - 3,622 um2
   * - release-1.3
     - adaptation, trial 2, as the slice
     - final, GDS, views, sign-off slack (hold -4.6 ps)
     - +6.9 ps at global route
     - 0 ps
     - +8.7 ps at global route
     - 0, by the former report reader
     - 0
     - 5,751 um2
   * - release-1.3
     - top on trial 2's partitions, in trial 2's working tree
     - global route
     - +28.2 ps at global route
     - 0 ps
     - not recorded
     - 0, by the former report reader
     - not routed
     - not recorded
   * - release-1.3
     - band slice, trial 3 on fe98b4e: port buffers held at placement,
       uncommitted
     - final, GDS, views, sign-off slack (passed)
     - +0.1 ps at global route
     - 0 ps
     - +6.0 ps at global route
     - 0, by the former report reader
     - 0
     - 3,639 um2
   * - release-1.3
     - adaptation, trial 3, as the slice, ``scan_in`` budget at 600 ps
     - final, GDS, views, sign-off slack (passed)
     - +12.8 ps at global route
     - 0 ps
     - +10.0 ps at global route
     - 0, by the former report reader
     - 0
     - 5,676 um2
   * - release-1.3
     - top on trial 3's partitions, in trial 3's working tree (port buffers
       held at placement)
     - final, GDS, views, budget report (failed: adaptation sinks at 156.7 to
       180.1 ps)
     - +33.4 ps at global route
     - 0 ps
     - +6.9 ps at global route
     - 0, by the former report reader
     - 0
     - 1,026 um2
   * - release-1.3
     - band slice, trial 4 on 638c6b9: trees balanced behind the top's tap
       cell, flow hold 10 ps above the input budgets, uncommitted
     - final, GDS, views, sign-off (failed: slack, goals, record)
     - +6.4 ps at global route
     - 0 ps
     - +10.0 ps at global route
     - 0, by the former report reader
     - 0
     - 3,626 um2
   * - release-1.3
     - adaptation, trial 4, as the slice
     - final, GDS, views, sign-off (failed: slack, record)
     - +14.9 ps at global route
     - 0 ps
     - +10.0 ps at global route
     - 0, by the former report reader
     - 0
     - 5,674 um2
   * - release-1.3
     - top on trial 4's partitions, in trial 4's working tree
     - final, GDS, views, budget report (failed: 64 adaptation sinks up to
       211.3 ps)
     - +28.5 ps at global route
     - 0 ps
     - +7.7 ps at global route
     - 0, by the former report reader
     - 0
     - 1,025 um2
   * - release-1.3
     - band slice, run A on fe98b4e with trial 1's changes, no reserve, route
       gate hold floor lowered on the command line
     - detailed route, no routed ECO
     - +0.6 ps at global route
     - 0 ps
     - -23.0 ps at global route
     - 0, by the former report reader
     - 0
     - not recorded
   * - release-1.3
     - adaptation, run A, as the slice
     - detailed route, no routed ECO
     - not recorded
     - not recorded
     - not recorded
     - 0, by the former report reader
     - 0
     - not recorded
   * - release-1.3
     - top, run A on fe98b4e with trial 1's changes, no reserve, route gate as
       set
     - detailed route
     - not recorded
     - not recorded
     - not recorded
     - 0
     - 0
     - not recorded
   * - release-1.3
     - band slice, run B on fe98b4e with trial 1's changes and the derived
       reserves, gcell overflow count and route gate, uncommitted, route gate
       hold floor lowered on the command line
     - routed ECO
     - 0.0 ps at global route
     - 0 ps
     - -22.1 ps at global route
     - 0
     - 0
     - not recorded
   * - release-1.3
     - adaptation, run B, as the slice
     - routed ECO
     - not recorded
     - not recorded
     - not recorded
     - 0
     - 0
     - not recorded
   * - release-1.3
     - top, run B, in run B's working tree, route gate as set
     - detailed route
     - not recorded
     - not recorded
     - not recorded
     - 0
     - 0
     - not recorded
   * - release-1.3
     - band slice, trial 5 on 638c6b9: derived reserves, overflow counted from
       the gcell usage, port buffers held after the tree, the router's power
       recovery at global route, uncommitted
     - global route, stopped by the power recovery
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not routed
     - not recorded
   * - release-1.3
     - adaptation, trial 5, as the slice without the power recovery, clock root
       trimmed
     - final, GDS, views
     - +12.3 ps at global route
     - 0 ps
     - +10.0 ps at global route
     - 0
     - 0
     - 5,753 um2
   * - release-1.3
     - band slice, trial 6: ``scan_in`` setup false in the functional mode,
       ``scan_en`` from the shift cycle, no power recovery
     - final, GDS, views, sign-off (failed: goals, record)
     - +8.8 ps at global route
     - 0 ps
     - +9.2 ps at global route
     - 0
     - 0
     - 3,613 um2
   * - release-1.3
     - adaptation, trial 6, as the slice
     - final, GDS, views, sign-off (failed: sdc, record)
     - +26.4 ps at global route
     - 0 ps
     - +10.0 ps at global route
     - 0
     - 0
     - 5,693 um2
   * - release-1.3
     - top on trial 6's partitions, in trial 6's working tree
     - final, GDS, views, budget report (failed: an SRAM pin at 167.2 ps, two
       ``scan_in`` hops over 700 ps)
     - +33.1 ps at global route
     - 0 ps
     - +4.5 ps at global route
     - 0
     - 0
     - 1,055 um2
   * - release-1.3
     - band slice, trial 7: the router's power recovery after global route,
       which changed no cell (taken back)
     - final, GDS, views
     - +8.8 ps at global route
     - 0 ps
     - +9.2 ps at global route
     - 0
     - 0
     - 3,613 um2
   * - release-1.3
     - band slice, trial 8: RVT clock buffers (taken back)
     - final, GDS, views, sign-off power (20.41 mW)
     - +0.1 ps at global route
     - 0 ps
     - +4.7 ps at global route
     - 0
     - 0
     - 3,666 um2
   * - release-1.3
     - adaptation, trial 8: SRAM taps in the flavour nearest the mean latency
     - final, GDS, views
     - +12.3 ps at global route
     - 0 ps
     - +10.0 ps at global route
     - 0
     - 0
     - 5,724 um2
   * - release-1.3
     - band slice, trial 9: SLVT clock buffers again, synthesized anew
     - final, GDS, views
     - +9.4 ps at global route
     - 0 ps
     - +9.3 ps at global route
     - 0
     - 0
     - 3,608 um2
   * - release-1.3
     - band slice, trial 10: flavours by slack in the routed ECO
     - final, GDS, views, sign-off power (19.83 mW)
     - +9.4 ps at global route
     - 0 ps
     - +9.3 ps at global route
     - 0
     - 0
     - 3,608 um2
   * - release-1.3
     - top on trial 10's slice and trial 8's adaptation partition (its routed
       ECO run again), in trial 10's working tree with ``scan_in`` bounded at
       every partition
     - final, GDS, views, budget report (passed)
     - +38.1 ps at global route
     - 0 ps
     - +5.7 ps at global route
     - 0
     - 0
     - 1,053 um2
   * - release-1.3
     - band slice, trial 11 on 3150da0: trial 10's route, the routed ECO run
       again and reading its constraints again on the extraction, uncommitted
       (then 646b5bb); the release layout
     - final, GDS, views, sign-off
     - +15.6 ps
     - 0 ps
     - +8.5 ps
     - 0
     - 0
     - 3,607 um2
   * - release-1.3
     - adaptation, trial 11, as the slice, on trial 8's route; the release
       layout
     - final, GDS, views, sign-off
     - +17.9 ps
     - 0 ps
     - +10.2 ps
     - 0
     - 0
     - 5,768 um2
   * - release-1.3
     - top on trial 11's partitions, in trial 11's working tree; the release
       layout
     - final, GDS, sign-off
     - +43.1 ps
     - 0 ps
     - +8.0 ps
     - 0
     - 0
     - 1,055 um2
   * - release-1.4
     - band slice, first build: spares, 12 ps kept cell by cell (6a91804 with the flow of 42f81bc and 7db9cb2 uncommitted)
     - final
     - +11.1 ps
     - 0 ps
     - +9.8 ps
     - 0
     - not recorded
     - 3,656 um2
   * - release-1.4
     - band slice, swaps undone on the worst path (same tree)
     - final
     - +12.0 ps
     - 0 ps
     - +9.6 ps
     - 0
     - not recorded
     - 3,648 um2
   * - release-1.4
     - adaptation, first build (aim 15 ps, bins of ten cells)
     - final
     - +27.4 ps
     - 0 ps
     - +10.2 ps
     - 0
     - not recorded
     - 5,818 um2
   * - release-1.4
     - top, first build
     - detailed placement: revision pair apart
     - not routed
     - not routed
     - not routed
     - not routed
     - not routed
     - not recorded
   * - release-1.4
     - top, first build with the pair placed; its flat means gave the second latency gap
     - final
     - +45.5 ps
     - 0 ps
     - +7.0 ps
     - 0
     - not recorded
     - 1,172 um2
   * - release-1.4
     - band slice, kept slack 8, 12 and 16 ps on one layout (sensitivity, power note)
     - final, sign-off power and slack
     - +8.0, +12.0, +16.0 ps
     - 0 ps
     - +9.6 ps
     - 0
     - not recorded
     - not recorded
   * - release-1.4
     - band slice, second build (aim 10 ps), the release layout
     - final, sign-off
     - +12.0 ps
     - 0 ps
     - +9.6 ps
     - 0
     - 0
     - 3,648 um2
   * - release-1.4
     - adaptation, second build (aim 16 ps, every bin with logic, M4 and M5 reserves 12 and 9%), the release layout
     - final, sign-off
     - +19.5 ps
     - 0 ps
     - +8.7 ps
     - 0
     - 0
     - 5,793 um2
   * - release-1.4
     - top, second build (spares after the port buffers), the release layout
     - final, sign-off
     - +39.6 ps
     - 0 ps
     - +6.4 ps
     - 0
     - 0
     - 1,173 um2
   * - release-1.4.1
     - ECO, enable gated at the flag's QN, routed in the full database
     - ECO route
     - -259.5 ps
     - -1,763.8 ps
     - +5.7 ps
     - not counted
     - 0
     - 1,173 um2
   * - release-1.4.1
     - ECO, same gates, held nets as special wiring
     - ECO route
     - -259.5 ps
     - not recorded
     - +5.7 ps
     - not counted
     - 0
     - 1,173 um2
   * - release-1.4.1
     - ECO, flag's D gated, clock spacing as blockages, the release layout
     - final, sign-off
     - +15.4 ps
     - 0 ps
     - +5.5 ps
     - not counted
     - 0
     - 1,173 um2
   * - release-1.5
     - slot, layout 1 (clock gap 0), working tree before 8a35ece
     - final
     - +6.4 ps
     - 0 ps
     - +3.6 ps
     - 0
     - 0
     - 1,157 um2
   * - release-1.5
     - slot, layout 2 (clock gap 12 ps), 8a35ece
     - final, sign-off
     - +8.4 ps
     - 0 ps
     - +6.7 ps
     - 0
     - 0
     - 1,156 um2
   * - release-1.5
     - slot, layout 3 (clock estimate on M7), working tree of 8a35ece
     - final
     - +6.4 ps
     - 0 ps
     - +3.6 ps
     - 0
     - 0
     - 1,157 um2
   * - release-1.5
     - slot, layout 4 (band and register inputs of the slices timed against their budgets), 8e41aa8
     - final, sign-off
     - +23.3 ps
     - 0 ps
     - -1.0 ps (the flow's band input bound)
     - 0
     - 0
     - 1,148 um2

Area is the standard-cell area without fill, taps and the deskew line. DRC
is the router's count of violations after detailed routing.

The release 1.4 rows ran in the working tree of 6a91804 before the flow
changes were committed (42f81bc to 7db9cb2), and the second builds are the
layouts of f4facae byte for byte (``eco/release_1.4.sha256``). Their setup
and hold are the flow's own after the routed ECO; sign-off's are in the
release 1.4 record. The ECO rows ran on the second build's top; the ECO
routes changed nets only, so it writes no overflow figure of its own.

The release 1.3 rows are in the order of the runs. Trials 1 to 10 ran in the
working tree before the speed grade was committed as fcdac6f: trials 1 to 3
on fe98b4e and trials 4 to 10 on 638c6b9, which changes documents only. Each
trial kept the changes of the one before it unless a row says they were
taken back, and its row names what it added. Trial 11 ran both partitions'
routed ECO again on 3150da0 with the change that was committed next as
646b5bb. Its layouts and the top built on them are those of 7dd0e72, byte for
byte.

Every trial wrote into the same build folder, so each one overwrote the
final timing reports of the one before. The trials' logs are kept, and they
hold the route gate's reading at global route, which the setup and hold
columns give for every trial short of the release. Area comes from the final
report in the same log. No report is kept of the routed trial figures in the
release 1.3 record. Trial 5's slice stopped in global routing, because the
stock power recovery there needs a named corner (tools/README.rst). Trial 9
repaired other cells than trial 6 after the same tree, and its log does not
name the setting behind that.

Runs A and B measured the local wiring behind the routing reserves
(Lockhart-NLC floorplan, Global routing). They ran in a clone of fe98b4e with
trial 1's uncommitted constraints, and run B also had the reserves, the
overflow count and the route gate that later entered fcdac6f. Their
partitions' global routes missed hold at FF by 19 to 33 ps, so they reached
detailed routing only because ``ROUTE_GATE_HOLD_PS`` was lowered to 25 or 40
on the make command line. The tops passed the gate as set. Run A's partitions
repeat trial 1's global routes (the same first-route overflow and wire
length), whose overflow the former report reader counted, and its detailed
routes ran without the routed ECO. Their build was not kept, so most of their
figures are not recorded. The reserves were measured again on the release
layouts, which passed the gate as set.
