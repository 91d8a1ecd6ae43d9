VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dfb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 600000 300000 ) ;
ROW ROW_16 CoreSite 4800 60480 N DO 1240 BY 1 STEP 480 0 ;
ROW ROW_20 CoreSite 4800 75600 N DO 1240 BY 1 STEP 480 0 ;
ROW ROW_21 CoreSite 4800 79380 FS DO 1240 BY 1 STEP 480 0 ;
ROW ROW_26 CoreSite 4800 98280 N DO 1240 BY 1 STEP 480 0 ;
ROW ROW_27 CoreSite 4800 102060 FS DO 1240 BY 1 STEP 480 0 ;
ROW ROW_28 CoreSite 4800 105840 N DO 1240 BY 1 STEP 480 0 ;
ROW ROW_32 CoreSite 4800 120960 N DO 1240 BY 1 STEP 480 0 ;
ROW ROW_33 CoreSite 4800 124740 FS DO 1240 BY 1 STEP 480 0 ;
ROW ROW_41 CoreSite 4800 154980 FS DO 1240 BY 1 STEP 480 0 ;
ROW ROW_75 CoreSite 4800 283500 FS DO 1240 BY 1 STEP 480 0 ;
COMPONENTS 35 ;
    - ANTENNA_1 sg13g2_antennanp + PLACED ( 520320 102060 ) FS ;
    - DECAP_0 sg13g2_decap_8 + SOURCE DIST + PLACED ( 10080 283500 ) FS ;
    - FILLER_0 sg13g2_fill_8 + SOURCE DIST + PLACED ( 580320 283500 ) FS ;
    - _001_ sg13g2_inv_1 + PLACED ( 40320 98280 ) N ;
    - _002_ sg13g2_nand2_1 + PLACED ( 120000 60480 ) N ;
    - _003_ sg13g2_sdfrbpq_1 + PLACED ( 200160 98280 ) N ;
    - _004_ sg13g2_a21oi_1 + PLACED ( 270240 120960 ) N ;
    - _005_ sg13g2_o21ai_1 + PLACED ( 340320 75600 ) N ;
    - _006_ sg13g2_xnor2_1 + PLACED ( 400320 124740 ) FS ;
    - _007_ sg13g2_sdfrbpq_1 + PLACED ( 520320 98280 ) N ;
    - _008_ sg13g2_buf_8 + PLACED ( 560160 79380 ) FS ;
    - _009_ sg13g2_mux2_1 + PLACED ( 480000 154980 ) FS ;
    - _010_ sg13g2_tielo + PLACED ( 200160 102060 ) FS ;
    - spare_g000_aoi0 sg13g2_a21oi_1 + PLACED ( 147840 102060 ) FS ;
    - spare_g000_buf0 sg13g2_buf_8 + PLACED ( 156480 102060 ) FS ;
    - spare_g000_diode0 sg13g2_antennanp + PLACED ( 162720 102060 ) FS ;
    - spare_g000_inv0 sg13g2_inv_1 + PLACED ( 140160 102060 ) FS ;
    - spare_g000_inv1 sg13g2_inv_1 + PLACED ( 141600 102060 ) FS ;
    - spare_g000_mux0 sg13g2_mux2_1 + PLACED ( 143040 102060 ) FS ;
    - spare_g000_nand0 sg13g2_nand2_1 + PLACED ( 156960 98280 ) N ;
    - spare_g000_nor0 sg13g2_nor2_1 + PLACED ( 160800 98280 ) N ;
    - spare_g000_sdff0 sg13g2_sdfrbpq_1 + PLACED ( 140160 98280 ) N ;
    - spare_g000_tie0 sg13g2_tielo + PLACED ( 141600 105840 ) N ;
    - spare_g000_tie1 sg13g2_tielo + PLACED ( 143520 105840 ) N ;
    - spare_g001_aoi0 sg13g2_a21oi_1 + PLACED ( 447840 102060 ) FS ;
    - spare_g001_buf0 sg13g2_buf_8 + PLACED ( 456480 102060 ) FS ;
    - spare_g001_diode0 sg13g2_antennanp + PLACED ( 462720 102060 ) FS ;
    - spare_g001_inv0 sg13g2_inv_1 + PLACED ( 440160 102060 ) FS ;
    - spare_g001_inv1 sg13g2_inv_1 + PLACED ( 441600 102060 ) FS ;
    - spare_g001_mux0 sg13g2_mux2_1 + PLACED ( 443040 102060 ) FS ;
    - spare_g001_nand0 sg13g2_nand2_1 + PLACED ( 456960 98280 ) N ;
    - spare_g001_nor0 sg13g2_nor2_1 + PLACED ( 460800 98280 ) N ;
    - spare_g001_sdff0 sg13g2_sdfrbpq_1 + PLACED ( 440160 98280 ) N ;
    - spare_g001_tie0 sg13g2_tielo + PLACED ( 441600 105840 ) N ;
    - u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 90000 175000 ) N ;
