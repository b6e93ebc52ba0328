VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sgu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 250560 126360 ) ;
COMPONENTS 83 ;
    - spare_1_ao22 AO22x1_ASAP7_75t_L + PLACED ( 14526 73980 ) N ;
    - spare_1_buf BUFx2_ASAP7_75t_L + PLACED ( 14094 73980 ) N ;
    - spare_1_flop SDFHx1_ASAP7_75t_L + PLACED ( 15660 73980 ) N ;
    - spare_1_inv INVx1_ASAP7_75t_L + PLACED ( 13932 73980 ) N ;
    - spare_1_nand NAND2x1_ASAP7_75t_L + PLACED ( 13284 73980 ) N ;
    - spare_1_nor NOR2x1_ASAP7_75t_L + PLACED ( 13608 73980 ) N ;
    - spare_1_tiehi TIEHIx1_ASAP7_75t_L + PLACED ( 17010 73980 ) N ;
    - spare_1_tielo TIELOx1_ASAP7_75t_L + PLACED ( 14364 73980 ) N ;
    - spare_1_xor XOR2x1_ASAP7_75t_L + PLACED ( 15012 73980 ) N ;
    - spare_14_ao22 AO22x1_ASAP7_75t_L + PLACED ( 80514 7560 ) N ;
    - spare_14_buf BUFx2_ASAP7_75t_L + PLACED ( 80244 7560 ) N ;
    - spare_14_flop SDFHx1_ASAP7_75t_L + PLACED ( 81864 8100 ) N ;
    - spare_14_inv INVx1_ASAP7_75t_L + PLACED ( 79866 7830 ) FS ;
    - spare_14_nand NAND2x1_ASAP7_75t_L + PLACED ( 79110 7560 ) N ;
    - spare_14_nor NOR2x1_ASAP7_75t_L + PLACED ( 79596 7560 ) N ;
    - spare_14_tiehi TIEHIx1_ASAP7_75t_L + PLACED ( 82836 7830 ) FS ;
    - spare_14_tielo TIELOx1_ASAP7_75t_L + PLACED ( 80352 7830 ) FS ;
    - spare_14_xor XOR2x1_ASAP7_75t_L + PLACED ( 81054 8910 ) FS ;
    - spare_15_ao22 AO22x1_ASAP7_75t_L + PLACED ( 80244 29700 ) N ;
    - spare_15_buf BUFx2_ASAP7_75t_L + PLACED ( 80136 29430 ) FS ;
    - spare_15_flop SDFHx1_ASAP7_75t_L + PLACED ( 81702 29970 ) FS ;
    - spare_15_inv INVx1_ASAP7_75t_L + PLACED ( 79974 29430 ) FS ;
    - spare_15_nand NAND2x1_ASAP7_75t_L + PLACED ( 79326 29430 ) FS ;
    - spare_15_nor NOR2x1_ASAP7_75t_L + PLACED ( 79542 30240 ) N ;
    - spare_15_tiehi TIEHIx1_ASAP7_75t_L + PLACED ( 83052 29970 ) FS ;
    - spare_15_tielo TIELOx1_ASAP7_75t_L + PLACED ( 80082 29700 ) N ;
    - spare_15_xor XOR2x1_ASAP7_75t_L + PLACED ( 81378 30240 ) N ;
    - spare_20_ao22 AO22x1_ASAP7_75t_L + PLACED ( 102762 7830 ) FS ;
    - spare_20_buf BUFx2_ASAP7_75t_L + PLACED ( 102006 8370 ) FS ;
    - spare_20_flop SDFHx1_ASAP7_75t_L + PLACED ( 103680 8100 ) N ;
    - spare_20_inv INVx1_ASAP7_75t_L + PLACED ( 101844 8370 ) FS ;
    - spare_20_nand NAND2x1_ASAP7_75t_L + PLACED ( 101196 7830 ) FS ;
    - spare_20_nor NOR2x1_ASAP7_75t_L + PLACED ( 101520 7830 ) FS ;
    - spare_20_tiehi TIEHIx1_ASAP7_75t_L + PLACED ( 105030 8100 ) N ;
    - spare_20_tielo TIELOx1_ASAP7_75t_L + PLACED ( 102114 7560 ) N ;
    - spare_20_xor XOR2x1_ASAP7_75t_L + PLACED ( 103032 8100 ) N ;
    - spare_21_ao22 AO22x1_ASAP7_75t_L + PLACED ( 102222 30240 ) N ;
    - spare_21_buf BUFx2_ASAP7_75t_L + PLACED ( 101952 30240 ) N ;
    - spare_21_flop SDFHx1_ASAP7_75t_L + PLACED ( 103680 29970 ) FS ;
    - spare_21_inv INVx1_ASAP7_75t_L + PLACED ( 102006 29970 ) FS ;
    - spare_21_nand NAND2x1_ASAP7_75t_L + PLACED ( 101034 29970 ) FS ;
    - spare_21_nor NOR2x1_ASAP7_75t_L + PLACED ( 101682 29970 ) FS ;
    - spare_21_tiehi TIEHIx1_ASAP7_75t_L + PLACED ( 105030 29970 ) FS ;
    - spare_21_tielo TIELOx1_ASAP7_75t_L + PLACED ( 102222 29970 ) FS ;
    - spare_21_xor XOR2x1_ASAP7_75t_L + PLACED ( 103032 29970 ) FS ;
    - spare_62_ao22 AO22x1_ASAP7_75t_L + PLACED ( 25488 63450 ) FS ;
    - spare_62_buf BUFx2_ASAP7_75t_L + PLACED ( 25110 63180 ) N ;
    - spare_62_flop SDFHx1_ASAP7_75t_L + PLACED ( 26730 63720 ) N ;
    - spare_62_inv INVx1_ASAP7_75t_L + PLACED ( 24948 63180 ) N ;
    - spare_62_nand NAND2x1_ASAP7_75t_L + PLACED ( 24300 62910 ) FS ;
    - spare_62_nor NOR2x1_ASAP7_75t_L + PLACED ( 24624 63180 ) N ;
    - spare_62_tiehi TIEHIx1_ASAP7_75t_L + PLACED ( 28026 63180 ) N ;
    - spare_62_tielo TIELOx1_ASAP7_75t_L + PLACED ( 25380 63180 ) N ;
    - spare_62_xor XOR2x1_ASAP7_75t_L + PLACED ( 25974 63450 ) FS ;
    - spare_83_ao22 AO22x1_ASAP7_75t_L + PLACED ( 6696 25380 ) N ;
    - spare_83_buf BUFx2_ASAP7_75t_L + PLACED ( 6264 25380 ) N ;
    - spare_83_flop SDFHx1_ASAP7_75t_L + PLACED ( 7830 25380 ) N ;
    - spare_83_inv INVx1_ASAP7_75t_L + PLACED ( 6102 25380 ) N ;
    - spare_83_nand NAND2x1_ASAP7_75t_L + PLACED ( 5454 25380 ) N ;
    - spare_83_nor NOR2x1_ASAP7_75t_L + PLACED ( 5778 25380 ) N ;
    - spare_83_tiehi TIEHIx1_ASAP7_75t_L + PLACED ( 9180 25380 ) N ;
    - spare_83_tielo TIELOx1_ASAP7_75t_L + PLACED ( 6534 25380 ) N ;
    - spare_83_xor XOR2x1_ASAP7_75t_L + PLACED ( 7182 25380 ) N ;
    - spare_85_ao22 AO22x1_ASAP7_75t_L + PLACED ( 6696 38070 ) FS ;
    - spare_85_buf BUFx2_ASAP7_75t_L + PLACED ( 6264 38070 ) FS ;
    - spare_85_flop SDFHx1_ASAP7_75t_L + PLACED ( 7830 38070 ) FS ;
    - spare_85_inv INVx1_ASAP7_75t_L + PLACED ( 6102 38340 ) N ;
    - spare_85_nand NAND2x1_ASAP7_75t_L + PLACED ( 5454 38340 ) N ;
    - spare_85_nor NOR2x1_ASAP7_75t_L + PLACED ( 5778 38340 ) N ;
    - spare_85_tiehi TIEHIx1_ASAP7_75t_L + PLACED ( 9180 37530 ) FS ;
    - spare_85_tielo TIELOx1_ASAP7_75t_L + PLACED ( 6372 38340 ) N ;
    - spare_85_xor XOR2x1_ASAP7_75t_L + PLACED ( 7182 38070 ) FS ;
    - spare_99_ao22 AO22x1_ASAP7_75t_L + PLACED ( 19170 38340 ) N ;
    - spare_99_buf BUFx2_ASAP7_75t_L + PLACED ( 18846 38070 ) FS ;
    - spare_99_flop SDFHx1_ASAP7_75t_L + PLACED ( 20412 37800 ) N ;
    - spare_99_inv INVx1_ASAP7_75t_L + PLACED ( 18684 38070 ) FS ;
    - spare_99_nand NAND2x1_ASAP7_75t_L + PLACED ( 18036 37800 ) N ;
    - spare_99_nor NOR2x1_ASAP7_75t_L + PLACED ( 18360 38070 ) FS ;
    - spare_99_tiehi TIEHIx1_ASAP7_75t_L + PLACED ( 21762 37800 ) N ;
    - spare_99_tielo TIELOx1_ASAP7_75t_L + PLACED ( 19116 38070 ) FS ;
    - spare_99_xor XOR2x1_ASAP7_75t_L + PLACED ( 19656 38070 ) FS ;
    - u_core_cdc._1049_ NOR2x1_ASAP7_75t_R + PLACED ( 5832 52650 ) FS ;
    - u_core_cdc._1318_ BUFx2_ASAP7_75t_R + PLACED ( 86832 18900 ) N ;
