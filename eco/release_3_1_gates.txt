# Release 3.1 on spare cells: the RELEASE word at 0x140 in 3.0's netlist
# gate NAME FUNCTION INPUT...   an input is a net of 3.0 or @GATE
# drive NAME INSTANCE/PIN       moves the pin onto the gate's output

# Bits 0 and 8: replace the last inverter ahead of D by OAI21(rst, ~T, its input)
gate bit0 OAI21 _1044_ @tn _1062_
drive bit0 u_regs.u_regs_apb.prdata[0]$_SDFFE_PP0P_/D
gate bit8 OAI21 _1044_ @tn _2238_
drive bit8 u_regs.u_regs_apb.prdata[8]$_SDFFE_PP0P_/D

# PSLVERR: cleared for RELEASE after the reset term, as the inverter it replaces
gate error NOR2 _2797_ @u
drive error u_regs.u_regs_apb.pslverr$_SDFFE_PP0P_/D

# Bit 9: the OAI21 ahead of D already carries the reset, so the term is ORed behind it
gate bit9 AO22 _2805_ net1359 net1359 @t
drive bit9 u_regs.u_regs_apb.prdata[9]$_SDFFE_PP0P_/D

# Bits 17, 21, 22, 23 and 26: D = AND3(nrst, q, hold) becomes AND3(nrst, x, x)
# with x = q & hold | T, so the reset input stays as 3.0 has it
gate bit17 AO22 net449 net1362 @twest @twest
drive bit17 _4064_/B
drive bit17 _4064_/C
gate bit21 AO22 net454 net1362 @twest @twest
drive bit21 _4068_/B
drive bit21 _4068_/C
gate bit22 AO22 net455 net1362 @twest @twest
drive bit22 _4069_/B
drive bit22 _4069_/C
gate bit23 AO22 net456 net1362 @teast @teast
drive bit23 _4070_/B
drive bit23 _4070_/C
gate bit26 AO22 net459 net1362 @teast @teast
drive bit26 _4073_/B
drive bit26 _4073_/C

# Read strobe of RELEASE: T = psel & idle & !pwrite & word 80, U without pwrite.
# T reaches the far clusters through two spare buffers, since one x1 gate
# over all of them broke the slew limit.
gate twest BUF @t
gate teast BUF @t
gate t NOR2 @un net412
gate tn INV @t
gate u INV @un
gate un NAND2 @sel _1041_

# Word 80: paddr[11:2] = 0001010000; _1015_ is !p11 & !p10, _1020_ is p3 | p2.
# net374 (paddr[5]) keeps its M6 and M7 wires, and the router adds a branch.
gate sel NOR2 @k _1020_
gate k NAND2 @f @low54
gate f NOR2 @high @ones
gate high NAND2 _1015_ @low97
gate ones NAND2 net377 net375
gate low97 NOR2 net378 net376
gate low54 NOR2 net374 net373
