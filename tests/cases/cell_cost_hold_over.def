VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sgu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 5 ;
    - u_ctrl.busy_reg SDFHx1_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - u_ctrl._001_ INVx2_ASAP7_75t_R + PLACED ( 6480 1080 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 7560 1080 ) N ;
    - hold2 BUFx2_ASAP7_75t_R + PLACED ( 8640 1080 ) N ;
    - TAP_TAPCELL_ROW_0_1 TAPCELL_ASAP7_75t_L + PLACED ( 0 1080 ) N ;
END COMPONENTS
NETS 3 ;
    - start_n ( u_ctrl._001_ Y ) ( hold1 A ) ( hold2 A ) ;
    - scan_padded ( hold1 Y ) ( u_ctrl.busy_reg SI ) ;
    - data_padded ( hold2 Y ) ( u_ctrl.busy_reg D ) ;
END NETS
END DESIGN
