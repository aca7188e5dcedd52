VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN nru ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 1000000 ) ;
ROW ROW_0 unithd 10120 10880 N DO 2000 BY 1 STEP 460 0 ;
COMPONENTS 9 ;
- u_core.u_table.g_copy\[0\].g_macro\[0\].u_sram.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 20000 20000 ) S ;
- stray_flop sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 30000 460000 ) N ;
- stray_gate sky130_fd_sc_hd__inv_1 + PLACED ( 900000 10880 ) N ;
- chain_in_buffer sky130_fd_sc_hd__bufbuf_8 + PLACED ( 600000 10880 ) N ;
- chain_in_inverter sky130_fd_sc_hd__inv_1 + PLACED ( 610000 10880 ) N ;
- chain_flop sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 620000 10880 ) N ;
- chain_out_inverter_a sky130_fd_sc_hd__inv_1 + PLACED ( 640000 10880 ) N ;
- chain_out_inverter_b sky130_fd_sc_hd__clkinv_2 + PLACED ( 650000 10880 ) N ;
- chain_out_buffer sky130_fd_sc_hd__bufbuf_16 + PLACED ( 660000 10880 ) N ;
END COMPONENTS
PINS 5 ;
- name_data[0] + NET name_data[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER met3 ( -140 -140 ) ( 140 140 ) + PLACED ( 999860 500000 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER met5 ( -800 -800 ) ( 800 800 ) + PLACED ( 500000 999200 ) N ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER met2 ( -140 -140 ) ( 140 140 ) + PLACED ( 900000 140 ) N ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER met2 ( -140 -140 ) ( 140 140 ) + PLACED ( 600000 140 ) N ;
- scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER met2 ( -140 -140 ) ( 140 140 ) + PLACED ( 700000 140 ) N ;
END PINS
NETS 9 ;
- name_data[0] ( PIN name_data[0] ) ( stray_gate A )
  + ROUTED met5 ( 900000 500000 ) ( 998400 * ) ;
- scan_in[0] ( PIN scan_in[0] ) ;
- clk ( PIN clk ) ( stray_flop CLK ) ( chain_flop CLK ) ;
- scan_in[1] ( PIN scan_in[1] ) ( chain_in_buffer A ) ;
- chain_in ( chain_in_buffer X ) ( chain_in_inverter A ) ;
- chain_in_inverted ( chain_in_inverter Y ) ( chain_flop SCD ) ;
- chain_q ( chain_flop Q ) ( chain_out_inverter_a A ) ;
- chain_q_inverted ( chain_out_inverter_a Y ) ( chain_out_inverter_b A ) ;
- chain_out ( chain_out_inverter_b Y ) ( chain_out_buffer A ) ;
- scan_out[1] ( chain_out_buffer X ) ( PIN scan_out[1] ) ;
END NETS
END DESIGN
