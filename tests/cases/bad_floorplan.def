VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN amux ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5800000 1160000 ) ;
COMPONENTS 9 ;
    - u_pms.g_ram\[0\].u_ram.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 10000 101760 ) FS ;
    - u_pms.g_ram\[1\].u_ram.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 785220 101760 ) N ;
    - u_pcs.g_ram\[0\].u_ram.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1529040 101760 ) FS ;
    - u_pcs.g_ram\[1\].u_ram.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 2272860 101760 ) FS ;
    - u_pool.g_ram\[0\].u_ram.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 2300000 650000 ) N ;
    - u_pool.g_ram\[1\].u_ram.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 3013100 650000 ) N ;
    - u_pool.g_ram\[2\].u_ram.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 3756920 650000 ) N ;
    - u_pool.g_ram\[3\].u_ram.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 4500740 650000 ) N ;
    - u_tpl.g_ram\[0\].u_ram.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 5244560 650000 ) N ;
END COMPONENTS
PINS 4 ;
    - cell_in_valid + NET cell_in_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER met2 ( -140 -500 ) ( 140 500 )
      + PLACED ( 100000 1160000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER met3 ( -140 -500 ) ( 140 500 )
      + PLACED ( 0 500000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER met3 ( -140 -500 ) ( 140 500 )
      + PLACED ( 5800000 500000 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + LAYER met5 ( -140 -500 ) ( 140 500 )
      + PLACED ( 2990000 0 ) N ;
END PINS
NETS 4 ;
    - cell_in_valid ( PIN cell_in_valid ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) + USE SIGNAL ;
    - clk_core ( PIN clk_core ) + USE SIGNAL ;
END NETS
END DESIGN
