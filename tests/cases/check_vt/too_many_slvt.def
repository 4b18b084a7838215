VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12960 2700 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 200 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1080 ) N ;
    - inverter_0 INVx1_ASAP7_75t_SL + PLACED ( 1296 1080 ) N ;
    - inverter_1 INVx1_ASAP7_75t_SL + PLACED ( 1512 1080 ) N ;
    - nand_0 NAND2xp5_ASAP7_75t_SL + PLACED ( 1728 1080 ) N ;
    - buffer_0 BUFx2_ASAP7_75t_SL + PLACED ( 2160 1080 ) N ;
    - inverter_2 INVx1_ASAP7_75t_L + PLACED ( 2808 1080 ) N ;
    - nand_1 NAND2xp5_ASAP7_75t_L + PLACED ( 3024 1080 ) N ;
    - inverter_3 INVx1_ASAP7_75t_R + PLACED ( 1296 1350 ) FS ;
    - nand_2 NAND2xp5_ASAP7_75t_R + PLACED ( 1512 1350 ) FS ;
    - flop_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1944 1350 ) FS ;
END COMPONENTS
END DESIGN
