R3: release 1.1, spares, decaps and SRAM corners
================================================

Release 1.1 adds spare cells and decaps to the base, derates the SRAM macros
to the corners from the kit's data, and sets the hold repair margin from a
measurement (record H1). The payload-east revision is rebuilt by its own
script on the new base. Run R3 is ``make signoff`` on a clean clone of commit
9898557, with the build folder empty. It synthesized the RTL, built both
revisions and their views, ran the project's own checks on both, the
sign-off command on each side by side with ``--record``, and the SRAM path
check on sign-off's extraction of both. The target ended with exit 0 in 75
minutes.

::

    SIGNOFF OPEN prx (not signed off): 27 passed; open: sdc; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN prx_eco (not signed off): 28 passed; open: sdc; not applicable: lock, rebuilt, levels, faults, record

Both revisions are open on one item, which the command cannot judge. The
macros' hold constraints are negative (-0.056 ns in both views), and the
timer scales a hold check by the early derate, so the specification's 0.63
makes each hold check into a macro 21 ps stricter. The sign-off command reads
any early check derate under 1 as easing the check, whatever the constraint's
sign::

    fail derate/func: sky130_sram_2kbyte_1rw1r_32x512_8 -early -cell_check, sky130_sram_1kbyte_1rw1r_32x256_8 -early -cell_check: the derate helps, by 37%

The item stays in ``signoff/pending`` with a ``tool:`` reason, for both
revisions and for CI's early run. The SRAM path check stands in: it times the
worst read and input path of every macro at ss and ff on sign-off's own SPEF,
with the derate in place, and fails on a negative slack. It passed on both
revisions. Taking the early check derate to 1 would have passed the command,
but with a hold check 21 ps kinder than the specification asks, so it was not
done. Release 1.1 is therefore not signed off.

