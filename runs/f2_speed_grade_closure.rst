F2: closing the speed grade's payload paths
===========================================

The trial (record F1) left one class short: the east form's
``m_axis_tready`` paths, 2.75 ns of logic behind the port buffer with 2.9 ns
inside the period, and the payload registers 2.1 mm from the east pins. The
outputs had to reach the east pins too, with about 1.8 ns for wire and port
buffer after the clock-to-output. Each try below was judged at placement and
after the tree stage with ``scripts/timing_classes.tcl`` (placement
parasitics), and from the fifth on also on the east form: the payload-east
script run on the try's routed layout, timed on its routed database with
placement parasitics and propagated clocks. The tries ran in scratch folders
of the grade's settings; the last three are ``make fast-east`` in the build
folder.

.. list-table::
   :header-rows: 1
   :widths: 4 36 15 15 30

   * - Try
     - Change
     - East TREADY at ``prx_fast``'s placement
     - North form after the tree stage
     - East form after its change
   * - 1
     - synthesis against the east budgets, RTL unchanged
     - -0.98 ns (62 of 68 fail)
     - not run
     - not run
   * - 2
     - RTL: the load words formed from registers, then the load enable
     - -1.01 ns (east synthesis), -0.74 ns (north)
     - not run
     - not run
   * - 3
     - RTL: each next value written as a choice by TREADY between two words
       formed from registers
     - -1.16 ns (east synthesis), -0.46 ns (north)
     - not run
     - not run
   * - 4
     - try 3 with the payload registers and gates in a region west of the
       keep-out (x 2,250 to 2,450, y 1,580 to 1,780 um); base tree stage
     - -0.91 ns
     - met, +0.36 ns; insertion 3.330 ns
     - TREADY -0.30 ns, outputs -0.18 ns
   * - 5
     - the choice as the kit's multiplexer (``mux2_1``), instantiated, same
       region
     - -0.08 ns
     - met; insertion 4.184 ns, over 3.5 ns
     - TREADY -0.55 ns, outputs -0.54 ns
   * - 6
     - the kit's inverting multiplexer (``mux2i_1``) on the inverted words; the
       east band trimmed to x = 2,960 um so that a region may lie in its rows;
       the compact's clock trunk; four regions (below)
     - -0.33 to -0.97 ns
     - see below
     - see below
   * - 7
     - region D, the base's pins, in the build folder
     - -0.65 ns
     - TREADY -0.85 ns
     - sign-off partial: met, +0.218 ns
   * - 8
     - the tree stage's setup repair run again after its design repair
     - -0.65 ns
     - met, +0.04 ns
     - sign-off partial: +0.103 ns, electrical failed
   * - 9
     - the east form's design repair with the tree stage's margins after its
       timing repair; decaps 9.0 nF
     - -0.65 ns
     - met, +0.04 ns
     - sign-off partial: +0.103 ns, electrical met

Tries 1 to 3: synthesis rebuilt every spelling of the choice in RTL into the
same gates before the choice, an OR or NAND that forms the load enable from
TREADY and ``m_axis_tvalid`` and a second gate beside it, and then a chain of
buffers in series on the enable. Only a cell that the RTL instantiates stays as
written. The plain multiplexer of try 5 takes 0.56 to 0.82 ns from its select
to a falling output at ss, against 0.18 to 0.38 ns for the inverting one of
try 6 with its inputs inverted earlier. Try 5 also showed that the base's tree
stage does not hold 3.5 ns on the grade's placements (4.184 ns latest); the
compact's trunk gave 3.066 ns on try 6's placements.

Regions of try 6, the east form judged after its change (TREADY and the
payload outputs), the north form after the tree stage:

.. list-table::
   :header-rows: 1

   * - Region (um)
     - North, after the tree stage
     - East TREADY
     - East outputs
   * - A: x 2,700 to 2,950, y 1,300 to 1,560
     - outputs -0.16 ns
     - +0.49 ns
     - -0.42 ns
   * - B: x 2,450 to 2,750, y 1,350 to 1,560
     - met (TREADY +1.74, outputs +0.75 ns)
     - +0.32 ns
     - -0.13 ns
   * - B': x 2,450 to 2,750, y 1,150 to 1,560
     - outputs -0.27 ns
     - +0.42 ns
     - -0.20 ns
   * - C: x 2,600 to 2,900, y 1,150 to 1,560
     - outputs -0.14 ns
     - +0.03 ns
     - -0.04 ns

