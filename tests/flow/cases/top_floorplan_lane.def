VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN resolver_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
COMPONENTS 5 ;
    - g_bank\[0\].u_bank.u_ram fakeram_256x64 + FIXED ( 2000 2000 ) N ;
    - g_bank\[1\].u_bank.u_ram fakeram_256x64 + FIXED ( 12000 2000 ) N ;
    - g_bank\[2\].u_bank.u_ram fakeram_256x64 + FIXED ( 22000 2000 ) FN ;
    - g_bank\[3\].u_bank.u_ram fakeram_256x64 + FIXED ( 30000 2000 ) FN ;
    - _1_ BUFx2_ASAP7_75t_R + PLACED ( 20000 30000 ) N ;
END COMPONENTS
END DESIGN