The layouts that R3 built are byte for byte the DEFs of a trial build from the
same scripts, on which the same two sign-off runs had been made first with the
same verdicts and figures. ``runs/signoff.csv`` is the file that R3 wrote. The
views' ss and ff SPEF files equal sign-off's but for the date line. The clone
stood where no locked files were beside it, so the lock check was not
applicable, and ``signoff lock`` in the working checkout passes.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``prx`` R2
     - ``prx`` R3
     - ``prx_eco`` R2
     - ``prx_eco`` R3
   * - synthesized cells
     - 44,401
     - 44,489
     - same netlist
     - same netlist
   * - setup slack, both modes, three corners
     - +0.410 ns
     - +0.755 ns
     - +0.409 ns
     - +0.755 ns
   * - hold slack
     - +0.039 ns
     - +0.073 ns
     - +0.039 ns
     - +0.073 ns
   * - core_clk insertion at ss, latest and mean (own check)
     - 3.202 ns, 3.052 ns
     - 3.329 ns, 3.133 ns
     - 3.202 ns, 3.053 ns
     - 3.329 ns, 3.133 ns
   * - core_clk skew at ss (own check)
     - 0.318 ns
     - 0.398 ns
     - 0.318 ns
     - 0.398 ns
   * - worst payload output slack at ss
     - +4.826 ns
     - +4.797 ns
     - +1.810 ns
     - +1.336 ns
   * - DRC violations, LVS
     - 0, pass
     - 0, pass
     - 0, pass
     - 0, pass
   * - power at tt, static IR drop
     - 131.9 mW, 0.085%
     - 131.9 mW, 0.085%
     - 131.9 mW, 0.085%
     - 131.9 mW, 0.085%
   * - placed cells (sign-off's count), cell area
     - 63,265, 664,524 um2
     - 64,289, 678,555 um2
     - 63,411, 666,223 um2
     - 64,475, 680,760 um2
   * - spare cells, decaps
     - none
     - 644, 176,155 (6.9 nF)
     - none
     - the base's, unchanged
   * - cells changed by the revision (own count, spares left out)
     - n/a
     - n/a
     - 325 of 63,265 (0.51%)
     - 438 of 63,645 (0.69%)
   * - sign-off's changed-cell share
     - n/a
     - n/a
     - 0.0058
     - 0.0080
   * - mutants caught, line and branch coverage
     - 26 of 30, 98.3%, 96.9%
     - the same
     - the same
     - the same

Sign-off counts 201 cells added, 17 removed, 123 resized and 173 moved in the
revision. The placed-cell count and cell area include the spares and not the
decaps, taps or fill.

The netlist was synthesized again, because the synthesis script reads the
functional SDC and the macros' derate changed. Its function is proved against
the frozen RTL by equiv and rtl on both revisions. The rtl check rests 789 of
30,731 compare points on 20,000 random cycles (808 in R2).

Setup slack rose from +0.410 to +0.755 ns. R2's worst path, the equalizer's
weighted product, has +0.804 ns in R3, and the estimator's and the SISO's
arithmetic now lead the list (below). Run H1, on R2's netlist and placement
with the new hold margin, had given +0.377 ns, so the gain comes with the new
netlist and its placement. Its cause was not traced further.

SRAM paths before and after
---------------------------

The worst read path (launched at the macro through ``dout``) and the worst
input path (ending at ``csb``, ``web``, ``addr``, ``din`` or ``wmask``) of
every macro, setup at ss and hold at ff, each on sign-off's SPEF of that
corner and with the revision's functional SDC. The R2 columns are run R2's
layouts with release 1.0's constraints (10% derate) and the R3 columns run
R3's with the corner derate. The scripts reproduce sign-off's slacks on R2 to
within 0.1 ps on every figure that the command reports.

.. include:: r3_sram_paths.inc

The worst read setup falls from +3.527 ns (``u_sb2``) to +2.817 ns
(``u_sb1``), most of it the macro's clock-to-output delay, now scaled by 2.03
where it was scaled by 1.10. The worst input hold at ff is +0.153 ns, on
``u_llr_sys.u_macro/din0[17]``. No macro path is near failing.

Spares and decaps
-----------------

The placement check found 46 groups (18 on the control registers and 28 in
regions) with 644 cells, 1.01% of the 63,637 cells placed at that stage, none
in the band, keep-out or over a macro, every input tied, the spare flops off
the clock tree and not dont_touch, and the farthest control register
(``u_sequencer.f1[0]``) 121.2 um from a group. The clock check counts 9,844
sinks on core_clk and 156 on pclk, as in release 1.0, and the chains keep
their lengths. All 644 spares are in the final layout, and the revision's
check found each one unchanged.

The route stage placed 176,155 decaps (6,900 pF over 2.092 mm2) and reported
no decap abutting any of the 336 and2_0 and conb_1 cells and none in the band,
the keep-out or a payload cell's halo. The report lists both neighbours of
each of those cells with the gap in sites, for example::

    _038130_   sky130_fd_sc_hd__and2_0   sky130_fd_sc_hd__nor2_2     1   sky130_fd_sc_hd__decap_4    1
    _038330_   sky130_fd_sc_hd__and2_0   sky130_fd_sc_hd__decap_12   1   sky130_fd_sc_hd__decap_12   1
    ...
    padded cells (and2_0, conb_1): 336
    payload cells with a halo of 8 sites: 333
    decap sides abutting a padded cell: 0
    decaps in the east band, the keep-out or a halo: 0

DRC has no marker in either revision.

Worst paths
-----------

The five worst setup and hold endpoints of each mode over the three corners,
from the sign-off command's timing tables of the base. The revision's are in
``runs/r3_prx_eco_paths.inc``.

.. include:: r3_prx_paths.inc

In the functional mode the setup list is led by the estimator's cross product
(``gain_i`` to ``cross_low_i``) and the SISO's parity sums, each one cycle of
arithmetic at ss. The worst hold endpoints are scan data inputs in the SISO's
alpha rows, where one row's Q feeds the next flop's SCD at +0.081 ns in both
modes. The hold figure of the table above, +0.073 ns, is not a hold check but
the shift mode's removal check from ``presetn`` to the reset of
``u_apb_regs.apb_prdata[18]`` at ff. The soft mapper's delay line, the worst
hold path of R2 at +0.039 ns, is no longer among the five worst.

Known weaknesses
----------------

* Release 1.1 is open on the macros' early check derate, which the sign-off
  command cannot judge. The project's SRAM path check stands in, with a
  margin of +0.153 ns.
* The macro derates rest on an older macro's views and on the standard cells'
  ratios, not on a characterization of the macros in use.
* Clock insertion at ss rose from 3.202 to 3.329 ns (limit 3.5 ns) and the
  skew from 0.318 to 0.398 ns. The tree builder reacts to small placement
  changes, and the spares and new netlist were enough to deepen it.
* The decaps fill almost all the free row area outside the band, so a later
  change outside the band and away from the payload cells finds room only in
  the two-site reserve beside each cell, in the 0.126 mm2 left free and in the
  spare groups.
* The droop bound of 7.4% is a first-order bound from the decaps alone, not an
  analysis of the grid's dynamic drop.
* The weaknesses of record R1 on the frozen table, the flow's wire estimate,
  the mutant margin and the static drop's supply model still stand.
