// MAP START IN THE LAST PASS
// A map start finds the generator idle or in the last pass of the previous map, no earlier than word 474.
logic start_in_tail;

assign start_in_tail = !map_start || orig.lead == '0 && (!orig.run || orig.pass == 5'd31 && orig.word >= 9'd474);