END COMPONENTS
NETS 9 ;
    - spare_1_low ( spare_1_nand A ) ( spare_1_nand B ) ( spare_1_nor A ) ( spare_1_nor B ) ( spare_1_inv A ) ( spare_1_buf A ) ( spare_1_tielo L )
      ( spare_1_ao22 A1 ) ( spare_1_ao22 A2 ) ( spare_1_ao22 B1 ) ( spare_1_ao22 B2 ) ( spare_1_xor A ) ( spare_1_xor B ) ( spare_1_flop CLK ) ( spare_1_flop D )
      ( spare_1_flop SE ) ( spare_1_flop SI ) + USE SIGNAL ;
    - spare_14_low ( spare_14_nand A ) ( spare_14_nand B ) ( spare_14_nor A ) ( spare_14_nor B ) ( spare_14_inv A ) ( spare_14_buf A ) ( spare_14_tielo L )
      ( spare_14_ao22 A1 ) ( spare_14_ao22 A2 ) ( spare_14_ao22 B1 ) ( spare_14_ao22 B2 ) ( spare_14_xor A ) ( spare_14_xor B ) ( spare_14_flop CLK ) ( spare_14_flop D )
      ( spare_14_flop SE ) ( spare_14_flop SI ) + USE SIGNAL ;
    - spare_15_low ( spare_15_nand A ) ( spare_15_nand B ) ( spare_15_nor A ) ( spare_15_nor B ) ( spare_15_inv A ) ( spare_15_buf A ) ( spare_15_tielo L )
      ( spare_15_ao22 A1 ) ( spare_15_ao22 A2 ) ( spare_15_ao22 B1 ) ( spare_15_ao22 B2 ) ( spare_15_xor A ) ( spare_15_xor B ) ( spare_15_flop CLK ) ( spare_15_flop D )
      ( spare_15_flop SE ) ( spare_15_flop SI ) + USE SIGNAL ;
    - spare_20_low ( spare_20_nand A ) ( spare_20_nand B ) ( spare_20_nor A ) ( spare_20_nor B ) ( spare_20_inv A ) ( spare_20_buf A ) ( spare_20_tielo L )
      ( spare_20_ao22 A1 ) ( spare_20_ao22 A2 ) ( spare_20_ao22 B1 ) ( spare_20_ao22 B2 ) ( spare_20_xor A ) ( spare_20_xor B ) ( spare_20_flop CLK ) ( spare_20_flop D )
      ( spare_20_flop SE ) ( spare_20_flop SI ) + USE SIGNAL ;
    - spare_21_low ( spare_21_nand A ) ( spare_21_nand B ) ( spare_21_nor A ) ( spare_21_nor B ) ( spare_21_inv A ) ( spare_21_buf A ) ( spare_21_tielo L )
      ( spare_21_ao22 A1 ) ( spare_21_ao22 A2 ) ( spare_21_ao22 B1 ) ( spare_21_ao22 B2 ) ( spare_21_xor A ) ( spare_21_xor B ) ( spare_21_flop CLK ) ( spare_21_flop D )
      ( spare_21_flop SE ) ( spare_21_flop SI ) + USE SIGNAL ;
    - spare_62_low ( spare_62_nand A ) ( spare_62_nand B ) ( spare_62_nor A ) ( spare_62_nor B ) ( spare_62_inv A ) ( spare_62_buf A ) ( spare_62_tielo L )
      ( spare_62_ao22 A1 ) ( spare_62_ao22 A2 ) ( spare_62_ao22 B1 ) ( spare_62_ao22 B2 ) ( spare_62_xor A ) ( spare_62_xor B ) ( spare_62_flop CLK ) ( spare_62_flop D )
      ( spare_62_flop SE ) ( spare_62_flop SI ) + USE SIGNAL ;
    - spare_83_low ( spare_83_nand A ) ( spare_83_nand B ) ( spare_83_nor A ) ( spare_83_nor B ) ( spare_83_inv A ) ( spare_83_buf A ) ( spare_83_tielo L )
      ( spare_83_ao22 A1 ) ( spare_83_ao22 A2 ) ( spare_83_ao22 B1 ) ( spare_83_ao22 B2 ) ( spare_83_xor A ) ( spare_83_xor B ) ( spare_83_flop CLK ) ( spare_83_flop D )
      ( spare_83_flop SE ) ( spare_83_flop SI ) + USE SIGNAL ;
    - spare_85_low ( spare_85_nand A ) ( spare_85_nand B ) ( spare_85_nor A ) ( spare_85_nor B ) ( spare_85_inv A ) ( spare_85_buf A ) ( spare_85_tielo L )
      ( spare_85_ao22 A1 ) ( spare_85_ao22 A2 ) ( spare_85_ao22 B1 ) ( spare_85_ao22 B2 ) ( spare_85_xor A ) ( spare_85_xor B ) ( spare_85_flop CLK ) ( spare_85_flop D )
      ( spare_85_flop SE ) ( spare_85_flop SI ) + USE SIGNAL ;
    - spare_99_low ( spare_99_nand A ) ( spare_99_nand B ) ( spare_99_nor A ) ( spare_99_nor B ) ( spare_99_inv A ) ( spare_99_buf A ) ( spare_99_tielo L )
      ( spare_99_ao22 A1 ) ( spare_99_ao22 A2 ) ( spare_99_ao22 B1 ) ( spare_99_ao22 B2 ) ( spare_99_xor A ) ( spare_99_xor B ) ( spare_99_flop CLK ) ( spare_99_flop D )
      ( spare_99_flop SE ) ( spare_99_flop SI ) + USE SIGNAL ;
END NETS
END DESIGN
