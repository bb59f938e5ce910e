Compact derivative power
========================

Release 1.6 brings the compact derivative within the base's power, since the
compact takes the base's place in the next spin, whose supply and thermal
plan are sized for the base: ``power_mw`` at most 132.0 on both compact
forms, as sign-off counts it (the final netlist with extracted parasitics,
the workload's activity at 12.5 ns, tt, and 6 mW added for each macro), with
every other limit of release 1.3 still met. The change is made in place on
``prx_compact`` and ``prx_compact_east`` by release 1.5's macro clock gates
(section Speed grade power: Macro clock gates). Release 1.3's compact stays
buildable from its commit (9cf6ea4). Die, outline, keep-out, macro places and
orientations, pins, the east band, port budgets, the clock, the scan chains
and the east form's method are release 1.3's, the function is release 1.2's
and ID reads 0x5052_0011. The other six levels are unchanged.

Where the power goes
--------------------

Release 1.3's compact draws 138.2 mW at tt over the workload, and the macros'
own views take 38.7 mW of it, since every wrapper ties both macro clock pins
to ``core_clk``. Gating each pin by its port's access leaves them 6.8 mW:

.. include:: ../../runs/g_power_parts.inc

The gates alone bring the compact 27 mW under the goal, so no other part was
changed. The clock tree draws 1.4 mW less than before, because the gates
take the places of the tree's taps at the macro pins and their gated nets
toggle only in accessed cycles. It still draws 4.5 mW more than the base's
tree at the same clock (14.2 mW, run R8), from the longer trunk round the
sample column.

Outline
-------

The compact's floorplan script solves its outline from the netlist's cell
area (section Compact derivative: Outline). A growth of 5,350 um2 (1.0%)
would give 699 rows and move ``u_sb3``, the decoder group, the keep-out edge
and the east pins (design review row R48), so the compact passes release
1.3's outline, 698 rows of 5,791 sites (2,673.06 by 1,909.44 um), to the
script (``COMPACT_OUTLINE`` in ``flow/compact/compact.mk``), and no other
level does. The gated netlist's cells, scan flops in, take 534,581 um2
against release 1.3's 532,936 um2, which would still solve to 698 rows;
utilization at the floorplan is 60.02%, within the check's 0.25%.

Macro clock gates
-----------------

The compact has its own copy of the RTL, metal revision 1's copy with the
SRAM gate patch of section Speed grade power, and its own synthesis folder
(``build/compact/src`` and ``build/compact/synth``), since metal revision 1's
copy is also the reference of both metal revisions and the start of the
grade's copy (design review row R49). The gates, their enables (``we0`` and
``en1``), their test enable (``test_mode``) and the wrappers' assertions are
the grade's. Synthesis gives 44,575 cells against 44,314 for metal revision
1's RTL.

The clock trunk puts each gate at its macro's clock pin. Once the tree, the
repairs and the hold repairs are done, the tree stage moves each gate to the
row place nearest its pin that no fixed cell or hard blockage takes and holds
it there (FIRM), and the last legalization moves the other cells out of its
way; no later stage moves it. Left to the legalizer, a gate took the nearest
gap that placement and the repairs had left, up to 18 um further along the
row. In the compact the sample column's gaps and its west channel carry no
rows, apart from the repair strips, so the gates of some sample-buffer pins
stand away from their pins. The table below gives, for
each of the 18 pins, the nearest gate place that the floorplan's rows allow
and its distance from the pin, the bound that the gate check takes (that
distance and 10 um for legalization), and where the gate stands on the routed
compact of run R17, with the gated net's routed length, its slew at ss on
the final stage's extraction and the buffer that the tree puts on it.
``make compact-gate-table`` writes it (``doc/spec/compact_gates.tsv``), and
``make compact-macro-gates`` checks every gate against its bound on both
forms.

.. csv-table:: Macro clock gates of the compact (run R17)
   :file: compact_gates.tsv
   :delim: tab
   :header-rows: 1

The four sample-buffer ``clk1`` pins face the read strips, with gates 21.2 to 23.0 um
away. The ``clk0`` gates of ``u_sb1`` and ``u_sb2`` stand on the west
channel's strip, 67.3 to 68.2 um away, and those of ``u_sb0`` and ``u_sb3`` at the
column's strips, 395.5 to 397.3 um away, where release 1.3's tree drove the same pins
from one tap buffer legalized to the same place. The long gated nets feed
write ports only, so no half-period read runs through them. Every other pin
has rows beside it. No rows were added to the column's gaps, which its routing
needs (design review row R37). The router's antenna repair may hang a buf_1
with its output open on a long gated net as a load in place of diodes; the
gate check lists such a cell and allows it.

Timing
------

The gate enables, the half-period reads and the compact's other classes are
judged at placement, on the first tree with propagated clocks, after the tree
stage and on sign-off's extraction, against release 1.3's compact laid out
again by the same stages (``make compact-r13``, ``make compact-classes``):

.. include:: ../../runs/g_classes.inc

Clock insertion at ss stays at most 3.5 ns and skew at most 0.6 ns (section
Clock tree); the project's clock check gives the gated compact of run R17
2.996 ns latest and 0.432 ns of skew, against 3.139 ns and 0.472 ns in
release 1.3 (record D2). Hold is repaired with the tree stage's margin, and
the macros keep their clock pins' 0.106 ns margin (section SRAM corners).

Decaps and droop
----------------

The decap amount is derived again on the gated compact, as section Decoupling
does (design review row R51). At insertion the free row area outside the band
and the payload cells' halos is 1.044 mm2, as in release 1.3's compact laid
out by the same stages (1.044 mm2), since the gates take the places of the
tree's macro taps; with a target above what fits, the rows took 3.04 nF
(record G1). The target therefore stays 3.0 nF, 1.4% under what the rows
hold. The droop bound of section Decoupling, with Q = P / (f V) the switched
charge of a cycle, becomes Q / C = 0.729 nC / 3.0 nF = 243 mV (13.5% of
1.8 V) at record G1's 104.9 mW, against 305 mV in release 1.3; the release
run's figure is given in the release notes and the integration notes. Release
1.3's decap rules stand (none in the east band or the payload halos).

Proof and checks
----------------

As for the grade (section Speed grade power: Proof), the locked bench carries
the gates on the compact's RTL and on both netlists of both forms, with the
wrappers' assertions in every run on RTL; ``make compact-gate-faults``
repeats the assertions' fault runs at 12.5 ns on the compact's copy. The
compact's checks (``make compact-check`` and ``make compact-east-check``) add
the gate check and the four-state simulation of the compact's RTL to release
1.3's, and scan shift runs through all eight chains of both forms. The unit
equality of the grade is not extended to the compact (design review row R45).
