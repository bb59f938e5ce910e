T2: each job's time and memory in a full run
============================================

Run R9's build folder was gone, so no record gave a job's time or memory
(design review row R50). Run T2 is ``make signoff`` on a clean clone of
commit bb09816 with the job record in every recipe, alone on the machine
apart from one CI check on another clone in its first 12 minutes. Its
schedule builds every layout first, two at a time, and then runs the
sign-off runs two at a time as a pool, each starting when one ends, while
views and checks run one at a time beside them. A first start on commit
246e85a (T2a) stopped after 12 minutes, because the rule templates expanded
the job's name before the recipe ran and the record refused the nameless
jobs.

T2 ran 116 minutes, from 17:54 to 19:50 UTC, against 271 minutes for R9.
The machine's memory in use, read once a minute, peaked at 36.3 GB at
18:14, while both grade forms were being signed off.

.. include:: t2_jobs.inc

The layouts of all eight levels, with synthesis, were done 7 minutes after
the start, and the first two sign-off runs started at 18:02. Sign-off runs
take 21.6 minutes (compact) to 30.8 minutes (metal revisions) at five cores
each, so four rounds of two take 108 minutes; R9's four waves waited for
layouts in the third job slot and for the slower run of each pair. The
simulations of the project's checks (four-state and scan shift) do not pass
through the record, and views and checks took under a minute each.

Six levels ended ``SIGNOFF PASS`` with the figures that G1 and R9 gave
(``prx_compact`` 104.92 mW, ``prx_compact_east`` 104.94 mW, the grade
118.12 and 118.11 mW). Both metal revisions failed gatesim, size and equiv
on ``files.synth: there is no file build/m1/synth/prx.v``: metal revision
1's netlist had been built for the compact, which now has its own, and no
recipe of ``make signoff`` asked for it. Every project check passed.

The schedule from these figures (commit 8eab161): layouts first as in T2;
sign-off runs longest first, two at a time, since two at once reached
36.3 GB and three would pass the machine's 47 GB (R8); metal revision 1's
netlist built in the layout phase and required by both metal revisions'
sign-off runs. The expected length is about 115 minutes.
