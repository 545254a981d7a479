# expect: scan: chain 0 holds flops of ['clk_ahb'], not clk_core alone
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eru ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 195156 389070 ) ;
COMPONENTS 2 ;
    - u_fabric_flop SDFHx1_ASAP7_75t_R + PLACED ( 100000 300000 ) N ;
    - u_buffer BUFx2_ASAP7_75t_R + PLACED ( 100540 300000 ) N ;
END COMPONENTS
PINS 3 ;
    - clk_ahb + NET clk_ahb + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 4 ;
    - clk_ahb ( PIN clk_ahb ) ( u_fabric_flop CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_fabric_flop SI ) + USE SIGNAL ;
    - chain_0 ( u_fabric_flop QN ) ( u_buffer A ) + USE SIGNAL ;
    - scan_out[0] ( u_buffer Y ) ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
