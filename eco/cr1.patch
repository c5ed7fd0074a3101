# Change request CR1 (doc/plan.rst, Change requests): metal patch of both
# routed revisions of release 1.1
#
# The same patch applies to the base and the narrowed revision: spare cells,
# tie nets, registers and the nets named here have the same names in both.
#
# Statements, one a line:
#   spare   CELL  CLUSTER  REGION  what the cell does in CR1
#   net     NAME  what the new net carries
#   connect CELL  PIN  NET  was OLD
# NET is a net of the layout, a net declared by a 'net' line, or @CELL/PIN,
# the net that that pin of the unpatched layout is on. OLD is the net that the
# pin is on before the patch (a spare input's tie net, or 'open' for an output
# that is joined to nothing); the patch stops if it differs. Every pin that a
# spare cell used here does not list keeps its tie.
#
# Record field names follow doc/interface.rst, Record stream: t1 t0 type
# (bits 63:62), c5..c0 tile column (61:56), r6..r0 tile row (55:49). The
# output register bits are the Q pins of u_records.rec_tdata[N].

# Record bit 0: "period search incomplete" in a tile record, the register's
# own bit 0 in the other types (SETk_LOW bit 0 in a parameter record):
#   bit0 = T ? q0 : ~(C & R), T = t1|t0, C = c5|..|c0, R = r6|..|r0
# q0 is the output register's bit 0. The column part, T and r3 | r2 sit in
# cluster east_3 beside the output register's upper bits, r5 to r0 in cluster
# east_2, and the last two gates in cluster east_1, beside register bit 0 and
# the output buffer of rec_tdata[0]. The gates were chosen so that each output
# pin used can be reached in both revisions: in the narrowed revision, Metal2
# wires of the start layout lie over the outputs of east_2's o21ai, or2, mux2
# and xnor2, and those are not used.

spare   spare_east_3_nor2_1   east_3  east  ~(c0 | c1)
spare   spare_east_3_o21ai_1  east_3  east  ~(c2 | c3), its B1 stays on its tie-high
spare   spare_east_3_and2_1   east_3  east  ~(c0 | c1 | c2 | c3)
spare   spare_east_3_a21oi_1  east_3  east  ~(c4 | c5), A1 and A2 both on c4
spare   spare_east_3_nand2_1  east_3  east  C, the column is not 0
spare   spare_east_3_or2_1    east_3  east  T, the record is not a tile record
spare   spare_east_3_mux2_1   east_3  east  r2 | r3, as S ? A1 : A0 with S = A1
spare   spare_east_3_xnor2_1  east_3  east  ~(r2 | r3), an inverter with B on its tie-low
spare   spare_east_2_nor2_1   east_2  east  ~(r0 | r1)
spare   spare_east_2_and2_1   east_2  east  ~(r0 | r1 | r2 | r3)
spare   spare_east_2_a21oi_1  east_2  east  ~(r4 | r5), A1 and A2 both on r4
spare   spare_east_2_nand2_1  east_2  east  r0 | .. | r5
spare   spare_east_1_or2_1    east_1  east  R, the row is not 0: (r0 | .. | r5) | r6
spare   spare_east_1_a21oi_1  east_1  east  ~(C & R), the tile lies in column 0 or row 0; its B1 stays on its tie-low
spare   spare_east_1_mux2_1   east_1  east  bit 0 = T ? q0 : ~(C & R), into the output buffer of rec_tdata[0]

net  cr1_c01_zero         c1 and c0 are 0
net  cr1_c23_zero         c3 and c2 are 0
net  cr1_c03_zero         c3 to c0 are 0
net  cr1_c45_zero         c5 and c4 are 0
net  cr1_column_any       C
net  cr1_type_any         T
net  cr1_r23_any          r3 or r2 is 1
net  cr1_r23_zero         r3 and r2 are 0
net  cr1_r01_zero         r1 and r0 are 0
net  cr1_r03_zero         r3 to r0 are 0
net  cr1_r45_zero         r5 and r4 are 0
net  cr1_r05_any          one of r5 to r0 is 1
net  cr1_row_any          R
net  cr1_tile_incomplete  the tile lies in column 0 or row 0
net  cr1_incomplete       record bit 0, to rec_tdata[0]'s output buffer