Nearer the east pins the north outputs fall short, and reaching further south
stretches the north output nets of the registers placed there. Region D, x
2,550 to 2,850 um and y 1,350 to 1,560 um, lies between B and A, and was
taken into the build folder with the base's pins (try 7). Sign-off's parasitics,
slack, electrical and clocks checks on it:

.. code-block:: text

    prx_fast       fail setup/func/ss_100C_1v60: -0.4174 ns (at least 0), m_axis_tready to u_payload.m_axis_tdata[3]$_DFF_PP0_/D; 66 of 21007 endpoints miss, by 16.3 ns in all
                   fail output_setup/func/ss_100C_1v60: -0.17736 ns (at least 0), u_payload.m_axis_tuser[6]$_DFF_PP0_/Q to m_axis_tuser[6]; 2 of 85 endpoints miss, by 0.3147 ns in all
    prx_fast_east  PASS slack, electrical, parasitics, clocks, frozen: setup +0.21757 ns, hold +0.11011 ns

The north form's TREADY path had been met after the tree stage's setup repair
(+1.15 ns at placement) and was not after it: the stage's design repair, which
runs after the setup repair with a 30% slew margin, had put slew buffers
(``buf_4``, ``buf_2``) in series on the 1.7 mm run from the north pin to the
region, about 0.5 ns each. With the setup repair run once more after the design
repair (try 8, ``CTS_SETUP_AFTER_DESIGN``):

.. code-block:: text

    prx_fast       PASS slack, electrical, parasitics, clocks: setup +0.10108 ns, hold +0.10745 ns
    prx_fast_east  fail slew/func/ss_100C_1v60: 2 pins over; worst rebuffer29235/A 0.5021 ns (at most 0.5), _045356_/Y 0.5021 ns (at most 0.5)
                   PASS slack, parasitics, clocks: setup +0.10276 ns, hold +0.10594 ns

``rebuffer29235`` is a repeater that the east form's timing repair added. Try
9 runs a design repair with the tree stage's margins after that repair
(``ECO_REPAIR_MARGINS``), and the east form then passed slack (+0.10276 ns),
electrical, parasitics, frozen and clocks; 582 of 68,097 standard cells were
changed (0.85%).

Decaps
------

The base's 6.9 nF on the grade took 2.094 mm2 of its 2.929 mm2 of free rows
outside the trimmed band and the halos, and left 0.834 mm2 free, since the
trimmed band gives its rows to placement and decaps. A first derivation took
that area: at the same mix of cells it holds about 9.2 nF, and 9.0 nF went in
(228,535 cells over 2.726 mm2, 0.203 mm2 left free). Sign-off of that east
form then failed output setup:

.. code-block:: text

    prx_fast_east  fail output_setup/func/ss_100C_1v60: -0.3679 ns (at least 0), u_payload.m_axis_tuser[12]$_DFF_PP0_/Q to m_axis_tuser[12]; 2 of 85 endpoints miss, by 0.3692 ns in all

with decaps packed in the band's rows where the east form's repair puts the
repeaters of the output nets (try 9 with 6.9 nF had met it at +0.103 ns). The
decaps therefore keep out of the base's whole band (``DECAP_BAND_WEST`` at
``u_ext1``'s west edge, 1,539.62 um), as in the base. Outside it and the halos
the grade has 2.366 mm2 of free rows; less the base's reserve that holds about
7.36 nF, and 7.3 nF went in (184,744 cells over 2.210 mm2, 0.157 mm2 left
free). The east form's change then changed 548 of 68,094 cells (0.80%), and
both forms went to full sign-off (record F3).

Class tables
------------

Record R8 tables the grade's setup slack by path class from placement through
the first clock tree to sign-off's extraction, against the base's, on R8's
layouts, which are record F3's.
