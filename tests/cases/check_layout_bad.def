VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN nru ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 1000000 ) ;
ROW ROW_0 unithd 10120 10880 N DO 2000 BY 1 STEP 460 0 ;
COMPONENTS 3 ;
- u_core.u_table.g_copy\[0\].g_macro\[0\].u_sram.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 20000 20000 ) S ;
- stray_flop sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 30000 460000 ) N ;
- stray_gate sky130_fd_sc_hd__inv_1 + PLACED ( 900000 10880 ) N ;
END COMPONENTS
PINS 3 ;
- name_data[0] + NET name_data[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER met3 ( -140 -140 ) ( 140 140 ) + PLACED ( 999860 500000 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER met5 ( -800 -800 ) ( 800 800 ) + PLACED ( 500000 999200 ) N ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER met2 ( -140 -140 ) ( 140 140 ) + PLACED ( 900000 140 ) N ;
END PINS
NETS 3 ;
- name_data[0] ( PIN name_data[0] ) ( stray_gate A ) ;
- scan_in[0] ( PIN scan_in[0] ) ;
- clk ( PIN clk ) ( stray_flop CLK ) ;
END NETS
END DESIGN
