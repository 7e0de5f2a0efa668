# Release 1.2: a map whose code still has a word in the generator's write buffer at its map start is refused.
# The sequencer's map_code_ready takes code_loaded[code_sel] & ~late at the map start, where
# late = write_pending & reading & (write_address[7:6] == code_sel). In release 1.1's netlist, u_sequencer/_825_
# (o21ai) drives map_code_ready's D, and its B1 input u_sequencer/_397_ is low exactly when the map start
# copies a loaded code. B1 moves to _397_ | late. u_replica/_0656_ is the port's reading signal.
# The spares are those near the cells whose pins no wire of release 1.1 covers, since every other net keeps
# its wires (the inverter of group x1524_y0960, under u_decoder/_1924_, left a short that the router could not
# clear).
#
# spare INSTANCE CELL: a spare cell that takes a function
# connect INSTANCE PIN NET: the pin moves to NET; a net that the netlist lacks is made once, here

# SPARE CELLS
spare spare_x1524_y0771_inverter sg13g2_inv_2
spare spare_x1629_y0771_inverter sg13g2_inv_2
spare spare_x1629_y0771_mux sg13g2_mux2_1
spare spare_x1629_y0960_mux sg13g2_mux2_1
spare spare_x1629_y0960_nand sg13g2_nand2_1
spare spare_x1420_y0771_nand sg13g2_nand2_1
spare spare_x1629_y0771_nor sg13g2_nor2_1
spare spare_x1733_y0960_nor sg13g2_nor2_1
spare spare_x1733_y0771_inverter sg13g2_inv_2

# WRITE CODE AGAINST CODE_SEL
connect spare_x1524_y0771_inverter A u_replica/write_address[7]
connect spare_x1524_y0771_inverter Y eco_write_code_inverse_1
connect spare_x1629_y0771_inverter A u_replica/write_address[6]
connect spare_x1629_y0771_inverter Y eco_write_code_inverse_0
connect spare_x1629_y0771_mux S code_sel[1]
connect spare_x1629_y0771_mux A0 eco_write_code_inverse_1
connect spare_x1629_y0771_mux A1 u_replica/write_address[7]
connect spare_x1629_y0771_mux X eco_code_match_1
connect spare_x1629_y0960_mux S code_sel[0]
connect spare_x1629_y0960_mux A0 eco_write_code_inverse_0
connect spare_x1629_y0960_mux A1 u_replica/write_address[6]
connect spare_x1629_y0960_mux X eco_code_match_0
connect spare_x1629_y0960_nand A eco_code_match_1
connect spare_x1629_y0960_nand B eco_code_match_0
connect spare_x1629_y0960_nand Y eco_code_differs

# WORD HELD IN THE BUFFER
connect spare_x1420_y0771_nand A u_replica/write_pending
connect spare_x1420_y0771_nand B u_replica/_0656_
connect spare_x1420_y0771_nand Y eco_word_not_held

# LATE WORD
connect spare_x1629_y0771_nor A eco_word_not_held
connect spare_x1629_y0771_nor B eco_code_differs
connect spare_x1629_y0771_nor Y eco_code_late

# MAP ADMISSION
connect spare_x1733_y0960_nor A u_sequencer/_397_
connect spare_x1733_y0960_nor B eco_code_late
connect spare_x1733_y0960_nor Y eco_ready_select_inverse
connect spare_x1733_y0771_inverter A eco_ready_select_inverse
connect spare_x1733_y0771_inverter Y eco_ready_select
connect u_sequencer/_825_ B1 eco_ready_select
