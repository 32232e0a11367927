VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2700 1080 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 50 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 50 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 50 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 50 BY 1 STEP 54 0 ;
COMPONENTS 19 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + PLACED ( 0 270 ) FS ;
    - TAP_2 TAPCELL_ASAP7_75t_R + PLACED ( 0 540 ) N ;
    - TAP_3 TAPCELL_ASAP7_75t_R + PLACED ( 0 810 ) FS ;
    - u_scan0 SDFHx1_ASAP7_75t_R + PLACED ( 108 0 ) N ;
    - u_scan1 SDFHx1_ASAP7_75t_R + PLACED ( 108 270 ) FS ;
    - u_flop0 DFFHQNx1_ASAP7_75t_R + PLACED ( 108 540 ) N ;
    - u_and0 AND2x2_ASAP7_75t_L + PLACED ( 1188 540 ) N ;
    - u_and1 AND2x2_ASAP7_75t_L + PLACED ( 1512 540 ) N ;
    - port_hold_7 HB4xp67_ASAP7_75t_R + PLACED ( 108 810 ) FS ;
    - port_hold_8 HB4xp67_ASAP7_75t_R + PLACED ( 486 810 ) FS ;
    - u_nand0 NAND2xp5_ASAP7_75t_SL + PLACED ( 1458 0 ) N ;
    - u_nand1 NAND2xp5_ASAP7_75t_SL + PLACED ( 1458 270 ) FS ;
    - u_inv0 INVx1_ASAP7_75t_SL + PLACED ( 1674 0 ) N ;
    - u_inv1 INVx1_ASAP7_75t_R + PLACED ( 1674 270 ) FS ;
    - u_inv2 INVx1_ASAP7_75t_R + PLACED ( 1836 540 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 864 810 ) FS ;
    - FILLER_0_0 FILLER_ASAP7_75t_R + PLACED ( 2268 0 ) N ;
    - FILLER_1_0 DECAPx1_ASAP7_75t_R + PLACED ( 2268 270 ) FS ;
END COMPONENTS
END DESIGN
