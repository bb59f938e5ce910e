R4: release 1.1 signed off, the macros' hold side as a margin
===============================================================

Release 1.1 was open after run R3 on one item of sign-off's sdc check: the
early check derate of 0.63 on the SRAM macros, which the command reads as
easing their hold checks although their hold constraints are negative
(record R3). Commit 9951407 writes the same pessimism in another form. The
early ``-cell_check`` derate on the two macro cells is removed in both modes
and both revisions, and the macros' clock pins carry a hold uncertainty of
0.106 ns in its place (specification, section SRAM corners, Hold margin). The
late derates and the early delay derate stay. Nothing else in release 1.1
changed: RTL, floorplan, scripts, spares, decaps and the revision's script are
those of R3.

Run R4 is ``make signoff`` on a clean clone of commit 181067d, with the build
folder empty and the locked limits beside the clone, so that the lock check
ran. It synthesized the RTL, built both revisions and their views, ran the
project's own checks on both, and ran the sign-off command on each side by
side with ``--record``. The target ended with exit 0 in 90 minutes.

::

    SIGNOFF PASS prx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS prx_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Both revisions are signed off, and ``signoff/pending`` is empty. Every one of
the project's own checks passed on both: the clock check, the floorplan, scan
and spare checks, the revision's limits and frozen-facts check, the four-state
reset simulation, the scan chain trace and the scan shift through all eight
chains. ``runs/signoff.csv`` is the file that R4 wrote.

The form tried first
--------------------

Before R4, the old and the new form were each put to sign-off's sdc and
timing groups (``signoff run --only sdc,timing``, each with its own output
folder) on a rebuild of R3's layouts from commit 9898557. The rebuild
reproduced R3: the same setup (+0.75502 ns) and hold (+0.073426 ns) figures,
and the same worst macro paths and payload output slacks as record R3.

* With R3's SDC, signoff 1.6d still refuses the early check derate, in the
  words R3 recorded::

      fail derate/func: sky130_sram_2kbyte_1rw1r_32x512_8 -early -cell_check, sky130_sram_1kbyte_1rw1r_32x256_8 -early -cell_check: the derate helps, by 37%

* With the margin SDC of commit 9951407, on the same layouts, sdc passed 21 of
  21 items for each revision, and parasitics, electrical, slack, corners,
  clocks, constrained and exceptions passed, with the same setup and hold
  figures as before, since the worst hold endpoint lies away from the macros.

The command reads the new form correctly, so the item was removed from
``signoff/pending`` and R4 was run.

The margin, read in a report
----------------------------

The worst hold check into a macro at ff, on R3's layout, reported by
``scripts/hold_endpoints.tcl`` with the margin SDC::

    Startpoint: u_equalizer.llr_sys_wr_data[17]$_DFFE_PP0P_
    Endpoint: u_llr_sys.u_macro
       0.0000    0.0000   clock core_clk (rise edge)
       1.1644    1.1644   clock network delay (propagated)
       0.2242    1.3886 ^ u_equalizer.llr_sys_wr_data[17]$_DFFE_PP0P_/Q (sky130_fd_sc_hd__sdfrtp_1)
       0.0003    1.3890 ^ u_llr_sys.u_macro/din0[17] (sky130_sram_2kbyte_1rw1r_32x512_8)
                 1.3890   data arrival time
       1.2999    1.2999   clock network delay (propagated)
       0.1060    1.4059   clock uncertainty
      -0.0788    1.3272   clock reconvergence pessimism
                 1.3272 ^ u_llr_sys.u_macro/clk0 (sky130_sram_2kbyte_1rw1r_32x512_8)
      -0.0560    1.2712   library hold time
             0.1178   slack (MET)

The uncertainty at the macro's clock pin is 0.106 ns, not the clocks' 0.05 ns
plus 0.106 ns: the timer replaces the clock's uncertainty with the pin's, so
the margin is sized to include the clock's 0.05 ns. The library hold time is
the view's -0.056 ns, unscaled, where R3's SDC scaled it to -0.0353 ns.

Hold endpoints before and after
-------------------------------

Every hold, removal and output-hold endpoint at ff in both modes, listed by
``scripts/hold_endpoints.tcl`` on sign-off's ff extraction and compared by
``scripts/hold_endpoints.py``. First on one layout under the two SDCs: R3's
layouts (rebuilt as above) with the SDCs of commit 9898557 and with the
margin SDCs. With ``--same-layout`` the script fails on any endpoint away from
the macros whose slack or check value differs, and it found none.

.. include:: r4_hold_sdc_r3_layout.inc

