M1: mutants could not start
===========================

Coverage passed on the first try (98.3% of lines, 96.8% of branches), but the
mutant check stopped before drawing any mutant::

    with no mutant on, run test=workload of prx_tb does not pass on the RTL as
    Yosys reads it: BENCH FAIL: workload beat 0: got tlast 0 tuser 00f0 tdata
    a49279a7, expected tlast 0 tuser 00f0 tdata 90e0778f

Every payload beat was wrong while TUSER was right. The plain RTL passed with
random start values, so start state was not the cause. Reading ``prx_turbo``
alone through the mutant check's front end failed its unit bench in all 20
cases, and every stored word had only its first five bits right.

The cause was a part-select write at a variable position
(``result[5 * lane +: 5] = value`` in ``prx_turbo`` and the same pattern in
``prx_equalizer``). The front end turns it into a mask and a read at a negative
base, which the simulator returns as zero, so only lane 0 of each word
survived. Both writes now go through constant slices chosen by comparing the
lane. The design behaves the same in every simulator, and the unit benches of
both units pass.

=======================  ===================  ================
Check                    Before               After (M2)
=======================  ===================  ================
bench on Yosys-read RTL  workload fails       all 11 runs pass
mutants, all modules     not started          24 of 30
mutants, control logic   not started          17 of 20
=======================  ===================  ================

The remaining survivors stand in ``signoff/pending``.
