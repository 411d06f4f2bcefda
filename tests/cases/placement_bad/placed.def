VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN jawfish_ind ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 62500 ) ( 50000 62500 ) ( 50000 31250 ) ( 100000 31250 ) ( 100000 0 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1772 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 50000 FS DO 185 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - g_channel\[0\].u_map_ram.u_sram fakeram_256x64 + FIXED ( 52000 2160 ) N ;
    - g_channel\[1\].u_map_ram.u_sram fakeram_256x64 + FIXED ( 71000 2160 ) N ;
    - u_core.a$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 9990 2160 ) N ;
    - u_core.b$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 11988 2160 ) N ;
    - u_ring.u_sync.sync_stage1$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 13986 2160 ) N ;
    - in_notch INVx1_ASAP7_75t_L + PLACED ( 80028 50000 ) N ;
    - in_channel INVx1_ASAP7_75t_L + PLACED ( 69498 2160 ) N ;
END COMPONENTS
PINS 6 ;
    - adc_data[0] + NET adc_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 20000 62458 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 5000 62458 ) N ;
    - ch_strobe[0] + NET ch_strobe[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 30000 42 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 40000 62458 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 42000 62458 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 43000 62458 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 2160 2160 ) ( 97840 2160 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 2160 2160 ) ( 97840 2160 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 2160 2430 ) ( 97840 2430 ) ;
END SPECIALNETS
NETS 6 ;
    - core_clk ( PIN core_clk ) ( u_core.a$_DFF_P_ CLK ) ( u_core.b$_DFF_P_ CLK ) ( u_ring.u_sync.sync_stage1$_DFF_P_ CLK ) ;
    - scan_en ( PIN scan_en ) ( u_core.a$_DFF_P_ SE ) ( u_ring.u_sync.sync_stage1$_DFF_P_ SE ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_core.a$_DFF_P_ SI ) ;
    - chain_0_1 ( u_core.a$_DFF_P_ QN ) ( u_ring.u_sync.sync_stage1$_DFF_P_ SI ) ( in_notch A ) ;
    - scan_out[0] ( u_ring.u_sync.sync_stage1$_DFF_P_ QN ) ( PIN scan_out[0] ) ;
    - adc_data[0] ( PIN adc_data[0] ) ( in_channel A )
      + ROUTED M9 ( 20000 62000 ) ( 20000 40000 ) ;
END NETS
END DESIGN
