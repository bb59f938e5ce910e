# Metal revision 1: the gates of the double-discard count and the identifier bit, on spares.
# Each entry: output, spare type, the place it goes near, and its inputs. An input names a
# bound net of the start layout (scripts/eco_nets.py) or the output of an earlier entry. Inputs
# left out stay on the group's tie-low net, which makes the mux2 an AND.
#
#   near ingest     the ingest's open register
#   near sequencer  the counter's increment loads
#   near apb        the read data register's bit 4
#   near between    midway from the entry before to the sequencer's group
#
# The event runs about 1,100 um from ingest to the sequencer. The spare flop's own drive
# cannot take it within the slew limit, so two buffers split it.
set eco_changes {
  {double_end    nand2   ingest     {A start_open B in_eob}}
  {double_next   nor2    ingest     {A double_end B start_enabled_n}}
  {u_ingest.event_double  sdfrtp  ingest  {D double_next}}
  {double_near   buf     ingest     {A u_ingest.event_double}}
  {double_far    buf     between    {A double_near}}
  {pending_hold  nor2    sequencer  {A double_far B u_sequencer.drop_pending}}
  {pending_next  nor2    sequencer  {A no_discard B pending_hold}}
  {u_sequencer.drop_pending  sdfrtp  sequencer  {D pending_next}}
  {increment_n   mux2    sequencer  {S u_sequencer.drop_pending A0 no_discard}}
  {id_hold_n     inv     apb        {A prdata4_next}}
  {id_next       o21ai   apb        {A1 not_id_index A2 not_read_decode B1 id_hold_n}}
}

# existing loads that move to a new output, cut from their old net at the pin
set eco_moves {
  {increment_n counter_loads}
  {id_next     prdata4_d}
}
