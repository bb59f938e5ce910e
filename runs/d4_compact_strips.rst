D4: buffer strips in the column's gaps
======================================

Run D4 gave the nets of record D3 rows for their buffers: two rows along the
middle of each of the three inner gaps, across the whole column. At placement
the read data pins then met their limit but for two, and setup at placement
fell from +0.333 ns to -11.271 ns.

The worst paths were recovery checks of the core reset. Ingest's sample and
write data registers had moved into the port 0 channel's strip, up to 538 um
from the nearest spare group, which also failed the 150 um spare rule, and the
reset tree's repair had strung over 30 buffers on a path round the decoder
group's macros. A second try kept the port 0 channel's strip in the west
channel only, beside the sample pins. The registers stayed out, but the reset
tree's chain stayed too (-13.145 ns at placement, to a sequencer register).

Neither try went past placement. Record D5 later saw the same kind of chain at
placement (-6.148 ns), which the tree stage's repair closed, so the placement
figure alone did not condemn these tries; the registers in the strip and the
spare rule did. The fix in record D5 keeps the strips and closes them to
everything but repair buffers.