connect spare_east_3_nor2_1   A   @u_records.rec_tdata[56]$_DFFE_PP0P_/Q  was spare_east_3_tie_1
connect spare_east_3_nor2_1   B   @u_records.rec_tdata[57]$_DFFE_PP0P_/Q  was spare_east_3_tie_1
connect spare_east_3_nor2_1   Y   cr1_c01_zero                            was open
connect spare_east_3_o21ai_1  A1  @u_records.rec_tdata[58]$_DFFE_PP0P_/Q  was spare_east_3_tie_3
connect spare_east_3_o21ai_1  A2  @u_records.rec_tdata[59]$_DFFE_PP0P_/Q  was spare_east_3_tie_3
connect spare_east_3_o21ai_1  Y   cr1_c23_zero                            was open
connect spare_east_3_and2_1   A   cr1_c01_zero                            was spare_east_3_tie_3
connect spare_east_3_and2_1   B   cr1_c23_zero                            was spare_east_3_tie_3
connect spare_east_3_and2_1   X   cr1_c03_zero                            was open
connect spare_east_3_a21oi_1  A1  @u_records.rec_tdata[60]$_DFFE_PP0P_/Q  was spare_east_3_tie_2
connect spare_east_3_a21oi_1  A2  @u_records.rec_tdata[60]$_DFFE_PP0P_/Q  was spare_east_3_tie_2
connect spare_east_3_a21oi_1  B1  @u_records.rec_tdata[61]$_DFFE_PP0P_/Q  was spare_east_3_tie_2
connect spare_east_3_a21oi_1  Y   cr1_c45_zero                            was open
connect spare_east_3_nand2_1  A   cr1_c03_zero                            was spare_east_3_tie_3
connect spare_east_3_nand2_1  B   cr1_c45_zero                            was spare_east_3_tie_3
connect spare_east_3_nand2_1  Y   cr1_column_any                          was open
connect spare_east_3_or2_1    A   @u_records.rec_tdata[62]$_DFFE_PP0P_/Q  was spare_east_3_tie_1
connect spare_east_3_or2_1    B   @u_records.rec_tdata[63]$_DFFE_PP0P_/Q  was spare_east_3_tie_1
connect spare_east_3_or2_1    X   cr1_type_any                            was open
connect spare_east_3_mux2_1   A0  @u_records.rec_tdata[51]$_DFFE_PP0P_/Q  was spare_east_3_tie_2
connect spare_east_3_mux2_1   A1  @u_records.rec_tdata[52]$_DFFE_PP0P_/Q  was spare_east_3_tie_2
connect spare_east_3_mux2_1   S   @u_records.rec_tdata[52]$_DFFE_PP0P_/Q  was spare_east_3_tie_2
connect spare_east_3_mux2_1   X   cr1_r23_any                             was open
connect spare_east_3_xnor2_1  A   cr1_r23_any                             was spare_east_3_tie_1
connect spare_east_3_xnor2_1  Y   cr1_r23_zero                            was open