The same comparison on R4's layouts, with the SDCs of commit 9898557 against
the margin SDCs, also found no endpoint away from the macros that differs:

.. include:: r4_hold_sdc_r4_layout.inc

Against R3, each side with its own SDC and layout (no ``--same-layout``, since
the layouts differ from the clock tree on, below):

.. include:: r4_hold_endpoints.inc

The endpoint count is the same (23,990 in the functional mode, 24,010 in
shift, 473 of them at macro pins). Each check into a macro now takes the
view's -0.0560 ns where R3 took -0.0353 ns, and 0.106 ns of uncertainty where
R3 took 0.05 ns, so it is 35.3 ps stricter than in R3 and 56 ps stricter than
the view alone, against R3's 20.7 ps. On R3's layout that takes exactly
35.3 ps from the worst of them (+0.1531 to +0.1178 ns); on R4's it is
+0.121 ns, on the same pin (``u_llr_sys.u_macro/din0[17]``). The worst endpoint away from the macros
falls from +0.081 ns (hold, func) and +0.073 ns (removal, shift) to
+0.068 ns, a scan data input in the SISO's alpha rows in both modes, because
R4's layout is not R3's.

The tsv files came from these commands, with the SDCs of commit 9898557
taken by ``git show`` into a scratch folder for the "R3 SDC" sides: ``make
hold-endpoints`` with ``RESULTS_DIR``, ``ECO_DIR``, ``HOLD_SIGNOFF_DIR`` and
``HOLD_ENDPOINTS_DIR`` set to the run's folders, and
``scripts/hold_endpoints.tcl`` run directly with ``ENDPOINTS_SDC`` naming the
older SDC. The tables were then written by
``scripts/hold_endpoints.py``, as their first lines say.

Does the zero constraint cost a path? The flow's hold repair after the tree
found 93 endpoints to repair, against 94 in R3, and inserted 69 and 1 hold
buffers, against 70 and 1. No macro input fails or comes near failing at ff
(+0.121 ns at worst), so the margin takes the constraint as zero, the
preferred figure, and the 21 ps of the scaled constraint were not needed.

Setup constraints
-----------------

``scripts/sram_derate.py`` lists every setup and hold constraint of both
macros on both ports. Every setup constraint is +0.103 ns and every hold
constraint -0.056 ns, so the late check factor of 2.03 makes every setup check
stricter, and stays (specification, section SRAM corners).

Why R4's layout is not R3's
---------------------------

The synthesized netlist and the placement database are byte for byte R3's,
since the macros' hold side changes neither: both read the functional SDC,
but neither repairs hold. The flow's
repair after the clock tree reads the SDC, and that is where the layouts part.
The repair's first sizing pass resized 12,380 cells where R3's resized 12,381,
and its buffering passes then went different ways: 4,358 buffers removed and
3,289 inserted, with 18,908 cells resized in all, against 4,198, 3,233 and
22,036 in R3. The flow's own estimate after that repair is +0.532 ns
against R3's +0.746 ns. Both are above the slack that the repair aims to keep,
so it stopped there. How the hold side of the constraints reaches the setup
repair's first pass was not traced.

