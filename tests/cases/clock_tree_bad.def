VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN amux ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 900000 500000 ) ;

ROW ROW_0 unithd 20240 20400 FS DO 1000 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 20240 23120 N DO 1000 BY 1 STEP 460 0 ;
ROW ROW_2 unithd 20240 25840 FS DO 1000 BY 1 STEP 460 0 ;
ROW ROW_3 unithd 20240 28560 N DO 1000 BY 1 STEP 460 0 ;

COMPONENTS 34 ;
- u_ram sky130_sram_2kbyte_1rw1r_32x512_8 + PLACED ( 40000 60000 ) N ;
- core_root sky130_fd_sc_hd__clkbuf_1 + PLACED ( 20240 20400 ) FS ;
- core_long_0 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 30240 20400 ) FS ;
- core_long_1 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 40240 20400 ) FS ;
- core_long_2 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 50240 20400 ) FS ;
- core_long_3 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 60240 20400 ) FS ;
- core_long_4 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 70240 20400 ) FS ;
- core_long_5 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 80240 20400 ) FS ;
- core_gate sky130_fd_sc_hd__sdlclkp_1 + PLACED ( 90240 20400 ) FS ;
- core_flop_0 sky130_fd_sc_hd__dfrtp_1 + PLACED ( 20240 23120 ) N ;
- core_flop_1 sky130_fd_sc_hd__dfrtp_1 + PLACED ( 40240 23120 ) N ;
- core_flop_2 sky130_fd_sc_hd__dfrtp_1 + PLACED ( 60240 23120 ) N ;
- core_flop_3 sky130_fd_sc_hd__dfrtp_1 + PLACED ( 80240 23120 ) N ;
- core_flop_4 sky130_fd_sc_hd__dfrtp_1 + PLACED ( 100240 23120 ) N ;
- hold1 sky130_fd_sc_hd__dlygate4sd3_1 + PLACED ( 120240 23120 ) N ;
- hold2 sky130_fd_sc_hd__dlygate4sd3_1 + PLACED ( 140240 23120 ) N ;
- hold3 sky130_fd_sc_hd__dlygate4sd3_1 + PLACED ( 160240 23120 ) N ;
- hold4 sky130_fd_sc_hd__dlygate4sd3_1 + PLACED ( 180240 23120 ) N ;
- hold5 sky130_fd_sc_hd__dlygate4sd3_1 + PLACED ( 200240 23120 ) N ;
- hold6 sky130_fd_sc_hd__dlygate4sd3_1 + PLACED ( 220240 23120 ) N ;
- cell_root sky130_fd_sc_hd__clkbuf_4 + PLACED ( 20240 25840 ) FS ;
- cell_flop_0 sky130_fd_sc_hd__dfrtp_1 + PLACED ( 40240 25840 ) FS ;
- cell_flop_1 sky130_fd_sc_hd__dfrtp_1 + PLACED ( 60240 25840 ) FS ;
- pkt_root sky130_fd_sc_hd__clkbuf_4 + PLACED ( 80240 25840 ) FS ;
- pkt_flop_0 sky130_fd_sc_hd__dfrtp_1 + PLACED ( 100240 25840 ) FS ;
- pkt_flop_1 sky130_fd_sc_hd__dfrtp_1 + PLACED ( 120240 25840 ) FS ;
- ring_root sky130_fd_sc_hd__clkbuf_1 + PLACED ( 140240 25840 ) FS ;
- ring_flop_0 sky130_fd_sc_hd__dfrtp_1 + PLACED ( 160240 25840 ) FS ;
- ring_flop_1 sky130_fd_sc_hd__dfrtp_1 + PLACED ( 180240 25840 ) FS ;
- ring_flop_2 sky130_fd_sc_hd__dfrtp_1 + PLACED ( 200240 25840 ) FS ;
- ring_flop_3 sky130_fd_sc_hd__dfrtp_1 + PLACED ( 220240 25840 ) FS ;
- tap_0 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 240240 20400 ) FS ;
- tap_1 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 240240 23120 ) N ;
- fill_0 sky130_fd_sc_hd__fill_8 + PLACED ( 250240 20400 ) FS ;
END COMPONENTS

PINS 6 ;
- clk_core + NET clk_core + DIRECTION INPUT + USE CLOCK ;
- clk_cell + NET clk_cell + DIRECTION INPUT + USE CLOCK ;
- clk_pkt + NET clk_pkt + DIRECTION INPUT + USE CLOCK ;
- clk_ring + NET clk_ring + DIRECTION INPUT + USE CLOCK ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
- enable + NET enable + DIRECTION INPUT + USE SIGNAL ;
END PINS

NETS 25 ;
- clk_core ( PIN clk_core ) ( core_root A ) ( u_ram clk0 ) + USE CLOCK ;
- core_clock_0 ( core_root X ) ( core_flop_0 CLK ) ( core_flop_1 CLK ) ( core_long_0 A ) ( core_gate CLK ) + USE CLOCK ;
- core_clock_1 ( core_long_0 X ) ( core_long_1 A ) + USE CLOCK ;
- core_clock_2 ( core_long_1 X ) ( core_long_2 A ) + USE CLOCK ;
- core_clock_3 ( core_long_2 X ) ( core_long_3 A ) + USE CLOCK ;
- core_clock_4 ( core_long_3 X ) ( core_long_4 A ) + USE CLOCK ;
- core_clock_5 ( core_long_4 X ) ( core_long_5 A ) + USE CLOCK ;
- core_clock_6 ( core_long_5 X ) ( core_flop_2 CLK ) ( u_ram clk1 ) + USE CLOCK ;
- core_gated ( core_gate GCLK ) ( core_flop_3 CLK ) ( core_flop_4 CLK ) + USE CLOCK ;
- enable ( PIN enable ) ( core_gate GATE ) ;
- scan_en ( PIN scan_en ) ( core_gate SCE ) ;
- core_data_0 ( core_flop_0 Q ) ( hold1 A ) ( u_ram addr0[0] ) ;
- core_read_0 ( u_ram dout0[0] ) ( core_flop_4 D ) ;
- core_data_1 ( hold1 X ) ( hold2 A ) ;
- core_data_2 ( hold2 X ) ( hold3 A ) ;
- core_data_3 ( hold3 X ) ( hold4 A ) ;
- core_data_4 ( hold4 X ) ( hold5 A ) ;
- core_data_5 ( hold5 X ) ( hold6 A ) ;
- core_data_6 ( hold6 X ) ( core_flop_1 D ) ;
- clk_cell ( PIN clk_cell ) ( cell_root A ) + USE CLOCK ;
- cell_clock ( cell_root X ) ( cell_flop_0 CLK ) ( cell_flop_1 CLK ) + USE CLOCK ;
- clk_pkt ( PIN clk_pkt ) ( pkt_root A ) + USE CLOCK ;
- pkt_clock ( pkt_root X ) ( pkt_flop_0 CLK ) ( pkt_flop_1 CLK ) + USE CLOCK ;
- clk_ring ( PIN clk_ring ) ( ring_root A ) + USE CLOCK ;
- ring_clock ( ring_root X ) ( ring_flop_0 CLK ) ( ring_flop_1 CLK ) ( ring_flop_2 CLK ) ( ring_flop_3 CLK ) + USE CLOCK ;
END NETS

END DESIGN
