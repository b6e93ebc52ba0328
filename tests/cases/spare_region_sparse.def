VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sgu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 10000 ) ;
COMPONENTS 21 ;
    - spare_0_nand NAND2x1_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - spare_0_nor NOR2x1_ASAP7_75t_L + PLACED ( 1404 1080 ) N ;
    - spare_0_inv INVx1_ASAP7_75t_L + PLACED ( 1728 1080 ) N ;
    - spare_0_buf BUFx2_ASAP7_75t_L + PLACED ( 1890 1080 ) N ;
    - spare_0_tielo TIELOx1_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
    - spare_0_ao22 AO22x1_ASAP7_75t_L + PLACED ( 2322 1080 ) N ;
    - spare_0_xor XOR2x1_ASAP7_75t_L + PLACED ( 2808 1080 ) N ;
    - spare_0_flop SDFHx1_ASAP7_75t_L + PLACED ( 3456 1080 ) N ;
    - spare_0_tiehi TIEHIx1_ASAP7_75t_L + PLACED ( 4806 1080 ) N ;
    - spare_1_nand NAND2x1_ASAP7_75t_L + PLACED ( 10800 1080 ) N ;
    - spare_1_nor NOR2x1_ASAP7_75t_L + PLACED ( 11124 1080 ) N ;
    - spare_1_inv INVx1_ASAP7_75t_L + PLACED ( 11448 1080 ) N ;
    - spare_1_buf BUFx2_ASAP7_75t_L + PLACED ( 11610 1080 ) N ;
    - spare_1_tielo TIELOx1_ASAP7_75t_L + PLACED ( 11880 1080 ) N ;
    - spare_1_ao22 AO22x1_ASAP7_75t_L + PLACED ( 12042 1080 ) N ;
    - spare_1_xor XOR2x1_ASAP7_75t_L + PLACED ( 12528 1080 ) N ;
    - spare_1_tiehi TIEHIx1_ASAP7_75t_L + PLACED ( 13176 1080 ) N ;
    - u_ahb_regs._053_ NAND2x1_ASAP7_75t_R + PLACED ( 6480 1080 ) N ;
    - logic_far NAND2x1_ASAP7_75t_R + PLACED ( 60480 1080 ) N ;
    - logic_farther BUFx2_ASAP7_75t_R + PLACED ( 90720 1080 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 0 1080 ) N ;
END COMPONENTS
NETS 2 ;
    - spare_0_low ( spare_0_nand A ) ( spare_0_nand B ) ( spare_0_nor A ) ( spare_0_nor B ) ( spare_0_inv A ) ( spare_0_buf A )
      ( spare_0_tielo L ) ( spare_0_ao22 A1 ) ( spare_0_ao22 A2 ) ( spare_0_ao22 B1 ) ( spare_0_ao22 B2 ) ( spare_0_xor A )
      ( spare_0_xor B ) ( spare_0_flop CLK ) ( spare_0_flop D ) ( spare_0_flop SE ) ( spare_0_flop SI ) + USE SIGNAL ;
    - spare_1_low ( spare_1_nand A ) ( spare_1_nand B ) ( spare_1_nor A ) ( spare_1_nor B ) ( spare_1_inv A ) ( spare_1_buf A )
      ( spare_1_tielo L ) ( spare_1_ao22 A1 ) ( spare_1_ao22 A2 ) ( spare_1_ao22 B1 ) ( spare_1_ao22 B2 ) ( spare_1_xor A )
      ( spare_1_xor B ) + USE SIGNAL ;
END NETS
END DESIGN
