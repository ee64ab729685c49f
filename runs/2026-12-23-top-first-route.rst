First routed top
================

The placed top (+74.3 ps setup at SS on the placed partitions' views) was
taken through its own clock trunk, routing, the ECO and the final report,
first on the routed slice's views and the placed adaptation partition's,
then on both partitions' routed views. Five findings decided the flow. Every
stage ran at 6 threads, and the top takes under a minute from import to the
final report.

Hold buffers against a placed view
----------------------------------

The first tree met its latencies at SS, but the tree's hold repair stopped
at its buffer limit with hold still missing at FF::

    [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after inserting 1366 buffers
    hold_wns_fast_ps -42.2
    hold_buffers 1366 area_um2 117.6 share_pct 14.73

Of the 1,366 buffers, 360 stood in front of ``u_adapt/resid_in_data``. The
placed partition's view had an ideal clock with the 190 ps of SS at both
corners, where the tree takes about 125 ps at FF, so the view asked 65 ps
too much hold at FF. The partition's routed views appeared the same hour,
and the views target now takes them as soon as they exist. A placed view now
carries 190 ps at SS and 115 ps at FF. On the routed views the tree's repair
needed 568 buffers.

Trunk nets on the signal estimate
---------------------------------

The trunk padded to 290 ps on estimates came out 6 to 35 ps early after
extraction, the more so the further north, and the top's registers 27 ps
early on the mean, with the window's lower edge missed::

    clock_node3770/Y             est 252.1 spef 217.8
    clock_tap_u_slice3758/Y      est 287.1 spef 252.2
    clock_tap_link_east769/Y     est 451.5 spef 396.4

The nets that the hook makes with ``insert_buffer`` are signal nets, so the
placement estimate took the platform's signal wire figure for them, against
M7 and M6 in the routed trunk. Marked as clock nets, the same database read
within 3 to 11 ps of extraction, and the padding now aims 5 ps high.

Hold padding at global route
----------------------------

With the tree's margin of 10 ps, then 5 ps and then 0 ps, the repair at
global route added about 470 hold buffers each time, to ends that already
met hold by 4 to 6 ps, which took the top over the project's 8% share::

    [INFO RSZ-9495] 338 endpoints meet hold too narrowly for coupling and variation.
    hold_buffers 903 area_um2 79.7 share_pct 9.66

The place-and-route tool pads such ends at any margin of 0 or more. Global
route now repairs hold only where it fails (a margin of -0.1 ps), and the
ECO takes the ends that read under 3 ps after extraction.

Notch pins against the notch obstruction
----------------------------------------

The first detailed route ended with 590 violations, two at every pin on the
notch's edges::

    Violations left: 163 Lef58SpacingEndOfLine on M5, 163 Short on M5,
      132 Lef58SpacingEndOfLine on M4, 132 Short on M4.

The pins end on the notch's line, where the obstruction of every layer
began. Each layer's obstruction now stands 0.1 um back from the edge that its
own wires end against, and the next route ended with no violation.

Thin hold after extraction
--------------------------

With the padding left out at global route, hold at FF read +0.6 ps after
extraction, less than the 2 ps by which sign-off's extraction differed from
the flow's on the slice. The ECO now pads ends under 3 ps, which added 279 hold buffers
and routed their nets again with no violation.

Sign-off of the first final top
-------------------------------

The first full sign-off (33 minutes at six jobs, 7.1 GB at its peak) passed
slack, clocks, routing, power and the function checks, and failed five
checks that the layout could mend:

.. code-block:: text

    fail port_buffers: 231 ports meet logic with no buffer or pad between
    fail drop/VDD: 4.6124 % (at most 2), 32.3 mV at u_slice0 (66.798, 29.271)
    fail gds/cells: band_slice is not drawn as in its library
    fail rule/M6.AUX.3: 16 of 'M6 may not bend' at (2.06, 227.99) in lockhart_nlc
    fail unlisted/func: 9 crossings with no [[crossing]] entry

- Port buffers: every port but ``clk`` and the band inputs now gets a buffer
  at its pin after global placement, 215 in all. The buffers at
  ``resid_in`` also give most of its hold delay, and the hold buffers fell
  from 710 to 370.
- Drop: the drop at slice 0 is its whole 19.2 mW drawn at one node. The
  bumps stood 7.5 um short of their rail's M8 straps, and each bump's
  5.5 mA ran that far along the M9 strap, about 10 mV. The bumps now stand
  on the crossings of each rail's own M8 and M9 straps.
- GDS: the merge joins cells by name, and the top's grid and the slice both
  have via cells called ``VIA_VIA56_3_2_66_58``, with other shapes. The
  union drew the slice's M6 vias larger, and the M6 bends lie on those
  vias in slice 3. Each
  partition's GDS is now merged from a copy with its via cells renamed.
- Crossings: ``rst_n`` into the reset synchronizer, and the squares' sign
  bits of the four slices, which the slice ties low and whose view has no
  arc, are now listed.

The second full sign-off (32 minutes, 7.0 GB) passed lvs, drc (on 180 of
896 windows), crossings and 23 other checks, and read +60.7 ps of setup at
SS and +7.2 ps of hold at FF, 477.3 ps of mean clock arrival at SS and
15.4 ps of skew over the top's own registers. Three checks still fail, and
stand in the pending list:

.. code-block:: text

    fail port_buffers: 133 ports meet logic with no buffer or pad between
    fail drop/VDD: 3.2393 % (at most 2), 22.7 mV at u_slice0 (66.798, 29.271)
    fail drop/VSS: 2.0114 % (at most 2), 14.1 mV at u_slice1 (66.798, 91.479)
    fail adaptation: no run of its own has judged this GDS

The 133 ports are the band inputs and ``rst_n``, whose port buffer a later
repair took out. Moving the bumps took the drop from 4.6% to 3.2% on VDD and
to 2.0% on VSS. The rest sits at the slices' centres, where sign-off draws
each slice's 19.2 mW at one node; the top's own cells drop 4.9 mV at most.
The adaptation partition's GDS was written again after its last full run.

.. list-table::
   :header-rows: 1

   * - Run
     - Partition pins at SS
     - Top registers at SS
     - Setup WNS at SS
     - Hold WNS at FF
     - Hold buffers
   * - placed adaptation view (at the tree)
     - 287.8 to 291.4 ps
     - 474.3 to 524.8 ps
     - +46.7 ps
     - -42.2 ps
     - 1,366 (14.7%)
   * - routed views, gates on their own tap (at the tree)
     - 287.6 to 293.8 ps
     - 466.1 to 496.9 ps
     - +34.6 ps
     - +10.0 ps
     - 604 (6.6%)
   * - the same, routed
     - 252.3 to 286.0 ps
     - 424.9 to 478.0 ps
     - +51.4 ps
     - +12.4 ps
     - 898 (9.0%)
   * - trunk as clock nets, hold margin 5 ps, routed
     - 284.5 to 291.9 ps
     - 470.2 to 484.4 ps
     - +58.9 ps
     - +9.2 ps
     - 900 (9.7%)
   * - hold repaired only where it fails at global route
     - 284.1 to 292.0 ps
     - 469.7 to 485.3 ps
     - +59.0 ps
     - +0.8 ps
     - 436 (4.9%)
   * - with the ECO under 3 ps
     - 284.0 to 291.5 ps
     - 466.1 to 484.7 ps
     - +58.0 ps
     - +11.1 ps
     - 710 (7.5%)
   * - port buffers, bumps on the crossings (final)
     - 284.2 to 292.1 ps
     - 468.6 to 486.1 ps
     - +59.0 ps
     - +6.8 ps
     - 370 (4.0%)

Latencies, setup and hold of the routed rows are on the flow's own
extraction. The last two rows also have the adaptation partition's later
views.

Not yet checked
---------------

The figures check fails the inner strip as a channel (23 um between the
adaptation partition and the slices, against its 12 um limit). The strip is
the floorplan's own, placed at 19 um with its row halos, and holds the top's
logic and the trunk.
