S3: npc.2 cleared by padding and2_0
====================================

Run S2's DRC found 15 markers of rule npc.2, each where an and2_0 abutted a
buf_1 or an o21ai_0. The rule is about the N+ implant spacing between two
cells, so it depends on which cells end up side by side, not on the netlist.
Run S3 (commit 05d128f) keeps one free site on each side of every and2_0 in
every legalization of placement, clock tree and routing, as the flow already
did for conb_1. The netlist and the repairs keep their cells, so nothing in
the timing changes beyond the placement.

In the S2 layout 108 and2_0 sides touched another cell (12 beside nor2_1, 11
beside o22ai_1, 9 beside nand2_1 and so on), and 15 of those contacts broke the
rule. In S3 no and2_0 touches another cell.

.. list-table::
   :header-rows: 1

   * - Figure
     - S2 (74fc4be)
     - S3 (05d128f)
   * - npc.2 markers
     - 15
     - 0
   * - DRC violations, all 236 rules
     - 15
     - 0
   * - setup slack, both modes, three corners
     - +0.514 ns
     - +0.410 ns
   * - hold slack
     - +0.068 ns
     - +0.039 ns
   * - electrical (slew, capacitance, fanout)
     - pass
     - pass

The sign-off command ran ``--only slack,electrical`` (folder ``s3_se``, 317 s
for slack) and ``--only drc`` (folder ``s3_drc``, 58 minutes) on the S3
layout::

    FAIL  drc          3 of 4 items passed, 3488 s
            fail pending/rule/npc.2: nothing fails under the pending row prx:drc:rule/npc.2: remove the row
            note: density was not checked

The only failing item was the pending row itself, which was then removed.
``drc_violations`` is 0. Density is not checked by the sign-off command. The
clock check was not run on the S3 layout, because the results folder was
rebuilt with the clock trunk of record K2 before it ran.

The swap that S2 tried
----------------------

After S2 the and2_0 cells had been swapped for and2_1, which left one net made
by setup repair over the 0.5 ns slew limit at ss. That layout was rebuilt from
commit 7520404 to read the net. ``rebuffer1248`` (inv_4 at x = 1,691 um)
drives ``rebuffer1249`` (inv_4 at x = 2,117 um) over 484 um of wire with
0.12 pF, one link of a four-inverter chain that carries a signal 725 um
across the die. The flow's own extraction, with the platform's single rules
file, puts the net under the limit, so its repair had nothing to mend.
Sign-off extracts the slow corner with the kit's maximum rules and finds 0.52
to 0.54 ns. The miss therefore came from one long inverter span that the
flow's estimate judged too kindly, not from the choice of and2_1. With
padding, the cells and repairs stay as they were in S2 and the chain does not
arise, and sign-off's electrical check passes on S3.

A weakness remains: the flow's wire estimate is lower than sign-off's slow
extraction on long nets, so a long net made by a later repair can pass in the
flow and miss at sign-off. The sign-off electrical check stands between them.
