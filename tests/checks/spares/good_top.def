VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN good_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 60000 ) ;
ROW ROW_0 asap7sc7p5t 44460 30000 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 44460 30270 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 44460 30540 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 44460 30810 FS DO 400 BY 1 STEP 54 0 ;
COMPONENTS 31 ;
    - u_slice0 band_slice + PLACED ( 0 0 ) N ;
    - tap0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 44460 30000 ) N ;
    - fill0 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 47142 30000 ) N ;
    - in0 INVx1_ASAP7_75t_L + PLACED ( 45000 30000 ) N ;
    - nand0 NAND2x1_ASAP7_75t_L + PLACED ( 45216 30000 ) N ;
    - flop0 DFFHQNx1_ASAP7_75t_L + PLACED ( 45648 30000 ) N ;
    - out0 BUFx2_ASAP7_75t_L + PLACED ( 46872 30000 ) N ;
    - rev0 BUFx2_ASAP7_75t_L + PLACED ( 62000 30000 ) N ;
    - rev1 BUFx2_ASAP7_75t_L + PLACED ( 62324 30000 ) N ;
    - rev2 BUFx2_ASAP7_75t_L + PLACED ( 62648 30000 ) N ;
    - rev3 BUFx2_ASAP7_75t_L + PLACED ( 62972 30000 ) N ;
    - spare_tie_0 TIELOx1_ASAP7_75t_R + FIXED ( 50000 30270 ) FS ;
    - spare_inv_0_0 INVx1_ASAP7_75t_R + FIXED ( 50162 30270 ) FS ;
    - spare_inv_0_1 INVx1_ASAP7_75t_R + FIXED ( 50324 30270 ) FS ;
    - spare_buf_0_0 BUFx2_ASAP7_75t_R + FIXED ( 50486 30270 ) FS ;
    - spare_nand2_0_0 NAND2x1_ASAP7_75t_R + FIXED ( 50756 30270 ) FS ;
    - spare_nor2_0_0 NOR2x1_ASAP7_75t_R + FIXED ( 51080 30270 ) FS ;
    - spare_nand4_0_0 NAND4xp75_ASAP7_75t_R + FIXED ( 51404 30270 ) FS ;
    - spare_nor4_0_0 NOR4xp75_ASAP7_75t_R + FIXED ( 50000 30540 ) N ;
    - spare_ao21_0_0 AO21x1_ASAP7_75t_R + FIXED ( 50756 30540 ) N ;
    - spare_oa21_0_0 OA21x2_ASAP7_75t_R + FIXED ( 51080 30540 ) N ;
    - spare_xor2_0_0 XOR2x1_ASAP7_75t_R + FIXED ( 51458 30540 ) N ;
    - spare_mux2_0_0 AO22x1_ASAP7_75t_R + FIXED ( 52106 30540 ) N ;
    - u_metal_revision.g_bit\[0\].u_low TIELOx1_ASAP7_75t_L + FIXED ( 60000 30810 ) FS ;
    - u_metal_revision.g_bit\[0\].u_high TIEHIx1_ASAP7_75t_L + FIXED ( 60162 30810 ) FS ;
    - u_metal_revision.g_bit\[1\].u_low TIELOx1_ASAP7_75t_L + FIXED ( 61000 30810 ) FS ;
    - u_metal_revision.g_bit\[1\].u_high TIEHIx1_ASAP7_75t_L + FIXED ( 61162 30810 ) FS ;
    - u_metal_revision.g_bit\[2\].u_low TIELOx1_ASAP7_75t_L + FIXED ( 62000 30810 ) FS ;
    - u_metal_revision.g_bit\[2\].u_high TIEHIx1_ASAP7_75t_L + FIXED ( 62162 30810 ) FS ;
    - u_metal_revision.g_bit\[3\].u_low TIELOx1_ASAP7_75t_L + FIXED ( 63000 30810 ) FS ;
    - u_metal_revision.g_bit\[3\].u_high TIEHIx1_ASAP7_75t_L + FIXED ( 63162 30810 ) FS ;
END COMPONENTS
PINS 3 ;
    - in + NET n_in + DIRECTION INPUT + USE SIGNAL ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK ;
    - out + NET n_out + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 12 ;
    - n_in ( PIN in ) ( in0 A ) + USE SIGNAL ;
    - n_a ( in0 Y ) ( nand0 A ) ( spare_inv_0_1 A ) + USE SIGNAL ;
    - n_eco ( spare_inv_0_1 Y ) ( nand0 B ) + USE SIGNAL ;
    - n_d ( nand0 Y ) ( flop0 D ) + USE SIGNAL ;
    - n_q ( flop0 QN ) ( out0 A ) + USE SIGNAL ;
    - clk ( PIN clk ) ( flop0 CLK ) + USE CLOCK ;
    - n_out ( out0 Y ) ( PIN out ) + USE SIGNAL ;
    - spare_tie_net_0 ( spare_tie_0 L ) ( spare_inv_0_0 A ) ( spare_buf_0_0 A ) ( spare_nand2_0_0 A ) ( spare_nand2_0_0 B )
      ( spare_nor2_0_0 A ) ( spare_nor2_0_0 B ) ( spare_nand4_0_0 A ) ( spare_nand4_0_0 B ) ( spare_nand4_0_0 C ) ( spare_nand4_0_0 D )
      ( spare_nor4_0_0 A ) ( spare_nor4_0_0 B ) ( spare_nor4_0_0 C ) ( spare_nor4_0_0 D ) ( spare_ao21_0_0 A1 ) ( spare_ao21_0_0 A2 )
      ( spare_ao21_0_0 B ) ( spare_oa21_0_0 A1 ) ( spare_oa21_0_0 A2 ) ( spare_oa21_0_0 B ) ( spare_xor2_0_0 A ) ( spare_xor2_0_0 B )
      ( spare_mux2_0_0 A1 ) ( spare_mux2_0_0 A2 ) ( spare_mux2_0_0 B1 ) ( spare_mux2_0_0 B2 ) + USE SIGNAL ;
    - rev_0 ( u_metal_revision.g_bit\[0\].u_high H ) ( rev0 A ) + USE SIGNAL ;
    - rev_1 ( u_metal_revision.g_bit\[1\].u_low L ) ( rev1 A ) + USE SIGNAL ;
    - rev_2 ( u_metal_revision.g_bit\[2\].u_high H ) ( rev2 A ) + USE SIGNAL ;
    - rev_3 ( u_metal_revision.g_bit\[3\].u_low L ) ( rev3 A ) + USE SIGNAL ;
END NETS
END DESIGN