END COMPONENTS
PINS 4 ;
    - beam_valid + NET beam_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 100380 ) N ;
    - det_valid + NET det_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 599640 81060 ) N ;
    - sclk + NET sclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 300000 360 ) N ;
    - sresetn + NET sresetn + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 310080 360 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 4800 102060 ) ( 600000 102060 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 4800 109620 ) ( 600000 109620 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 4800 98280 ) ( 600000 98280 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 4800 105840 ) ( 600000 105840 ) ;
END SPECIALNETS
NETS 18 ;
    - _n01_ ( _001_ Y ) ( _002_ A ) + USE SIGNAL
      + ROUTED Metal2 ( 41040 100170 ) ( * 62370 )
      NEW Metal1 ( 41040 62370 ) ( 120480 * ) ;
    - _n02_ ( _002_ Y ) ( _003_ D ) ( _004_ A1 ) + USE SIGNAL ;
    - _n03_ ( _003_ Q ) ( _004_ A2 ) ( _005_ A1 ) + USE SIGNAL ;
    - _n04_ ( _004_ Y ) ( _005_ A2 ) ( _006_ A ) + USE SIGNAL ;
    - _n05_ ( _005_ Y ) ( _006_ B ) + USE SIGNAL ;
    - _n06_ ( _006_ Y ) ( _007_ D ) ( ANTENNA_1 A ) ( _009_ A0 ) + USE SIGNAL ;
    - _n07_ ( _007_ Q ) ( _008_ A ) ( _009_ A1 ) + USE SIGNAL ;
    - _n08_ ( _009_ X ) ( u_macro A_DIN[0] ) + USE SIGNAL ;
    - _n09_ ( _010_ L_LO ) ( _003_ SCE ) ( _003_ SCD ) ( _007_ SCE ) ( _007_ SCD ) ( _009_ S )
      ( _004_ B1 ) ( _005_ B1 ) + USE SIGNAL ;
    - beam_valid ( PIN beam_valid ) ( _001_ A ) + USE SIGNAL ;
    - det_valid ( PIN det_valid ) ( _008_ X ) + USE SIGNAL ;
    - sclk ( PIN sclk ) ( _003_ CLK ) ( _007_ CLK ) ( u_macro A_CLK ) + USE CLOCK ;
    - spare_g000_buf0_X ( spare_g000_buf0 X ) + USE SIGNAL ;
    - spare_g000_tie0_L_LO ( spare_g000_tie0 L_LO ) ( spare_g000_sdff0 D ) ( spare_g000_sdff0 SCD ) ( spare_g000_sdff0 SCE )
      ( spare_g000_sdff0 RESET_B ) ( spare_g000_sdff0 CLK ) ( spare_g000_nand0 A ) ( spare_g000_nand0 B )
      ( spare_g000_nor0 A ) ( spare_g000_nor0 B ) + USE SIGNAL ;
    - spare_g000_tie1_L_LO ( spare_g000_tie1 L_LO ) ( spare_g000_inv0 A ) ( spare_g000_inv1 A ) ( spare_g000_mux0 A0 )
      ( spare_g000_mux0 A1 ) ( spare_g000_mux0 S ) ( spare_g000_aoi0 A1 ) ( spare_g000_aoi0 A2 ) ( spare_g000_aoi0 B1 )
      ( spare_g000_buf0 A ) + USE SIGNAL ;
    - spare_g001_tie0_L_LO ( spare_g001_tie0 L_LO ) ( spare_g001_sdff0 D ) ( spare_g001_sdff0 SCD ) ( spare_g001_sdff0 SCE )
      ( spare_g001_sdff0 RESET_B ) ( spare_g001_sdff0 CLK ) ( spare_g001_nand0 A ) ( spare_g001_nand0 B )
      ( spare_g001_nor0 A ) ( spare_g001_nor0 B )
      ( spare_g001_inv0 A ) ( spare_g001_inv1 A ) ( spare_g001_mux0 A0 ) ( spare_g001_mux0 A1 ) ( spare_g001_mux0 S )
      ( spare_g001_aoi0 A1 ) ( spare_g001_aoi0 A2 ) ( spare_g001_aoi0 B1 )
      ( spare_g001_buf0 A ) + USE SIGNAL
      + ROUTED Metal1 ( 442560 107730 ) ( 458000 * )
      NEW Metal2 ( 458000 107730 ) ( * 100170 ) ;
    - spare_g001_nand0_Y ( spare_g001_nand0 Y ) + USE SIGNAL ;
    - sresetn ( PIN sresetn ) ( _003_ RESET_B ) ( _007_ RESET_B ) + USE SIGNAL ;
END NETS
END DESIGN
