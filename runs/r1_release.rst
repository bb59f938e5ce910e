R1: release 1.0, both revisions signed off
==========================================

Run R1 is ``make signoff`` on a clean clone of commit 738db93, with the build
folder empty. It synthesized the RTL, built the base ``prx`` to GDS, made the
payload-east revision ``prx_eco`` from the base's routed database, built the
hand-off views of both, ran the project's own checks on both final layouts,
and then ran the sign-off command on each revision side by side, each with
``--record``. The whole target ended with exit 0 in 80 minutes, about 65 of
them in the two sign-off runs.

::

    SIGNOFF PASS prx: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS prx_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The clone stood outside the project's usual folder, so the lock check had no
locked files beside it and was not applicable. The lock was compared in the
working checkout with ``signoff lock`` at the same commit, which passed. The
record check wrote each revision's figures to ``runs/signoff.csv`` instead of
comparing them, and that file, committed after the run, is the one that R1
wrote. The base's figures are the same as run S3's and the revision's the same
as run E1's, so the layouts repeat exactly from the same scripts.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``prx``
     - ``prx_eco``
   * - setup slack, both modes, three corners
     - +0.410 ns
     - +0.409 ns
   * - hold slack
     - +0.039 ns
     - +0.039 ns
   * - core_clk insertion at ss, latest and mean (own check)
     - 3.202 ns, 3.052 ns
     - 3.202 ns, 3.053 ns
   * - core_clk skew at ss (own check)
     - 0.318 ns
     - 0.318 ns
   * - DRC violations, LVS
     - 0, pass
     - 0, pass
   * - power at tt, static IR drop
     - 131.9 mW, 0.085%
     - 131.9 mW, 0.085%
   * - placed standard cells, cell area
     - 63,265, 664,524 um2
     - 63,411, 666,223 um2
   * - cells added, removed, resized, moved
     - n/a
     - 151, 11, 102, 103 (share 0.0058)
   * - mutants caught, all modules and control
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20
   * - line and branch coverage
     - 98.3%, 96.9%
     - 98.3%, 96.9%

The project's own checks all passed: the clock check on both layouts, the
floorplan and scan check (46.02% at the floorplan, 47.53% placed), the
four-state reset simulation (399 core and 250 pclk cycles), the scan shift
through all eight chains on both final netlists, and the revision's checks
(limits copy, macros, blockages, obstructions and the 51 pins as the interface
manual tables them). The views of both revisions were built and read back.

The rtl check proves 29,923 of 30,731 compare points and rests the other 808
(410 registers in the estimator, 214 in the turbo decoder, 180 in the
equalizer and 14 in the soft mapper) on
20,000 random cycles. equiv is a full proof. Setup, hold and power rest on the SRAMs' typical-only views.

Worst paths
-----------

The five worst setup and hold endpoints of each mode over the three corners,
from the sign-off command's timing tables. The base's tables follow. The
revision's have the same paths with setup slack 0.001 ns lower, and are in
``runs/r1_prx_eco_paths.inc``.

.. include:: r1_prx_paths.inc

In the functional mode, the worst setup path is the equalizer's weighted
product: 10.4 ns of logic from ``mantissa11`` to ``weighted_sign_q`` at ss,
with its launch clock 0.27 ns later than its capture clock because the two
registers sit under different copies of the unit's clock gate. Next come the
sample buffer's free count, where the sequencer's release pulse enables an
11-bit add of the burst length in ingest, and the estimator's reciprocal
products. Each is a single cycle of arithmetic at the slow corner.

The worst hold paths are the soft mapper's sample delay line
(``sample_word`` to ``sample_a`` to ``sample_b``), where one register's Q
drives the next register's D with no logic between. They are clocked by
different copies of the soft mapper's clock gate, and the capture copy arrives
up to 0.18 ns later at ff, so the flow's hold repair at 0.1 ns of margin leaves
+0.039 ns once sign-off extracts at the fast corner.

In shift mode every register is on a 40 ns clock. The worst setup endpoints are
the drop counters reached from ``core_rst_n``, which in test mode goes
straight to the registers, against a 16 ns input budget, with 13.8 ns to spare.
The worst hold paths are the same delay line as in the functional mode.

Known weaknesses
----------------

These pass sign-off but are worth knowing:

* The revision's ``[frozen]`` table excepts the 51 payload ports from every
  kept item, not only from the pins, so a logic change at those outputs would
  not fail the frozen check. The equiv and rtl checks still prove the
  revision's function.
* The flow's wire estimate is lower than sign-off's slow-corner extraction on
  long nets (record S3). A long net made by a later repair can pass in the
  flow and miss the slew limit at sign-off.
* The mutant draw clears its bar by one mutant. Survivors 6, 15, 24 and 28
  change no output by reasoning and replay, which is not a proof (record M4).
* Hold slack is +0.039 ns at ff on the soft mapper's delay line, with the
  flow's hold margin of 0.1 ns.
* The static drop is computed with the supply fed over every met5 strap, so
  it leaves out the top's own grid.
