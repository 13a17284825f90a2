VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80000 40000 ) ;
COMPONENTS 16 ;
- spare_g_tie TIELOx1_ASAP7_75t_L + PLACED ( 10044 10260 ) N ;
- spare_g_inverter_small0 INVx1_ASAP7_75t_R + PLACED ( 10206 10260 ) N ;
- spare_g_inverter_small1 INVx1_ASAP7_75t_R + PLACED ( 10368 10260 ) N ;
- spare_g_inverter0 INVx3_ASAP7_75t_R + PLACED ( 10530 10260 ) N ;
- spare_g_inverter1 INVx3_ASAP7_75t_R + PLACED ( 10800 10260 ) N ;
- spare_g_nand0 NAND2x1_ASAP7_75t_R + PLACED ( 11070 10260 ) N ;
- spare_g_nand1 NAND2x1_ASAP7_75t_R + PLACED ( 11394 10260 ) N ;
- spare_g_nor0 NOR2x1_ASAP7_75t_R + PLACED ( 11718 10260 ) N ;
- spare_g_nor1 NOR2x1_ASAP7_75t_R + PLACED ( 12042 10260 ) N ;
- spare_g_aoi0 AOI22x1_ASAP7_75t_R + PLACED ( 12366 10260 ) N ;
- spare_g_oai0 OAI22x1_ASAP7_75t_R + PLACED ( 12906 10260 ) N ;
- spare_g_xor0 XOR2x1_ASAP7_75t_R + PLACED ( 13446 10260 ) N ;
- spare_g_flop0 SDFHx1_ASAP7_75t_L + PLACED ( 14094 10260 ) N ;
- spare_g_flop1 SDFHx1_ASAP7_75t_L + PLACED ( 15444 10260 ) N ;
- reg_a SDFHx1_ASAP7_75t_L + PLACED ( 30024 10260 ) N ;
- reg_b SDFHx1_ASAP7_75t_L + PLACED ( 20000 15120 ) N ;
END COMPONENTS
PINS 1 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK ;
END PINS
NETS 2 ;
- spare_g_low ( spare_g_tie L ) ( spare_g_inverter_small0 A ) ( spare_g_inverter_small1 A ) ( spare_g_inverter0 A ) ( spare_g_inverter1 A ) ( spare_g_nand0 A ) ( spare_g_nand0 B ) ( spare_g_nand1 A ) ( spare_g_nand1 B ) ( spare_g_nor0 A ) ( spare_g_nor0 B ) ( spare_g_nor1 A ) ( spare_g_nor1 B ) ( spare_g_aoi0 A1 ) ( spare_g_aoi0 A2 ) ( spare_g_aoi0 B1 ) ( spare_g_aoi0 B2 ) ( spare_g_oai0 A1 ) ( spare_g_oai0 A2 ) ( spare_g_oai0 B1 ) ( spare_g_oai0 B2 ) ( spare_g_xor0 A ) ( spare_g_xor0 B ) ( spare_g_flop0 D ) ( spare_g_flop0 SI ) ( spare_g_flop0 SE ) ( spare_g_flop1 D ) ( spare_g_flop1 SI ) ( spare_g_flop1 SE ) ;
- clk ( PIN clk ) ( reg_a CLK ) ( reg_b CLK ) ( spare_g_flop0 CLK ) ( spare_g_flop1 CLK ) ;
END NETS
END DESIGN
