VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN amux ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 900000 700000 ) ;
COMPONENTS 3 ;
    - u_ram.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 100000 100000 ) FS ;
    - short_driver sky130_fd_sc_hd__buf_2 + PLACED ( 212000 527680 ) N ;
    - long_driver sky130_fd_sc_hd__buf_2 + PLACED ( 224000 560320 ) N ;
END COMPONENTS
NETS 2 ;
    - short_net ( short_driver X ) ( u_ram.u_macro din0[0] ) + USE SIGNAL
      + ROUTED met4 ( 215790 516200 ) ( * 520000 )
      NEW met3 ( 213500 520000 ) ( 215790 * )
      NEW met3 ( 215790 520000 ) M3M4_PR ;
    - long_net ( long_driver X ) ( u_ram.u_macro din0[1] ) + USE SIGNAL
      + ROUTED met4 ( 221230 516200 ) ( * 516900 )
      NEW met3 ( 221230 516900 ) ( 226000 * )
      NEW met4 ( 226000 516900 ) ( * 560000 )
      NEW met3 ( 221230 516900 ) M3M4_PR
      NEW met3 ( 226000 516900 ) M3M4_PR
      NEW met3 ( 226000 560000 ) M3M4_PR ;
END NETS
END DESIGN
