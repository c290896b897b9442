# Ten logic cells, four of them SLVT (40%), beside two taps that the count leaves out
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10800 ) ;
COMPONENTS 12 ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_R + PLACED ( 0 270 ) FS ;
    - flop_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
    - flop_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 270 ) FS ;
    - gate_0 NAND2x1_ASAP7_75t_SL + PLACED ( 3240 0 ) N ;
    - gate_1 NOR2x1_ASAP7_75t_SL + PLACED ( 3672 0 ) N ;
    - gate_2 AO21x1_ASAP7_75t_SL + PLACED ( 3240 270 ) FS ;
    - gate_3 INVx1_ASAP7_75t_SL + PLACED ( 3888 270 ) FS ;
    - gate_4 INVx2_ASAP7_75t_R + PLACED ( 4320 0 ) N ;
    - gate_5 BUFx2_ASAP7_75t_R + PLACED ( 4320 270 ) FS ;
    - gate_6 OR2x2_ASAP7_75t_L + PLACED ( 4968 0 ) N ;
    - gate_7 AND2x2_ASAP7_75t_R + PLACED ( 4968 270 ) FS ;
END COMPONENTS
END DESIGN
