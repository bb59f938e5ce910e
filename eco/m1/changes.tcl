# Metal revision 1: the gates of the double-discard count and the identifier bit, on spares.
# Each entry: output, spare type, the place it goes near, and its inputs. An input names a
# bound net of the start layout (scripts/eco_nets.py) or the output of an earlier entry. Inputs
# left out stay on the group's tie-low net, which makes the mux2 an AND.
#
#   near ingest     the ingest's open register
#   near sequencer  the driver of the counter's old increment
#   near apb        the read data register's bit 4
#   near between    midway from the entry before to the sequencer's group
#
# The event runs about 1,100 um from ingest to the sequencer. The spare flop's own drive
# cannot take it within the slew limit, so two buffers split it. The counter's old increment
# comes from a one-size gate that cannot drive a branch to the spares either, so the discard
# is made again there from the events' stronger inverted copies.
set eco_changes {
  {double_end    nand2   ingest     {A start_open B in_eob}}
  {double_next   nor2    ingest     {A double_end B start_enabled_n}}
  {u_ingest.event_double  sdfrtp  ingest  {D double_next}}
  {double_near   buf     ingest     {A u_ingest.event_double}}
  {double_far    buf     between    {A double_near}}
  {discard       o21ai   sequencer  {A1 malformed_n A2 malformed_n B1 overrun_n}}
  {pending_hold  nor2    sequencer  {A double_far B u_sequencer.drop_pending}}
  {pending_next  mux2    sequencer  {S pending_hold A0 discard}}
  {u_sequencer.drop_pending  sdfrtp  sequencer  {D pending_next}}
  {increment_n   nor2    sequencer  {A discard B u_sequencer.drop_pending}}
  {id_partial_n  nand2   apb        {A id_partial B address_5}}
  {index_read    nor2    apb        {A address_4 B not_read_decode}}
  {index_read_n  inv     apb        {A index_read}}
  {id_hold_n     inv     apb        {A prdata4_next}}
  {id_next       o21ai   apb        {A1 id_partial_n A2 index_read_n B1 id_hold_n}}
}

# existing loads that move to a new output, cut from their old net at the pin
set eco_moves {
  {increment_n counter_loads}
  {id_next     prdata4_d}
}
