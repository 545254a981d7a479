name	kind	inputs	from	loads
flip12_ab_n	nand2	A=_038676_ B=_039124_	-	-
flip12_ab	inv	A=flip12_ab_n	-	-
flip12_n	nand2	A=flip12_ab B=_038681_	-	-
trap	xor2	A=_016928_ B=flip12_n	-	-
forward_n	inv	A=_038675_	-	-
credit	nor2	A=forward_n B=trap	_038675_	_092486_/A
context_load	inv	A=_020749_	-	-
trap_hold	ao22	A1=context_load A2=trap B1=_020749_ B2=trap_q	-	-
trap_flop	flop	D=trap_hold	-	-
trap_q	inv	A=trap_flop	-	-
disabled	nand2	A=_036980_ B=trap_flop	_008403_	u_header.g_h1[3].part[62]$_DFF_P_/D
enabled	inv	A=disabled	_036980_	_073727_/A
short_unknown	nand2	A=_007501_ B=_007440_	-	-
looked_up	nor2	A=_036365_ B=short_unknown	-	-
key_select_n	nand2	A=_007524_ B=looked_up	_035897_	_072685_/B2 _072687_/B1 _072690_/B3 _072693_/B3 _073112_/A2 _073115_/A2 _073118_/B3 _073121_/B3 _073124_/B3 _073127_/B3 _073130_/B3
