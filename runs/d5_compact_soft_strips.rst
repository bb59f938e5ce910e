D5: buffer strips under soft blockages
======================================

Run D5 kept the strips of record D4, two rows across each read data channel
and four rows in the west channel beside the sample pins, and put a soft
blockage over each, as the base does over its east band, so that the placer
leaves them to repair buffers. At placement the reset tree again read
-6.148 ns on a recovery check (a chain of repair buffers round the decoder
group's macros), and the tree stage's repair closed it: the routed layout
read +0.294 ns of setup and +0.052 ns of hold in the layout tool.

The sign-off command's parasitics, slack, electrical and clocks checks then
ran on the compact alone:

::

    FAIL  electrical   17 of 19 items passed, 203 s
          fail slew/func/ss_100C_1v60: 4 pins over; worst load_slew27704/A 0.5468 ns (at most 0.5), load_slew27703/X 0.5462 ns (at most 0.5)
    PASS  parasitics   3 of 3 items passed, 205 s
    PASS  slack        48 of 48 items passed, 206 s
    PASS  clocks       16 of 16 items passed, 362 s

Every read data pin and sample input met its limit. The four pins over are
two repair-buffer nets of about 250 um in the horizontal arm of the decoder
group's cross, which sign-off's extraction reads about 10% slower than the
tree stage's placement estimate. Record D6 gives that repair a margin.

A side try moved the sample inputs' port buffers into the west channel's rows
by script at the tree stage. It failed hold into ``u_sb2``'s write data
(-0.072 ns at ss, ``u_ingest.sb_wr_data[3]`` to ``din0[3]``) and twelve
electrical items, and was dropped.
