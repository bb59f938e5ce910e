R2: release 1.0 repeated at the release commit
===============================================

After run R1 the views step changed, so that each corner's SPEF comes from
OpenRCX on the final DEF (commit 375e774), and only documents changed besides.
Run R2 is ``make signoff`` on a clean clone of commit 657d689, the release
commit, with the build folder empty, so that the release rests on one run of
the commit that it names. It ended with exit 0 in 79 minutes.

::

    SIGNOFF PASS prx: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS prx_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

Every figure that the sign-off command recorded equals run R1's, and
``runs/signoff.csv`` is the file that R2 wrote. The layouts of both revisions
repeat exactly from the same scripts, so record R1's tables and worst paths
stand for R2. The project's own checks passed on both revisions, and the views
of both were built with the new SPEF step and read back. As in R1, the lock
check was not applicable in the clone, and ``signoff lock`` passes in the
working checkout.
