R14: release 1.8, first run
===========================

``make signoff`` on a clean clone of commit 338d829, with the build folder on
the machine's cache disk. It started at 15:59 and ended at 17:21 UTC: 82
minutes, exit 2. Memory in use, read once a minute, peaked at 36 GB of 47 GB.

.. code-block:: text

    SIGNOFF PASS prx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS prx_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS prx_m1: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS prx_eco_m1: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS prx_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF FAIL prx_compact_east (not signed off): 29 passed; failed: frozen; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS prx_fast: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS prx_fast_east: 30 passed; not applicable: rebuilt, levels, faults, record

Both metal revisions passed the electrical item, and ``make compact-macro-gates``
passed on both compact forms, with every project check of every level.

Faults found:

* ``prx_compact_east``: ``fail logic: 17 changes: u_payload.delivered (its
  logic differs from remap30066.X on), u_payload.delivered_status[0] ...``.
  On the compact's new layout the east stage's full timing repair had rebuilt
  a cone of logic before ``u_payload``'s registers (six ``remap*`` cells in
  the final DEF; no other level's DEF has one), which the frozen change may
  not do.
* The metal revisions' pins: reading R14's DEFs for the hand-off figures
  showed that 171 of ``prx_m1``'s 187 pins stand elsewhere than in ``prx``
  and 120 of ``prx_eco_m1``'s elsewhere than in ``prx_eco``
  (``scripts/base_pins.py compare``). Laid out in full, the metal revisions
  had placed their own pins since release 1.7 (R13's DEFs differ on the
  same 171 and 120 pins), so neither could take its pin form's place in the
  chip. No check had
  compared them.

The mends, and the dev layouts that tried them, are in record N2's last
section. ``prx``'s latest clock insertion was 3.476 ns, 24 ps inside the
target. Run R15 lays out all eight levels again from the mended flow.
