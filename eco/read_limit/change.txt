# Revision 1.2 as gates on the derivative's synthesized netlist
#
# gate NAME FUNCTION PIN=SIGNAL ...   (AND2 and OR2 take A and B)
# flop NAME REGISTER D=SIGNAL clock=INSTANCE
# rewire INSTANCE/PIN from SIGNAL to SIGNAL
#
# A signal is INSTANCE/PIN (the net on that pin of the derivative's netlist),
# a gate or flop of this list, or 0 or 1 (the spare cell's tie). A flop takes
# the clock net of the named instance, and stands in the netlist of record
# under its register's name. A function may be made by any spare cell that
# the plan lists for it, with the unused inputs tied.

# Flops on the main clock come first, since their banks' clock nets are the
# most sensitive to the wire that a spare flop adds.

# Head's limit, taken with SHIFT at the descriptor transfer
gate head_next0      NOR2 A=main5 B=_068077_/B
gate head_next1      NOR2 A=main6 B=_068077_/B
flop head0 u_round.limit[0] D=head_next0 clock=u_round.shift[0]$_DFF_P_
flop head1 u_round.limit[1] D=head_next1 clock=u_round.shift[0]$_DFF_P_

# LIMIT in the config word and its main-domain copy
gate main_next5      NOR2 A=word5 B=_068383_/B
gate main_next6      NOR2 A=word6 B=_068383_/B
flop main5 u_regs.config_main[5] D=main_next5 clock=u_regs.config_main[4]$_DFF_P_
flop main6 u_regs.config_main[6] D=main_next6 clock=u_regs.config_main[4]$_DFF_P_
flop word5 u_regs.config_word[5] D=limit0 clock=u_regs.config_word[4]$_DFF_P_
flop word6 u_regs.config_word[6] D=limit1 clock=u_regs.config_word[4]$_DFF_P_

# Address decode of KEYREADS (0x018) from the existing partial decodes
gate decode_bits     NOR2 A=u_regs.paddr_reg[3]$_DFF_P_/QN B=_074714_/Y
gate decode_high     AND2 A=_048075_/Y B=_048074_/Y
gate decode_low      AND2 A=_074709_/Y B=decode_bits
gate hit_keyreads    AND2 A=decode_high B=decode_low

# A KEYREADS write starts a config transfer like CTRL and SHIFT
gate config_hit      OR2 A=_048077_/Y B=hit_keyreads
rewire _048078_/C from _048077_/Y to config_hit

# 0x018 is mapped: no error response
gate error_hit       NOR2 A=_074712_/Y B=hit_keyreads
rewire _075929_/B from _074711_/Y to error_hit

# SHIFT holds on a KEYREADS write
gate keyreads_load_n NAND2 A=hit_keyreads B=_048101_/Y
gate shift_hold_n    AND2 A=_074404_/Y B=keyreads_load_n
rewire _074406_/A from _074404_/Y to shift_hold_n
rewire _074407_/A1 from _074404_/Y to shift_hold_n
rewire _074409_/A1 from _074404_/Y to shift_hold_n
rewire _074411_/A1 from _074404_/Y to shift_hold_n
rewire _074413_/A1 from _074404_/Y to shift_hold_n

# KEYREADS register, on the CTRL and SHIFT bank's clock gate
gate keyreads_load   INV A=keyreads_load_n
gate keyreads_keep   NOR2 A=hit_keyreads B=u_regs.u_apb_reset.stage3$_DFF_P_/QN
gate limit0          INV A=keyreads0
gate limit1          INV A=keyreads1
gate keyreads_next0  AO22 A1=keyreads_load A2=_074405_/Y B1=keyreads_keep B2=limit0
gate keyreads_next1  AO22 A1=keyreads_load A2=_074408_/Y B1=keyreads_keep B2=limit1
flop keyreads0 u_regs.keyreads_limit[0] D=keyreads_next0 clock=u_regs.shift_value[0]$_DFFE_PP_
flop keyreads1 u_regs.keyreads_limit[1] D=keyreads_next1 clock=u_regs.shift_value[0]$_DFFE_PP_

# KEYREADS readback and ID bit 0
gate read_enable     NOR2 A=u_regs.u_apb_reset.stage3$_DFF_P_/QN B=_048068_/Y
gate read_keyreads   AND2 A=read_enable B=hit_keyreads
gate read_data1      AO21 A1=read_keyreads A2=limit1 B=_074727_/Y
rewire u_regs.apb_prdata[1]$_DFF_P_/D from _074727_/Y to read_data1
gate read_limit0     AO21 A1=read_keyreads A2=limit0 B=_074725_/Y
gate read_data0      AO21 A1=read_enable A2=_074710_/Y B=read_limit0
rewire u_regs.apb_prdata[0]$_DFF_P_/D from _074725_/Y to read_data0

# Limit compare on the tag count, as a term of the full flag in walk_read
gate limit_set       NAND2 A=head0 B=head1
gate count_64        NAND2 A=u_gather.u_tags.count[7]$_DFF_P_/QN B=u_gather.u_tags.count[6]$_DFF_P_/QN
gate count_32        NOR2 A=head1 B=u_gather.u_tags.count[5]$_DFF_P_/QN
gate limit_reached   AO21 A1=limit_set A2=count_64 B=count_32
gate tags_full       OR2 A=limit_reached B=_045905_/Y
rewire _045908_/B from _045905_/Y to tags_full
