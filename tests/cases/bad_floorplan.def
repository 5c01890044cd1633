VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN murrelet_rse ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;

ROW ROW_0 asap7sc7p5t 2160 1620 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 1890 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 2160 12420 N DO 1000 BY 1 STEP 54 0 ;

COMPONENTS 4 ;
- u_arrival.u_context.u_ram_a.u_macro fakeregfile_64x64 + FIXED ( 20000 10000 ) S ;
- u_store.u_frame_buffer.g_slice[0].g_bank[0].u_ram.u_macro fakeram_256x128 + PLACED ( 30000 1000 ) FN ;
- u_arrival.u_ingress.beat_q_reg_0_ DFFHQNx1_ASAP7_75t_L + PLACED ( 21000 10260 ) N ;
- u_clock_mux.u_g4_select_sync.meta_reg DFFASRHQNx1_ASAP7_75t_L + PLACED ( 5000 1620 ) N ;
END COMPONENTS

PINS 3 ;
- tl_valid + NET tl_valid + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 200 )
    + PLACED ( 10000 59800 ) N ;
- axi_awvalid + NET axi_awvalid + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( 0 -12 ) ( 200 12 )
    + PLACED ( 0 30000 ) N ;
- rate_ack + NET rate_ack + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( 0 -12 ) ( 200 12 )
    + PLACED ( 30000 30000 ) N ;
END PINS

NETS 3 ;
- tl_valid ( PIN tl_valid ) ;
- axi_awvalid ( PIN axi_awvalid ) ;
- rate_ack ( PIN rate_ack ) ;
END NETS

END DESIGN
