VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 16 ;
    - logic_0 INVx1_ASAP7_75t_SL ;
    - logic_1 NAND2x1_ASAP7_75t_SL ;
    - logic_2 BUFx2_ASAP7_75t_SL ;
    - logic_3 INVx1_ASAP7_75t_R ;
    - logic_4 NAND2x1_ASAP7_75t_R ;
    - logic_5 BUFx2_ASAP7_75t_R ;
    - logic_6 INVx1_ASAP7_75t_L ;
    - logic_7 NAND2x1_ASAP7_75t_L ;
    - logic_8 BUFx2_ASAP7_75t_L ;
    - logic_9 SDFHx1_ASAP7_75t_R ;
    - fill_0 FILLER_ASAP7_75t_R ;
    - fill_1 FILLERxp5_ASAP7_75t_R ;
    - fill_2 FILLER_ASAP7_75t_R ;
    - decap_0 DECAPx2_ASAP7_75t_R ;
    - tap_0 TAPCELL_ASAP7_75t_R ;
    - memory_0 fakeram7_64x256 ;
END COMPONENTS
END DESIGN