connect spare_east_2_nor2_1   A   @u_records.rec_tdata[49]$_DFFE_PP0P_/Q  was spare_east_2_tie_1
connect spare_east_2_nor2_1   B   @u_records.rec_tdata[50]$_DFFE_PP0P_/Q  was spare_east_2_tie_1
connect spare_east_2_nor2_1   Y   cr1_r01_zero                            was open
connect spare_east_2_and2_1   A   cr1_r01_zero                            was spare_east_2_tie_3
connect spare_east_2_and2_1   B   cr1_r23_zero                            was spare_east_2_tie_3
connect spare_east_2_and2_1   X   cr1_r03_zero                            was open
connect spare_east_2_a21oi_1  A1  @u_records.rec_tdata[53]$_DFFE_PP0P_/Q  was spare_east_2_tie_2
connect spare_east_2_a21oi_1  A2  @u_records.rec_tdata[53]$_DFFE_PP0P_/Q  was spare_east_2_tie_2
connect spare_east_2_a21oi_1  B1  @u_records.rec_tdata[54]$_DFFE_PP0P_/Q  was spare_east_2_tie_2
connect spare_east_2_a21oi_1  Y   cr1_r45_zero                            was open
connect spare_east_2_nand2_1  A   cr1_r03_zero                            was spare_east_2_tie_3
connect spare_east_2_nand2_1  B   cr1_r45_zero                            was spare_east_2_tie_3
connect spare_east_2_nand2_1  Y   cr1_r05_any                             was open

connect spare_east_1_or2_1    A   cr1_r05_any                             was spare_east_1_tie_1
connect spare_east_1_or2_1    B   @u_records.rec_tdata[55]$_DFFE_PP0P_/Q  was spare_east_1_tie_1
connect spare_east_1_or2_1    X   cr1_row_any                             was open
connect spare_east_1_a21oi_1  A1  cr1_column_any                          was spare_east_1_tie_2
connect spare_east_1_a21oi_1  A2  cr1_row_any                             was spare_east_1_tie_2
connect spare_east_1_a21oi_1  Y   cr1_tile_incomplete                     was open
connect spare_east_1_mux2_1   A0  cr1_tile_incomplete                     was spare_east_1_tie_2
connect spare_east_1_mux2_1   A1  @u_records.rec_tdata[0]$_DFFE_PP0P_/Q   was spare_east_1_tie_2
connect spare_east_1_mux2_1   S   cr1_type_any                            was spare_east_1_tie_2
connect spare_east_1_mux2_1   X   cr1_incomplete                          was open

# The output buffer of rec_tdata[0] takes the select's output in place of
# register bit 0, which stays in its scan chain and now drives the select.
connect output3573            A   cr1_incomplete                          was @u_records.rec_tdata[0]$_DFFE_PP0P_/Q

# ID reads 0x53470101: bit 0 of the APB read register also loads 1 in a read
# of ID. Its next state, the net of u_apb.apb_prdata[0]/D, is
#   _34063_: D = ~((A1 | A2) & B1), B1 = _03297_
# and becomes 1 when B1 is 0, so B1 takes _03297_ AND "not a read of ID":
#   B1' = _03297_ & (apb_pwrite | ~(address 0x000))
# Both layouts have "address 0x000" only as its complement, _03293_ (the
# address decode _34058_), which a simulation of both netlists with random
# register states found; net3499 is apb_pwrite's input buffer. The next-state
# net itself keeps its pins and wires; _03297_, whose wires lie on Metal1 to
# Metal3, gives its one load to the AND gate.
spare   spare_chan_c_1_or2_1   chan_c_1  chan_c  not a read of ID: apb_pwrite high, or the address is not 0x000
spare   spare_chan_c_1_and2_1  chan_c_1  chan_c  B1 of the next-state gate of apb_prdata[0], cleared in a read of ID

net  cr1_id_not_read  not a read of address 0x000
net  cr1_id_b1        B1 of _34063_, the next-state gate of apb_prdata[0]

connect spare_chan_c_1_or2_1   A   @input3499/X                            was spare_chan_c_1_tie_1
connect spare_chan_c_1_or2_1   B   @_34058_/Y                              was spare_chan_c_1_tie_1
connect spare_chan_c_1_or2_1   X   cr1_id_not_read                         was open
connect spare_chan_c_1_and2_1  A   @_34062_/Y                              was spare_chan_c_1_tie_3
connect spare_chan_c_1_and2_1  B   cr1_id_not_read                         was spare_chan_c_1_tie_3
connect spare_chan_c_1_and2_1  X   cr1_id_b1                               was open
connect _34063_                B1  cr1_id_b1                               was @_34062_/Y