The cells on R4's critical paths are smaller than R3's. On the worst path
into ``u_ingest.free_words[8]``, the cells ``_038880_`` and ``_039113_`` are an
``and3_4`` and a ``maj3_4`` in R3 and an ``and3_1`` and a ``maj3_2`` in R4, and the endpoint's slack at ss falls from +1.315 to
+0.672 ns. Setup at sign-off falls from +0.755 to +0.598 ns, and the worst
path is now the estimator's residual product (``residual_in_weight`` to
``residual_part_second_i``), which had +0.945 ns in R3. Setup is met with
0.598 ns in hand. The clock tree's latest arrival at ss rose by 26 ps; its
cause was not traced.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``prx`` R3
     - ``prx`` R4
     - ``prx_eco`` R3
     - ``prx_eco`` R4
   * - sign-off verdict
     - SIGNOFF OPEN (sdc)
     - SIGNOFF PASS
     - SIGNOFF OPEN (sdc)
     - SIGNOFF PASS
   * - synthesized cells
     - 44,489
     - 44,489 (the same netlist)
     - same netlist
     - same netlist
   * - setup slack, both modes, three corners
     - +0.755 ns
     - +0.598 ns
     - +0.755 ns
     - +0.599 ns
   * - hold slack; removal slack, at ff
     - +0.081 ns; +0.073 ns
     - +0.068 ns; +0.092 ns
     - +0.081 ns; +0.073 ns
     - +0.069 ns; +0.092 ns
   * - worst macro read setup at ss (``u_sb1`` ``dout1[7]``)
     - +2.817 ns
     - +2.850 ns
     - +2.817 ns
     - +2.850 ns
   * - worst macro input hold at ff (``u_llr_sys`` ``din0[17]``): check, uncertainty, slack
     - -0.0353, 0.050, +0.153 ns
     - -0.0560, 0.106, +0.121 ns
     - -0.0353, 0.050, +0.153 ns
     - -0.0560, 0.106, +0.121 ns
   * - core_clk insertion at ss, latest and mean (own check)
     - 3.329 ns, 3.133 ns
     - 3.355 ns, 3.154 ns
     - 3.329 ns, 3.133 ns
     - 3.356 ns, 3.157 ns
   * - core_clk skew at ss (own check)
     - 0.398 ns
     - 0.395 ns
     - 0.398 ns
     - 0.396 ns
   * - worst payload output slack at ss
     - +4.797 ns
     - +4.651 ns
     - +1.336 ns
     - +1.081 ns
   * - DRC violations, LVS
     - 0, pass
     - 0, pass
     - 0, pass
     - 0, pass
   * - power at tt, static IR drop
     - 131.9 mW, 0.085%
     - 132.0 mW, 0.085%
     - 131.9 mW, 0.085%
     - 132.0 mW, 0.085%
   * - placed cells (sign-off's count), cell area
     - 64,289, 678,555 um2
     - 64,178, 677,315 um2
     - 64,475, 680,760 um2
     - 64,395, 679,639 um2
   * - cells changed by the revision (own count, spares left out)
     - n/a
     - n/a
     - 438 of 63,645 (0.69%)
     - 468 of 63,534 (0.74%)
   * - sign-off's changed-cell share; added, removed, resized, moved
     - n/a
     - n/a
     - 0.0080; 201, 17, 123, 173
     - 0.0089; 221, 6, 148, 193
   * - mutants caught (all, control), line and branch coverage
     - 26 of 30, 18 of 20, 98.3%, 96.9%
     - the same
     - the same
     - the same
   * - burst latency, last symbol to last beat
     - 64,213 cycles
     - 64,213 cycles
     - 64,213 cycles
     - 64,213 cycles

The R3 figures are record R3's; the macro path and hold endpoint figures of
R3 were measured again on the rebuild of R3's layouts described above and
equal record R3's. The payload-east revision changed 0.74% of the base's
standard cells, within the 3% that the requirements allow, with the flow's
payload output estimate at +0.96 ns and the revision's timing summary at
setup +0.432 ns and hold +0.083 ns before sign-off's extraction.

SRAM paths before and after
---------------------------

The worst read path and the worst input path of every macro, setup at ss and
hold at ff, on sign-off's SPEF of that corner and with each run's functional
SDC, from ``scripts/sram_paths.tcl``. The table judges nothing: sign-off
times every macro path.

.. include:: r4_sram_paths.inc

Every macro's worst input hold at ff is lower than in R3, by 2 to 103 ps:
35.3 ps of it is the margin (the comparison on R3's layout above), and the
rest, either way, comes with R4's layout. The read setups at ss move by
-0.201 to +0.033 ns and the input setups rise by 0.11 to 1.29 ns, also with
the layout.

Worst paths
-----------

The five worst setup and hold endpoints of each mode over the three corners,
from sign-off's timing tables of the base. The revision's are in
``runs/r4_prx_eco_paths.inc``.

.. include:: r4_prx_paths.inc

Known weaknesses
----------------

* Timing through the macros remains an estimate. Their derates rest on an
  older macro's views and on the standard cells' ratios, and the hold margin
  takes the kit's constraint as zero. None of it comes from a
  characterization of the macros in use.
* Setup fell by 0.157 ns from R3 through a different path of the flow's
  repair, not through any constraint on setup. The repair stops once it holds
  its margin, so what it leaves above that depends on where it starts. How the
  macros' hold side reaches its first sizing pass was not traced.
* Clock insertion at ss is 3.355 ns (latest) against the limit of 3.5 ns,
  26 ps more than R3.
* The decaps fill almost all the free row area outside the band, as record R3
  says, so a later change finds room only in the reserve beside each cell,
  the area left free and the spare groups.
* The droop bound of 7.4% is a first-order bound from the decaps alone, not an
  analysis of the grid's dynamic drop.
* The weaknesses of record R1 still stand: the frozen table's except list,
  the flow's wire estimate, the mutant margin of one, the static drop's model
  of ideal supplies, and the rtl check's compare points resting on random
  cycles.
