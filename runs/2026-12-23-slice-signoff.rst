Band slice sign-off
===================

The routed band slice (commit d41dc14, with the constant-output allowance
below) was signed off in one full run of the sign-off command at 6 threads.
It ended SIGNOFF PASS, with 28 checks passed and frozen, antenna, rebuilt,
levels, goals and faults not applicable. The run took 8 min 19 s and peaked
at 4.6 GB.

The only miss of the run before it was ``structure:constant_output`` on
``basis_out_data[15]`` and ``[31]``. These are the sign bits of the two
squares, which the interface (Terms) makes never negative, so synthesis ties
them low. They are now listed under ``[[allow]]`` with that reason, and the
pending row is gone.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - synthesized cells
     - 23,078
   * - die, core
     - 7,700.8 um2, 7,567.2 um2
   * - cell area
     - 3,609.4 um2
   * - setup slack (worst mode and corner)
     - +4.1 ps
   * - hold slack (worst mode and corner)
     - +7.6 ps
   * - power on the workload
     - 19.2 mW
   * - wire length
     - 131,260 um

Notes that the run printed and that bound these figures:

- paths through the deskew line rest on its typical-only timing view, so
  they are estimates;
- power and IR drop take the deskew line at 2 mW from the specification,
  since its Liberty gives no power;
- ``rtl`` proved 6,711 of 7,747 compare points and took the other 1,036
  (the fold filter's partial products) on 20,000 random cycles;
- DRC ran on 36 of the die's 84 windows, and 14,469 markers fall in 11
  rules that stock blocks break too.

The run's verdict lines are in ``runs/excerpts/band_slice-signoff.txt`` as
committed with 799ba9f. Later releases wrote that file again, and it is gone
from release 1.4 on.
