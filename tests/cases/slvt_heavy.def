# ------------------------------------------------------------------------------
# slvt_heavy.def : ten placed cells, four of them SLVT
# ------------------------------------------------------------------------------
# The SLVT check must fail on this case: 40% of its cells are SLVT, above the
# specification's 35%. The tap cell is left out of the count.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 11 ;
    - tap_0 TAPCELL_ASAP7_75t_L + FIXED ( 1080 1080 ) N ;
    - inverter_0 INVx1_ASAP7_75t_L + PLACED ( 2000 1080 ) N ;
    - inverter_1 INVx1_ASAP7_75t_SL + PLACED ( 2500 1080 ) N ;
    - buffer_0 BUFx2_ASAP7_75t_L + PLACED ( 3000 1080 ) N ;
    - buffer_1 BUFx2_ASAP7_75t_SL + PLACED ( 3500 1080 ) N ;
    - nand_0 NAND2x1_ASAP7_75t_L + PLACED ( 4000 1080 ) N ;
    - nand_1 NAND2x1_ASAP7_75t_SL + PLACED ( 4500 1080 ) N ;
    - nor_0 NOR2x1_ASAP7_75t_L + PLACED ( 5000 1080 ) N ;
    - xor_0 XOR2xp5_ASAP7_75t_SL + PLACED ( 5500 1080 ) N ;
    - flop_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 6000 1080 ) N ;
    - flop_1 SDFHx1_ASAP7_75t_L + PLACED ( 7000 1080 ) N ;
END COMPONENTS
END DESIGN
