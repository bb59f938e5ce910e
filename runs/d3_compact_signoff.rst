D3: first sign-off of both compact forms
========================================

Run D3 is the floorplan of record D2 with the spare tiles read as real
numbers: 43 spare groups (602 cells, 0.97% of the placed cells), every tile
served, and the floorplan, scan and spare check passing on the compact and the
pin and limit check on the east form (382 of 63,399 cells changed, 0.60%).
The sign-off command then ran on both forms.

Both ended ``SIGNOFF FAIL`` on one check besides the record (the figures file
had no row for the new levels, which the release run writes). The other 28
checks of the compact and 29 of the east form passed: timing in both modes at
every corner, DRC, LVS, antenna, IR drop, equivalence, the bench on the RTL and
both netlists, coverage and mutants.

::

    FAIL  electrical   9 of 19 items passed, 700 s
          fail slew/func/ss_100C_1v60: 56 pins over; worst rebuffer1534/A 1.093 ns (at most 0.5), smp_q[4] 1.092 ns (at most 0.5)
          fail capacitance/func/ss_100C_1v60: 127 pins over; worst u_sb2.u_macro/dout1[2] 98.58 fF (at most 27.56), u_sb3.u_macro/dout1[2] 98.25 fF (at most 27.56)

The 127 pins are the read data outputs (dout1) of the four sample-buffer
macros, and the 56 are the 23 sample inputs, the first buffers behind them
and five scan-enable pins at 0.519 ns. Both come from the gaps without rows:
nothing can stand between a macro's pin, or a sample pin at the west edge, and
the column's mouth, up to 700 um away, while dout1 may drive at most 27.56 fF
(about 150 um of wire). The plan's fix for the column (review row R37) had
missed the limit, and review row R40 records it. The fix in record D4 gives
those nets rows for their buffers.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, run D3)
     - ``prx_compact``
     - ``prx_compact_east``
   * - setup, hold
     - +0.384 ns, +0.069 ns
     - +0.384 ns, +0.069 ns
   * - DRC, LVS
     - 0, pass
     - 0, pass
   * - power, IR drop
     - 137.1 mW, 0.084%
     - 137.1 mW, 0.084%
   * - changed-cell share
     - n/a
     - 0.0069
