# expect: macros: u_key.g_way\[1\].u_sram.g_row\[0\].u_macro in column 1 is FN, not N
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eru ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 195156 389070 ) ;
COMPONENTS 12 ;
    - u_key.g_way\[0\].u_sram.g_row\[0\].u_macro fakeram_256x128 + FIXED ( 1080 1080 ) FN ;
    - u_key.g_way\[0\].u_sram.g_row\[1\].u_macro fakeram_256x128 + FIXED ( 1080 85080 ) FN ;
    - u_key.g_way\[1\].u_sram.g_row\[0\].u_macro fakeram_256x128 + FIXED ( 32198 1080 ) FN ;
    - u_key.g_way\[1\].u_sram.g_row\[1\].u_macro fakeram_256x128 + FIXED ( 32198 85080 ) N ;
    - u_key.g_way\[2\].u_sram.g_row\[0\].u_macro fakeram_256x128 + FIXED ( 48918 1080 ) FN ;
    - u_key.g_way\[2\].u_sram.g_row\[1\].u_macro fakeram_256x128 + FIXED ( 48918 85080 ) FN ;
    - u_key.g_way\[3\].u_sram.g_row\[0\].u_macro fakeram_256x128 + FIXED ( 80036 1080 ) N ;
    - u_key.g_way\[3\].u_sram.g_row\[1\].u_macro fakeram_256x128 + FIXED ( 80036 85080 ) N ;
    - u_ctx.g_word\[0\].u_sram.u_macro fakeram7_2048x39 + FIXED ( 96756 1080 ) FN ;
    - u_ctx.g_word\[1\].u_sram.u_macro fakeram7_2048x39 + FIXED ( 125086 1080 ) N ;
    - u_ctx.g_word\[2\].u_sram.u_macro fakeram7_2048x39 + FIXED ( 145416 1080 ) FN ;
    - u_ctx.g_word\[3\].u_sram.u_macro fakeram7_2048x39 + FIXED ( 173746 1080 ) N ;
END COMPONENTS
END DESIGN
