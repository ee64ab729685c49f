Top sign-off
============

The routed top was signed off in full three times at 6 threads, each run
about 24 to 33 minutes at about 7 GB.

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Verdict
     - Failed checks
   * - first
     - first routed top, bumps on the strap crossings
     - FAIL, 23 passed
     - crossings, ir (4.61%), drc and lvs (slice via cells renamed in the
       merge), electrical (port buffers), levels, record
   * - second, recording figures
     - crossings listed, partition GDS merged with renamed vias
     - FAIL, 26 passed
     - ir (3.24% on VDD), electrical (133 ports without a buffer), levels
       (the adaptation partition's GDS newer than its run)
   * - third
     - denser M7, M8 and M9 over the partitions, band-input buffers in a
       west column of rows, both partitions signed off again in their own
       folders
     - FAIL, 29 passed
     - record only

The third run's ``record`` failure is the figures that the grid and port
buffer change moved, against those the second run recorded::

    fail power_mw: 158.22, recorded as 81.117 (within 1.62)
    fail setup_slack_ns: 0.033897, recorded as 0.060734 (within 0.02)
    fail wire_length_um: 89756, recorded as 92388 (within 1.85e+03)

The power doubled because sign-off now draws the adaptation partition's own
77.1 mW at the top, where the second run had it at 0 mW. The setup slack
fell with the band-input buffers (worst end ``band_in_data[126]`` into
slice 3), and the wire length with the shorter inner strip. A fourth run,
recording these figures, was started on the same layout, and its outcome was
lost with the machine.

Sign-off on the settle RTL
--------------------------

After the commit settle, the ECO's setup margin and the adaptation
partition's new tree, every level was built again from a clean build folder
and signed off in order: the band slice (SIGNOFF PASS, 28 checks), the
adaptation partition with ``--record`` (SIGNOFF PASS, 27 checks, ``record``
not applicable) and then the top with ``--record``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Third run
     - Run on the settle RTL
   * - verdict
     - FAIL (record), 29 passed
     - PASS, 29 passed, ``record`` not applicable
   * - setup at SS
     - +33.9 ps
     - +33.8 ps (``band_in_data[126]`` into slice 3)
   * - hold at FF
     - +1.9 ps
     - +10.2 ps (fold estimate register into ``corr_out_data[96]``)
   * - static drop, VDD and VSS
     - 1.81%, 1.71%
     - 1.81%, 1.70%
   * - power
     - 158.22 mW
     - 158.11 mW
   * - wire length
     - 89,756 um
     - 90,795 um
   * - run time at 6 threads
     - about 24 minutes
     - 55 minutes, of which drc 52 beside other runs

A run without ``--record`` followed on the same layouts and gave SIGNOFF
PASS with 30 checks, ``record`` among them (17 of 17 figures within their
bounds). Its verdict lines are in ``runs/excerpts/lockhart_nlc-signoff.txt``
as committed with 9b957b8. Later releases wrote that file again, and it is
gone from release 1.4 on.
